Run 027: injections of checkers 4 to 8 force their checker
=========================================================

The CK compare built checkers 4 to 8 as the check XOR the injection (``ck_error[k]`` in
``fma_datapath.sv``), so an injection that met a real error of the same checker cancelled it. An FADD
that read an FPR with a bad parity byte, injected at checker 4, raised nothing: no recovery, and with
checker 4 masked no count in MASKED. The interface specification (Injection) makes an injection
force its checker and never change the check. Every release had the fault. The mend turns the five
XORs into ORs, ``compact/rtl_inject.patch`` after release 1.5's patches and
``reset_eco/rtl_inject.patch`` after release 1.0.1's. No other injection point of the RTL of either
release combines an injection with its check by anything but OR.

Test
----

``+test=inject_on_error`` (testbench, Releases 1.0.1 and 1.5) injects checker 4 on such an FADD,
unmasked and masked. On the mended sources it passes in both benches, and the twelve sign-off runs of
each release pass with it in the place of the injection test's second seed. On each release's sources
with the injection patch taken back out (``make check-inject-before-mend-1.5`` and ``-1.0.1``, in CI):

.. code-block:: text

   inject_on_error: BENCH FAIL cycle 128: INJECT of checker 4 on a bad operand: status_recovery 0 in 112, want 1 from 112 to 127
   inject_on_error refused release 1.5's RTL before the injection mend
   inject_on_error: BENCH FAIL cycle 128: INJECT of checker 4 on a bad operand: status_recovery 0 in 112, want 1 from 112 to 127
   inject_on_error refused release 1.0.1's RTL before the injection mend

The bench goes on to the masked case, which fails with "MASKED 0, want 1". Given the mended RTL the
check fails ("inject_on_error passed on release 1.5's mended RTL"), and the test fails when it expects a
MASKED of 2.

Release 1.0.1: the injection edit
---------------------------------

Release 1.0.1 is now two ECOs: the reset edit of run 026 on release 1.0's routed database, unchanged
(``make reset-eco-base-final``), and the injection edit on that routed database (``make
reset-eco-final``). The edit matched by values, as the reset edit was, gave 47 cells, and the
register-by-register proof found it different at both flags and 14 bits of the MASKED counter. The
nets it had taken agree with the patched logic on random values, where a residue or parity check
almost always fails. Forcing the flags (49 cells), then the counter too (67 cells), still left two
targets different, and exact matching failed on the counter's random values.

``flow/eco_force_checkers.py`` writes the edit gate by gate instead. Each of the five injection
registers feeds one XOR gate (two XNOR2, one XOR2 and two full adders' sums). The gate's output is
read as the error or its complement by whether the checker's flag register rises or falls with it,
and its loads move to that output ORed with the injection (complement AND NOT injection for the first):

.. code-block:: text

   eco force: u_fma.ck_inject[0]$_DFF_P_ (QN) -> _51422_ XNOR2x2_ASAP7_75t_R -> _14856_ (complement), 1 loads moved
   eco force: u_fma.ck_inject[1]$_DFF_P_ (QN) -> _51413_ XNOR2x2_ASAP7_75t_R -> _14845_ (error), 2 loads moved
   eco force: u_fma.ck_inject[2]$_DFF_P_ (QN) -> _51785_ XOR2x2_ASAP7_75t_R -> _15275_ (error), 2 loads moved
   eco force: u_fma.ck_inject[3]$_DFF_P_ (QN) -> _51419_ FAx1_ASAP7_75t_R -> _14852_ (error), 1 loads moved
   eco force: u_fma.ck_inject[4]$_DFF_P_ (QN) -> _51420_ FAx1_ASAP7_75t_R -> _14854_ (error), 1 loads moved
   eco force: 9 cells added; the edited netlist equals the patched synthesis at every target on 4 sets of random values

The nine cells were proved equal to the patched synthesis. Given only two of the five checkers, the
script refuses its edit at 5 targets. On the layout, sign-off's equivalence check then left
``u_fma.ck_norm_parity[0]`` undecided, also with ten times the patience: synthesis of the patched RTL
groups that parity tree otherwise than the layout, as release 1.1 met. The edit therefore copies that
tree whole from the patched synthesis (``tests/cases/reset_eco/whole_trees.txt``, 140 cells), by
``flow/eco_delta.py`` on the netlist of the first edit, and the whole edit was proved equal.

The ECO stage added 152 cells (149 of the edit, 3 repair buffers) and rerouted 294 nets with 0 route
violations, and moved or resized none of the reset edit's 58,018 cells. Router: setup +5.3 ps at SS,
hold +25.2 ps at SS and +9.7 ps at FF, with the macros scaled.

``signoff run --record`` at commit e7a8094 gave SIGNOFF PASS, 30 passed, with frozen held to the reset
edit's routed DEF and goals of at most 200 cells added and 400 nets rerouted (152 and 324). Own checks
passed (``make own-checks-reset-eco``). ``signoff run --release`` gave SIGNOFF PASS, 31 passed,
record 18 of 18.

.. list-table::
   :header-rows: 1

   * - Figure
     - Reset edit (run 026, cc9f336)
     - Both edits (e7a8094)
   * - Setup at SS, sign-off
     - +13.0 ps
     - +13.0 ps
   * - Hold at SS, FF
     - +25.8, +9.1 ps
     - +25.8, +9.2 ps
   * - Power, leakage
     - 46.41 mW, 1.045 mW
     - 46.45 mW, 1.045 mW
   * - IR drop, DRC
     - 1.39%, 0
     - 1.39%, 0
   * - Placed cells
     - 55,678
     - 55,830
   * - Edit
     - 5 cells and 9 repair buffers on release 1.0, 35 nets
     - 149 cells and 3 repair buffers on the reset edit, 324 nets
   * - Own checks
     - passed
     - passed: scan through 8 chains, SLVT 0%, error to hold at three corners, worst clock pin 56.1
       ps, four-state reset, 50 upsets, retire-in-rollback proof, routed netlist proved equal, views
       read back (func setup +5.1 ps)
   * - Mutants, lines, branches
     - 28 of 30, 99.8%, 99.7%
     - 28 of 30, 99.8%, 99.7%

.. image:: ../doc/images/reset_eco_inject_cells.png

The copied tree stands at the north edge, beside the normalize stage's registers; the nine gates of the
checkers stand by the CK compare.

Release 1.5: the third layout
-----------------------------

The mended sources were laid out anew from synthesis. With release 1.5's settings unchanged the layout
gave SIGNOFF FAIL on one goal: 37.08 mW against 37.0 mW, setup +20.2 ps and hold +9.6 ps at FF. Its
clock tree drew 2.83 mW where the layout of d0f7fa7 drew 2.52 mW, and every other group within
0.03 mW. Sign-off's instance powers put it in the tree's buffers:

.. list-table::
   :header-rows: 1

   * - Clock tree
     - d0f7fa7
     - Mended, settings unchanged
   * - Levels, buffers
     - 7, 515
     - 8, 499
   * - BUFx12f, BUFx16f, BUFx24
     - 34, 24, 2
     - 166, 35, 23
   * - Latency at SS, wire
     - 263 to 279 ps, 24,164 um
     - 291 to 306 ps, 25,641 um
   * - Clock buffers' power
     - 2.41 mW
     - 2.69 mW

The placement of the new netlist put the clock gates a level deeper, so that the builder balanced them
at the 30 ps skew limit with an eighth level and larger buffers. The builder itself reported that
about 62 ps leaves room. Four layouts were judged by sign-off's power check alone:

.. list-table::
   :header-rows: 1

   * - Change
     - Tree
     - Router setup
     - Power
   * - BUFx6f driving every sink cluster
     - 8 levels, 671 buffers
     - +24.3 ps
     - 37.13 mW
   * - ECO power recovery down to 5 ps of slack
     - unchanged
     - recovery taken back
     - 37.34 mW
   * - Tree buffers BUFx4f to BUFx12f
     - 8 levels, 481 buffers
     - +44.6 ps
     - 37.09 mW
   * - Skew limit 45 ps
     - 6 levels, 464 buffers, 252 to 268 ps
     - +11.4 ps
     - 36.73 mW

Release 1.5 takes the last (``clock_max_skew 45`` in its settings, commit 880beda). Sign-off's skew
came out at 19.6 ps (18.2 ps on d0f7fa7). ``signoff run --record`` gave SIGNOFF PASS, 29 passed, and
the own checks passed. ``signoff run --release`` then gave SIGNOFF PASS, 30 passed, record 18 of 18.

.. list-table::
   :header-rows: 1

   * - Figure
     - d0f7fa7 (run 026)
     - 880beda
   * - Setup at SS
     - +18.7 ps
     - +19.1 ps
   * - Hold at SS, FF
     - +22.6, +8.8 ps
     - +19.7, +9.2 ps
   * - Power, clock, leakage
     - 36.78, 2.52, 1.074 mW
     - 36.73, 2.45, 1.072 mW
   * - IR drop, DRC
     - 0.92%, 0
     - 0.92%, 0
   * - Placed cells, wire
     - 58,572, 346,519 um
     - 59,022, 341,179 um
   * - First routes
     - 8,048 tracks over on 4,038 edges
     - 5,945 tracks over on 3,815 edges, 4 after the passes, 0 route violations
   * - Clock and port skew
     - 18.2, 9.6 ps
     - 19.6, 10.6 ps
   * - Spares
     - 1,345 in 87 groups, 40 flops; 23 of 2,021 control registers 8.0 to 10.8 um from a group
     - 1,345 in 87 groups, 40 flops; 10 of 2,021 control registers 8.0 to 9.8 um from a group
   * - Error to hold at SS, TT, FF (own check)
     - +87.6, +361.9, +503.9 ps
     - +122.6, +378.1, +520.7 ps, 2,690 endpoints
   * - SLVT, worst clock pin (own checks)
     - 4.3%, 54.2 ps
     - 3.7%, 56.2 ps
   * - Mutants, lines, branches
     - 28 of 30, 99.8%, 99.7%
     - 28 of 30, 99.8%, 99.7%

Not kept
--------

The three trial layouts of release 1.5 and the value-matched edits of release 1.0.1 are not in the
tree; their settings and results are above.
