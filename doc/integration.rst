Integration notes
=================

Floralarch-FPU is delivered as one flat hard block for the core's FPU slot. These notes
give what core integration needs beyond the interface specification, which defines every
port, packet and register and the core's duties.

Block and pins
--------------

* The outline is a 3:2 rectangle, long side east-west. Issue, completion, result and status
  pins and ``checkstop`` are on the north edge, with ``clk`` and ``rst_n`` at its middle.
  Load pins are on the upper part of the west edge and vector pins on its lower part. Scan
  pins are on the south edge.
* Signal pins are on M4 (east and west edges) and M5 (north and south edges). Signals route
  on M1 to M7 only. M8 and M9 carry the block's power mesh and its supply pins. M9 is the
  kit's top layer, so the core's grid connects to the block on M9 itself (see Power).
* A 10 x 10 um keep-out for the core's thermal sensor and critical-path monitor lies 40% of
  the width in from the west edge and halfway up. It holds no cells and no metal below M5,
  and the LEF abstract leaves M1 to M4 open over it.
* The die of run 005 is 148.284 x 98.82 um. The tables below give every signal pin group
  with its edge, layer and place, the keep-out box and the supply pins, as laid out.

.. include:: pin_map.rst

Timing
------

* One clock, ``clk``, at 1176 ps in functional mode and 10 ns in scan shift. The block is
  timed at SS (0.63 V, 100 C) for setup and at SS and FF for hold, with 35 ps of setup and
  8 ps of hold uncertainty and 5% derates.
* Every input is registered at the edge and every output comes from a register. The block
  was closed against these external delays, counted from the mean clock arrival at its
  registers: issue and completion inputs 530 ps, load inputs 470 ps, vector inputs 590 ps,
  result, status and ready outputs 530 ps, ``checkstop`` 470 ps. Each input was driven by
  a BUFx2_ASAP7_75t_R and each output loaded with 10 fF; a stronger driver or a smaller load
  leaves more of the budget, a weaker one or a larger load less.
* The SDC of each mode carries the electrical limits: 120 ps data and 70 ps clock
  transition, 60 fF and a fanout of 32. In shift the scan enable is timed with its 4 ns
  budget like any other input.
* Clock latency at the registers is 266 ps at SS, 188 ps at TT and 144 ps at FF (mean
  arrival, run 005), and the Liberty views give it through their clock arcs. Hold inside the
  block is +9.1 ps at FF.
* ``rst_n`` is synchronous and must be held low for at least one cycle. The readies rise 33
  cycles after the first cycle with ``rst_n`` high. Releases 1.0 to 1.4 open ``issue_ready``
  in the second cycle after a one-cycle reset taken in checkstop; releases 1.0.1 and 1.5 keep
  every ready low through the sequence.
* Releases 1.0 to 1.4 invert checkers 4 to 8 under injection, so an injection on an item with a
  real error of the same checker raises nothing. Releases 1.0.1 and 1.5 force them, as the
  interface specification (Injection) gives.
* The hand-off SDC of the 850 MHz releases (1.0, 1.1 and 1.0.1) scales the checkpoint macros'
  typical view to each corner as the 1 GHz grade does (Release 1.2 below). The Liberty views at SS
  give a minimum period of 1,170.9 ps for release 1.0.1, and of 1,176.2 and 1,181.7 ps for releases
  1.0 and 1.1, whose layouts were made with a 10% macro derate and miss the scaled view on the
  router's extraction by 0.2 and 5.7 ps; sign-off's extraction meets it. Take release 1.0.1.

Errors and checkstop
--------------------

* The core must keep the write-order duty for readers as well as targets: a load or vector
  result to an FPR is accepted at the earliest five cycles after an older packet that reads
  that FPR. The unit checkstops on a violation.
* After ``checkstop`` rises the issue port opens again two cycles later and answers CFGR
  packets only. The fault-isolation register (address 0x02) and the counters should be read
  there, before the reset that clears them. Other packets are dropped without a result.

Test
----

Eight scan chains run from ``scan_in[i]`` to ``scan_out[i]`` with ``scan_en`` high. The
chains are built from QN-only scan flops, so data inverts along a chain. The checkpoint
macros are not in the chains. In functional mode ``scan_en`` must be held low.

Power
-----

Static IR drop is budgeted at 3% per rail for the block alone, with each checkpoint macro
counted at 1.2 mW. The core's grid adds its own drop, so the core must budget the sum.

* Run 005 measured 46.4 mW on the bench's workload at 850 MHz (internal 28.0, switching 7.8,
  leakage 1.0 mW, and 29.0 mW of it in the macros at their stated 1.2 mW and Liberty), and a
  static drop of 1.39% (9.7 mV) fed at the M9 supply pins. The macro figures are estimates,
  since the macros have a typical-only view.
* VDD and VSS come out on M9 as vertical straps 1.6 um wide at a pitch of 17.28 um for each
  net, over the block's full height (supply pin table above). M9 is the kit's top routing
  layer, so the core's grid meets them on M9 itself, and its M9 straps over the block must
  run on the same positions. Under M9 the block's mesh continues on M8 at the same pitch,
  M7 at 8.64 um, M6 at 4.32 um and M5 at 2.16 um, with M1 and M2 rails on every row.
* The fill holds 29,264 decap cells (4,207 um2, 30% of the core), which sign-off counts as
  fill, not as placed cells.

Hand-off views
--------------

``make handoff`` writes the views of the final layout into ``build/floralarch_fpu/handoff``.
The abstract and the three timing views are also kept in the repository under ``views/``,
copied there by ``make handoff-commit-views``, and sign-off requires the kept copies to equal
the rebuilt ones. Each file names its generator in its first lines.

.. list-table::
   :header-rows: 1
   :widths: 28 10 10 52

   * - File
     - Corner
     - Mode
     - How it is made
   * - ``floralarch_fpu.gds``
     - none
     - none
     - The final layout streamed with the kit's layer map. The checkpoint macros are empty
       cells
   * - ``floralarch_fpu.lef``
     - none
     - none
     - Abstract from the router. Every layer in use is blocked over the whole outline, except
       M1 to M4 and the implant layers over the keep-out, which are cut open once an abstract
       of the drawn shapes has shown nothing of the layout there
   * - ``floralarch_fpu_ss.lib``, ``_tt.lib``, ``_ff.lib``
     - SS, TT, FF
     - func
     - Timing model written in a session with only that corner's libraries loaded, on the
       extracted wires, from the functional constraints without their port drivers. The
       checkpoint macros' typical view stands in at every corner
   * - ``floralarch_fpu.v``
     - none
     - none
     - Netlist of the final layout, with its 2,332 tap cells (800 well taps and 1,532 end caps)
   * - ``floralarch_fpu.spef``
     - all
     - none
     - ``make handoff-spef``. One extraction serves every corner, because the kit has a single
       set of extraction rules
   * - ``floralarch_fpu.func.sdc``, ``floralarch_fpu.shift.sdc``
     - none
     - func, shift
     - Each mode's constraints written flat after the clock tree, with the port budgets as
       numbers and the electrical limits. The writer fails if any kind of constraint that the
       mode's files set is missing from the written file
   * - ``reports/error_to_hold_ss.rpt``, ``_tt.rpt``, ``_ff.rpt``
     - SS, TT, FF
     - func
     - Paths from the flag registers to every group of endpoints that the hold must reach,
       one section a group, with no exception allowed

The timing views hold the block's delays without derates. The core should time the block
with the same 5% early and late derates as the block's own constraints, and with a
propagated clock, since the views' clock-tree arcs count only then. The port budgets of the
SDC files count from the clock pin of an internal register, so they serve timing of the
block alone.

Read-back
---------

Each view was read once by the tool that would use it (``make handoff-read-back``). The
figures below come from the layout before the final one.

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - View
     - Read as
     - Result
   * - Abstract
     - In the router with the technology LEF alone, pin by pin against the final DEF, and
       the obstructions against the DEF's keep-out
     - 435 of 435 pins on the DEF's layers and shapes. M1 to M4 open over the keep-out and
       blocked over the rest of the outline. M5 to M9 stay blocked over it
   * - Timing views
     - As one cell in a top of its own, with the block's derates and a propagated clock,
       against the routed block timed at the same corner with zero port delays: setup and
       hold needed at each input, latest and earliest arrival at each output
     - 431 ports agree at each corner, the largest difference 0.79 ps at SS, 0.43 ps at TT
       and 0.40 ps at FF. ``scan_en`` is untimed in both, under case analysis
   * - Netlist, SPEF and SDC
     - With the SS libraries in a timing session of their own, once for each mode
     - Every cell but the tap cells linked, check_setup clean. Worst setup and hold slack
       45.4 ps and 26.0 ps in func, 5,472.4 ps and 26.0 ps in shift. 10,040 pins (func) and
       10,111 (shift) exceed the slew and fanout limits, since that layout was built before
       the present limits

Release 1.1
-----------

Release 1.1 is the same block with the change of the specification's Release 1.1 section,
built as an ECO on the routed database of release 1.0. Pins, outline, pin order and supply
straps are those of 1.0. The core sees these differences:

* The write-order duty for readers is six cycles: a load or vector result to an FPR is
  accepted at the earliest six cycles after an older packet that reads that FPR (five in
  1.0). A transfer five cycles behind its reader stops the unit with FIR bit 12.
* After a rollback the core restarts the thread at its oldest item that is not committed,
  which after a write-stage rollback can be an item whose retire was never sent.
* A new recoverable checker, the write-back check, is FIR bit 14. CHECK_MASK bit 14 masks it
  and INJECT checker number 14 injects it. Its recovery discards the failing packet, which
  gives no result, and error to replay is 24 cycles.
* Checker 10 also covers the west write stage and then rolls back the transfer's thread.
  ``status_thread`` and the FIR's thread and tag name the transfer.
* ``result_parity`` is the parity carried with the result from its check. A mismatch with
  ``result_data`` means that the result was upset after its check.

The core reads the new FIR bit with CFGR from address 0x02 like the others, in the usual
place after a recovery or a checkstop. CHECK_MASK reads back bit 14 with bits 10 to 0.

The views of release 1.1 come from the ECO database by the same hand-off rules
(``make eco-handoff``): GDS, netlist, SPEF, the SDC of each mode and the error-to-hold reports in
the ECO's build folder, and the LEF abstract and the Liberty at SS, TT and FF in
``views/release_1_1/``, which sign-off's configuration of the ECO holds to the rebuilt ones.

Release 1.2 (1 GHz grade)
-------------------------

Release 1.2 is release 1.1 at 1.0 GHz, a new layout in the same slot. Function, cycle counts,
outline, pins and pin order are those of 1.0 and 1.1, and so are the corners, the uncertainties,
the 5% derates and the electrical limits. The core sees these differences:

* ``clk`` runs at 1,000 ps in functional mode. Scan shift stays at 10 ns.
* The external delays are the same shares of the period as at 850 MHz, counted in the same way:
  issue and completion inputs 450 ps (45%), load inputs 400 ps (40%), vector inputs 500 ps
  (50%), result, status and ready outputs 450 ps (45%), ``checkstop`` 400 ps (40%), reset and
  scan ports 450 ps (45%).
* SLVT cells are allowed beside RVT and LVT, up to 32% of the placed logic cells. The layout of
  the hand-off views (run 013) has 6.1% (3,573 of 58,924), with 77.5% RVT and 16.4% LVT.
* Power and IR drop are counted with each checkpoint macro at 1.42 mW, the 1.2 mW of 850 MHz
  scaled to the new clock. Run 013 measured 54.81 mW on the bench's workload at 1 GHz
  (internal 33.01, switching 9.34, leakage 1.09 mW, and 34.0 mW of it in the macros at their
  stated 1.42 mW and Liberty), and a static drop of 1.63% (11.4 mV) at ``u_ckpt.u_ram_t0_s1``,
  fed at the M9 supply pins. The macro figures are estimates, since the macros have a
  typical-only view.
* Setup inside the block is +61.8 ps at SS. Hold is +25.9 ps at SS and +10.1 ps at FF in both
  modes. Clock latency at the registers is 256 ps at SS, 182 ps at TT and 140 ps at FF (mean
  arrival). These figures are from run 013.

The checkpoint macros still have a typical view only. The grade times it scaled to each corner
as the kit's gates scale: late delays by 1.40 x 1.05, setup checks by 1.40, early delays by
0.76 x 0.95, and hold checks at the view's 50 ps. The read data then leave a macro 320.5 ps
after its clock at SS. The SDC of each mode in the hand-off carries these derates on
``fakeram_32x46``. A core that times the block from its netlist and SPEF should keep them, and
should time any other instance of the same memory in the same way until the memory has a view
at each corner. The block's timing views are not changed by them, since every port is
registered and no macro lies on a port path.

The abstract and the Liberty views at SS, TT and FF are kept in ``views/release_1_2/`` and are
written from the grade's layout by the same hand-off rules as those of 1.0. Sign-off of run 013
holds the kept views equal to those rebuilt from its layout. The read-back of that layout finds
the 435 pins of the abstract in place, the three Liberty views within 0.80 ps of the routed
block, and no pin over a limit of either mode's SDC.

Release 1.3 (low-power build of the 1 GHz grade)
------------------------------------------------

Release 1.3 is release 1.2 with a clock gate in front of each checkpoint macro, a new layout in
the same slot. Function, cycle counts, outline, pins, pin order, corners, constraints and limits
are those of release 1.2, and nothing changes at the ports. The core sees these differences:

* Power on the bench's workload at 1 GHz is 36.86 mW against release 1.2's 54.81 mW, within the
  goal of 47.7 mW, release 1.1's figure at 850 MHz. Leakage is 1.080 mW at TT, against 1.094
  mW. The macros still count their stated 1.42 mW each, and their Liberty power falls from
  22.64 to 4.93 mW, since each macro's clock now toggles only in the cycles that access it
  (17.7% of the cycles on the workload). The figures are from run 017.
* Each macro is clocked through an RVT ``ICGx4`` enabled by its chip enable, with ``scan_en`` as
  test enable, and then a ``BUFx12f`` of the tree at its clock pin. The gate is a sink of the
  register tree. In scan shift every gate is open and the macros are clocked every cycle, as in
  release 1.2.
* The macro clock pins are at 290.5 to 294.0 ps at SS with 31.2 to 32.7 ps of transition, 8.7 to
  12.1 ps after the earliest register that launches their inputs and within 7.0 ps of the
  latest register that takes their read data (``make lp-macro-clock``). The read data still
  leave a macro 320.5 ps after its clock at SS, with the scaled view of release 1.2, which the
  hand-off SDC carries.
* Setup inside the block is +36.2 ps at SS. Hold is +24.0 ps at SS and +8.7 ps at FF in both modes.
  Clock latency at the registers is 261 ps at SS (mean arrival). SLVT cells are 4.2% of the
  placed logic cells (2,406 of 57,434), and the static drop is 0.86% (6.0 mV).
* A simulation of the block in the core with the behavioural model of the macro must give the
  model a clock that the gate stops. The model of this release (``lp/tb.patch``) counts the
  core's cycles for its upset hook from ``+period_ns``, since its own clock is gated.

The abstract and the Liberty views at SS, TT and FF are kept in ``views/release_1_3/``. The
abstract's outline, pins and pin order equal release 1.0's (own check ``check-grade-lef``).

Release 1.4 (spare cells and a metal-only ECO)
----------------------------------------------

Release 1.4 is release 1.3 with spare cells, and a change made on them in metal and vias only.
Outline, pins, pin order, corners, constraints, limits and cycle counts are those of release 1.3,
and nothing changes at the ports. The core sees a difference only while checker 10 is masked:

* A load or vector result that fails its write-stage check still writes its FPR copy and its
  update-buffer entry, which is never committed. Its retire is dropped as before, and now frees
  that entry at the end of its C2, at the edge where a matched retire frees its own. The core's
  count of free entries, which counts the retire as done, is therefore right, and filling the
  buffer to that count no longer stops the unit with FIR bit 12.
* The transferred value lives only in its FPR copy after that. A later recovery restores the FPR
  from the checkpoint, which holds the value before the transfer, with no flag. Releases 1.1 to
  1.3 stopped with bit 11 there instead. A core that masks checker 10 must therefore expect a
  failed transfer's FPR to return to its older value at the next recovery.
* MASKED counts the failed transfer and its dropped retire, as before. With checker 10 unmasked
  nothing changes: the failed transfer rolls its thread back.

Two cases still stop the unit, and both need a second fault: a recovery whose restore meets the
entry before its retire (bit 11), and a second failed transfer whose retire comes after the first
drop has freed both entries (bit 12). A retire with an upset tag while checker 1 is masked still
leaks the entry that it was meant to free.

The base keeps 1,068 spare cells in 69 groups for later changes, named ``spare_g<group>_<cell>``:
NAND2, NOR2, AO21 and AO31 (two of each a group), AOI21, OAI21, AOI22, XOR2, INVx2 and BUFx4f, in
LVT, with inputs tied low to the group's TIELO cell, and 33 SDFHx1 scan flops, on the clock and
on the scan chains with their data tied low. The ECO of this release uses 35 of them around the
update buffer's commit registers (``metal_eco/edit.py`` lists which), so 1,033 stay free. The
chains hold 8,164 flops, four more each than release 1.3's. The abstract and the Liberty views at
SS, TT and FF of the ECO are kept in ``views/release_1_4/``, and the abstract's outline, pins and
pin order equal release 1.0's (own check ``check-grade-lef``).

Release 1.5 (compact build)
---------------------------

Release 1.5 is release 1.4's function, laid out anew for a slot about 10% smaller. Ports, packets,
registers, cycle counts, corners, constraints and the behaviour of release 1.4 stay, and so do the
pin edges, layers and order, the keep-out's place in the outline and the supply pins on M9.

* The die is 140.508 x 93.69 um (13,164 um2), against 148.284 x 98.82 um. Each pin group keeps its
  share of its edge, so every pin moves with its edge. The tables below give every group with its
  edge, layer and place, the keep-out box and the supply pins, as laid out in run 023 and unchanged
  in the repaired layouts of runs 026 and 027.
* The keep-out lies at (51.53, 41.85) to (61.53, 51.85) um.
* The block holds 1,345 spare cells in 87 groups, named as in release 1.4, with 40 spare flops that
  are ordinary sinks of the clock tree and links of the scan chains. None is used.
* Release 1.5 keeps every ready low through the reset sequence after a one-cycle reset taken in
  checkstop, an INJECT of checker 10 also acts at the west write stage (interface specification,
  Release 1.1), and an injection of checkers 4 to 8 fires also on an item with a real error of the
  same checker; release 1.4 does none of these. Clock latency at the registers is 246 ps at SS,
  175 ps at TT and 135 ps at FF (mean arrival, run 027).
* The abstract and the Liberty views at SS, TT and FF are kept in ``views/release_1_5/``. The
  abstract's pins are release 1.0's, on the same edges and layers and in the same order (own check
  ``check-compact-lef``).

.. include:: pin_map_1_5.rst

Release 1.0.1 (repairs of release 1.0)
--------------------------------------

Release 1.0.1 is release 1.0 with the reset repair and the injection repair of checkers 4 to 8, two
ECOs of 14 and 152 cells on release 1.0's routed database. Ports, packets, registers, cycle counts,
constraints, outline, pins and pin order are release 1.0's, and the abstract equals release 1.0's.
Its hand-off SDC scales the checkpoint macros as above. The abstract and the Liberty views at SS,
TT and FF are kept in ``views/release_1_0_1/``; its setup slack at SS is +13.0 ps and its hold
slack at FF +9.2 ps (run 027). It is the release to take at 850 MHz.
