Run 026: the reset and injection repairs, and the scaled macro view at 850 MHz
=============================================================================

Two faults at the ports were found after release, and one constraint of the 850 MHz releases was
looser than the specification (Checkpoint macros) derives:

1. A one-cycle reset taken in checkstop accepts an issue packet during the reset sequence. The four
   ready flops reset on the raw ``rst_n``, and ``issue_ready`` loads ``... | stop_read``, while
   ``stop_read`` resets on ``rst``, ``rst_n`` registered once. In X, the first cycle with ``rst_n``
   high, ``stop_read`` is still high, so ``issue_ready`` is high in X+1 and a packet is taken from
   the FPRs of before the reset; its update-buffer entry survives the sequence. Every release up to
   1.4, and release 1.5's first layout, has it.
2. An INJECT of checker 10 never acts at the west write stage, which the interface specification
   (Release 1.1, Checkers added or changed) lists as its second injection point. Release 1.1's
   write-stage check takes no ``inject_select[10]``. Releases 1.1 to 1.4, and release 1.5's first
   layout, have it.
3. Releases 1.0 and 1.1 timed the checkpoint macros' typical view with a 10% derate (240 ps of read
   data at SS), where the grade scales it as the kit's gates scale (218 x 1.40 x 1.05 = 320.5 ps).

A review of both RTL trees for the same causes found no other flop or output on the raw reset whose
inputs escape ``ready_enable_next``'s ``~rst``, and no other injection point of the checker tables
that the RTL does not serve. It found two other weaknesses, left open (releases document, Open items).

Tests
-----

The bench gains two tests, written from the interface specification:

- ``+test=reset_in_checkstop`` (releases 1.0.1 and 1.5): a load of 3.0 to FPR 3 of thread 0 and its
  retire; a retire that matches no entry (checkstop, FIR bit 12); ``rst_n`` low for one cycle r and
  an FADD held valid from X = r+1. Every ready must be low from r+1 to X+32, the FADD taken in X+33
  and answered with +0, and twelve loads after it must not overflow. The case is repeated with a
  two-cycle reset.
- ``+test=inject_west`` (release 1.5): INJECT = 0x1A and then (a) a load alone, (b) a vector result
  alone, each taking the injection in its write stage (recovery from a+4, rollback of thread 1,
  FIR 0x28018400 and 0x29018400, INJECT 0x0A after), and the transfer sent again commits; (c) with
  checker 10 masked, MASKED counts 1 and the entry, written as received, commits; (d) a retire in C1
  and a transfer in its write stage meet a one-shot injection in one cycle, and the retire takes it.

Both tests take the place of second seeds in the sign-off's list of twelve runs. The bench's own
model of checker 10's injection now serves the write stage too, so the random ``inject`` and
``checkstop`` runs agree with the mended RTL.

``make check-repairs-on-1.0`` and ``make check-repairs-on-1.4`` run the tests on the RTL before the
repairs, where each must fail with its fault's line:

.. code-block:: text

   reset_in_checkstop: BENCH FAIL cycle 56: reset of 1 cycles in checkstop: FADD taken in X+1, during the reset sequence (X = 55)
   reset_in_checkstop refused release 1.0's RTL
   reset_in_checkstop: BENCH FAIL cycle 56: reset of 1 cycles in checkstop: FADD taken in X+1, during the reset sequence (X = 55)
   inject_west: BENCH FAIL cycle 71: INJECT of checker 10, load alone: status_recovery 0 in 54, want 1 from 54 to 69
   reset_in_checkstop inject_west refused release 1.4's RTL

Given the mended RTL instead, each check fails ("reset_in_checkstop passed on release 1.4's RTL",
and the same for 1.0). Case (d) passes on the RTL before the mend, which injects only at the retire;
it holds the mend to the retire's priority. Two broken copies of the mended RTL, one that lets the
transfer take the shared one-shot and one that spoils the injected entry's parity, were each caught
by (d) and (c).

With the repaired RTL the full campaign of release 1.5 first failed its coverage of checker 10
(no injection met a retire in C1 or packets of both threads in E), since its plan's first load now took
every injection in its write stage. The campaign bench patch ``compact/tb_repairs_campaign.patch``
gives checker 10 plans for each point, and ``make campaign-compact`` then passed with checker 10 met
both, c1, port and write in E 30 times each (campaign, Release 1.5).

Release 1.5: the second layout
------------------------------

The mends are ``compact/rtl.patch``, applied after release 1.4's patches, and the tests
``compact/tb_repairs.patch``. The build was laid out anew from synthesis at commit d0f7fa7 with
release 1.5's settings unchanged. ``signoff run --record`` gave SIGNOFF PASS, 29 passed, and the own
checks passed (``make signoff-1ghz-compact``).

.. list-table::
   :header-rows: 1

   * - Figure
     - First layout (run 023, 035a466)
     - Second layout (d0f7fa7)
   * - Setup at SS
     - +18.3 ps
     - +18.7 ps
   * - Hold at SS, FF
     - +27.4, +9.3 ps
     - +22.6, +8.8 ps
   * - Power, leakage
     - 36.87 mW, 1.071 mW
     - 36.78 mW, 1.074 mW
   * - IR drop
     - 0.92%
     - 0.92%
   * - Placed cells, wire
     - 58,779, 337,485 um
     - 58,572, 346,519 um
   * - First routes
     - 5,217 tracks over on 3,057 edges, tightest 95%
     - 8,048 tracks over on 4,038 edges, tightest 99% at (19.4, 71.8) um; 14 after the passes, 0
       route violations
   * - Clock and port skew
     - 15.4, 8.6 ps
     - 18.2, 9.6 ps
   * - Error to hold at SS, TT, FF (own check)
     - +105.7, +371.1, +516.8 ps
     - +87.6, +361.9, +503.9 ps, 2,690 endpoints
   * - Spares
     - 1,438 in 93 groups, 43 flops; 4 control registers 8.0 to 8.3 um from a group
     - 1,345 in 87 groups, 40 flops; 23 of 2,021 control registers 8.0 to 10.8 um from a group
   * - SLVT, worst clock pin (own checks)
     - 3.2%, 56.7 ps
     - 4.3%, 54.2 ps
   * - Scan (own check)
     - 8 chains of 8,175 flops
     - 8 chains of 8,172 flops
   * - Mutants, lines, branches
     - 28 of 30, 99.8%, 99.7%
     - 28 of 30, 99.8%, 99.7%

The spare plan is made from a trial placement of the netlist, which the change moved: it placed 87
groups where the first layout had 93, and the final placement then moved 23 control registers past
the plan's 8 um. The first routes overflow more, mostly west of the update buffer, and the router's
passes still clear them. ``signoff run --release`` of this layout then gave SIGNOFF PASS, 30
passed, record 18 of 18.

Release 1.0.1: the reset mend as an ECO on release 1.0
-----------------------------------------------------

Release 1.0.1 is release 1.0's RTL with ``reset_eco/rtl.patch`` and its bench with
``reset_eco/tb.patch``, laid out by release 1.1's ECO rules on release 1.0's routed database
(``make reset-eco-final``) and signed off on release 1.0's locked limits
(``floralarch_fpu_reset_eco``).

The edit matches nets by their values. Release 1.1's options (the net ``error_hold`` kept by name,
exact matching) gave 3,105 cells for this one-line change, because in release 1.0's routed netlist
that name carries the complement of the hold (layout swapped the two inverters behind the flags' AND),
and driving it rebuilds about 2,640 cones. Matched by value, the edit is 5 cells on
``u_ports.issue_ready``, proved equal to the patched synthesis.

The ECO stage added those 5 cells and 9 repair buffers that unload side branches of the macro read
cone, rerouted 35 nets (sign-off's count) with 0 route violations and no overflow in its incremental
routes, and moved or resized none of release 1.0's 58,004 cells. The edit left -0.1 ps of setup at SS
on the router's extraction and the repair round +5.3 ps. A whole re-route in a trial overflows 5,547
tracks at first before the edit and 5,552 after it, and 0 and 2 at the end. Its constraints scale the macros as the grade does (``constraints/scaled_macro``).

``signoff run --record`` at commit cc9f336 gave SIGNOFF PASS, 30 passed, frozen and goals included,
and the own checks passed (``make own-checks-reset-eco``): setup +13.0 ps at SS, hold +25.8 ps at SS
and +9.1 ps at FF in both modes, 46.41 mW, leakage 1.045 mW, IR drop 1.39%, 55,678 placed cells,
14 cells added and 35 nets rerouted (goals 40 and 200), DRC 0, mutants 28 of 30, lines 99.8%,
branches 99.7%; scan through 8 chains, SLVT 0%, error to hold met at three corners, worst clock pin
56.1 ps, four-state reset, 50 planted upsets, the retire-in-rollback proof, the routed netlist proved
equal and the hand-off views read back. ``signoff run --release`` then gave SIGNOFF PASS, 31 passed,
record 18 of 18.

.. image:: ../doc/images/reset_eco_cells.png

The scaled macro view
---------------------

``make scaled-macro-timing`` times the routed databases at the scaled view on the router's
extraction, one session per mode and corner. Sign-off's figures come from its slack check with the
same constraints. Worst setup and hold slack in ps:

.. list-table::
   :header-rows: 1

   * - Release, mode
     - Router, SS
     - Router, FF
     - Sign-off, SS
     - Sign-off, FF
   * - 1.0 func
     - -0.2 / +25.2
     - +369.7 / +9.7
     - +7.2 / +25.8
     - +375.5 / +9.1
   * - 1.0 shift
     - +5469.5 / +25.2
     - +5687.2 / +9.7
     - +5467.1 / +25.8
     - +5692.5 / +9.1
   * - 1.1 func
     - -5.7 / +14.7
     - +375.1 / +5.4
     - +1.7 / +15.7
     - +372.0 / +4.7
   * - 1.1 shift
     - +5459.1 / +14.7
     - +5690.3 / +5.4
     - +5454.5 / +15.7
     - +5687.1 / +4.7
   * - 1.0.1 func
     - +5.1 / +25.2
     - +369.7 / +9.7
     - +13.0 / +25.8
     - +375.9 / +9.1
   * - 1.0.1 shift
     - +5469.5 / +25.2
     - +5687.2 / +9.7
     - +5466.6 / +25.8
     - +5692.8 / +9.1

The worst setup path of every functional row is the macro read class, ``u_ckpt.u_ram_t1_s1.u_macro``
``rd_out[14]`` into ``u_ckpt.uncorrectable_q``, with 320.5 ps of macro delay. The write class has
+205.1 ps (1.0) and +183.4 ps (1.1) at SS.

Releases 1.0 and 1.1 keep their layouts. Their sign-off configurations, hand-off SDC and Liberty and
own checks now take the scaled view, and ``signoff run --record`` of each at commit 3168585 gave
SIGNOFF PASS (29 and 30 passed): setup +7.2 and +1.7 ps at SS, hold +9.1 and +4.7 ps at FF. Their Liberty views are written on the router's extraction and
give a minimum period of 1,176.2 ps (1.0) and 1,181.7 ps (1.1) at SS, over the 1,176 ps clock, while
sign-off's extraction meets it. Release 1.0.1 gives 1,170.9 ps.

As a trial, not kept, release 1.1's ECO was laid out again in a folder of its own with the scaled view
in its constraints (``make eco-final ECO_DESIGN=floralarch_fpu_eco_scaled SDC_DIR=constraints/scaled_macro``
with the matching SDC files). With every 1.0 cell frozen its repair rounds ended at -3.1 ps of setup at
SS on the router's extraction, because the path's cells are release 1.0's. Closing it on release 1.1
would take sizing release 1.0's cells on the path, which the ECO's frozen placement and sizing rule
forbids.
