005: Closure on the locked outline, single upsets recovered, electrical limits
==============================================================================

This run takes the block of run 004 to the locked die-area goal of 14,800 um2 with the RTL
reopened for the single upsets that still checkstopped, the scan enable and electrical
limits timed, and the layout closed again with each margin traced to its cause. The layout
is that of commit be347f8 (the flow is unchanged since); the sign-off run and the own checks below ran on it.

RTL
---

Each change was first run as a failing case on the RTL of commit 1aafd0a (run 004).

.. list-table::
   :header-rows: 1
   :widths: 8 46 46

   * - Finding
     - Test
     - Earlier RTL
   * - 23
     - ``check-upset``: a target, thread or write flag of a packet in M2 to WB, a read-mask
       bit in M1 to AD, and a bit of the mask register, each against a legal load or vector
       result, in both threads; and once with checker 2 masked.
     - Fail: 22 of 22 checkstopped with FIR 0x00001000 (bit 12) in a+3.
   * - 24
     - ``check-upset``: one of the three thread copies flipped so that an entry equals a live
       entry of the other thread; a younger entry's tag made equal to an older one.
     - Fail: a bit-10 rollback of the wrong retire and a protocol checkstop at the entry's
       own retire (FIR 0x44019400, 0x30009400).
   * - 25
     - ``check-upset``: an entry's VR or mask bit flipped, then an injected residue error on
       the other thread, in both threads.
     - Fail: the overlay checkstopped with bit 11 (FIR 0x50018820).
   * - 30
     - Campaign site ``ctl.m2.op_ckrd``: an FNMADD's opcode made CKRD in M2.
     - Fail: 4 of 12 committed wrong data, assertion ``a_no_commit_in_ckrd`` failed.

The fixes are in the specification and the interface specification (Recovery, the checkers
and the write-order rule): parity over each packet's thread, target and write flag and over
its read mask, and on the mask register, with a conflict under a mask in doubt raised as the
transfer's port error; the entry's thread held three times and voted, control parity over
tag, VR and mask, a retire that matches only good entries, a double match as bit 10; a
recovery for another cause rolls back the thread of a bad entry; a checkpoint read needs good
opcode parity. All 50 upset cases pass on the new RTL, the reference model (114 cases) and
both Murphi models hold, and each model's variant with the old rule gives its
counterexample. Sign-off's synthesis count (``synth_cells``) went from 42,015 to 42,523
cells, 7,988 of them registers. The synthesis log, which counts the eight macros as well,
gives 42,531 cells and 6,890 um2 of Liberty area, against 6,827 um2 for run 004.

Constraints
-----------

The SDC now holds a data transition of 120 ps, a clock transition of 70 ps, 60 fF and a
fanout of 32, derived in the specification (Budgets), and sign-off holds the same slew and
fanout. Synthesis does not read them, so the outline is sized from the logic. The shift mode
times ``scan_en`` as an input with its 4 ns budget and no case analysis, which puts 40,429
endpoints under timing against 32,208 in run 004.

Layout
------

Hold buffers were classed by the pin that each chain of them feeds (``make hold-classes``).
Scan links were the largest class. The chains were stitched by location alone, so most
links joined flops of different clock gates and saw the tree's skew of about 25 ps with no
logic to cover it. The stitch now keeps the flops of one clock net together in bands
4.32 um high, which cut the links between clock nets from 5,552 to 2,507 for 1% more chain
wire (the chain plan's report).

.. list-table:: Hold buffers by class (before: commit 1aafd0a rebuilt with this flow's tools)
   :header-rows: 1

   * - Class
     - Chains before
     - Buffers before
     - Worst hold before (ps)
     - Chains after
     - Buffers after
     - Worst hold after (ps)
   * - Scan links, QN to SI
     - 2,081
     - 2,146
     - +8.9
     - 912
     - 946
     - +9.7
   * - Functional
     - 438
     - 911
     - +10.9
     - 346
     - 802
     - +15.2
   * - Macros
     - 21
     - 26
     - +17.7
     - 90
     - 103
     - +14.2
   * - Ports
     - 0
     - 0
     - +41.1
     - 4
     - 7
     - +35.4
   * - All
     - 2,540
     - 3,083
     -
     - 1,352
     - 1,858
     -

The congestion map of run 004's layout showed the first routes overflowing at three places:
the update buffer's and FPR copy's read multiplexers north of the macros, and thread 1's pin
edge in the channel between the macro columns. Global placement now runs in routability
mode, which spreads the multiplexers. With the opcode-parity RTL the route again ended with
three or four edges over, all at thread 1's pin edge and in the slot between two of its
macros, where about a hundred M4 pin wires of each macro leave into the ECC cells. A strip
2.16 um wide at half density beyond each column's halo now gives them room to fan out.
Tried and dropped on the way: a wider channel (the macro clock hookup found no free leaf),
M2 to M4 obstructions in the slots (overflow rose to 211 tracks after the second pass), and
no capacity held back over the macros (worse at the pin edge).

Two sign-off failures came from the first layout of this run and were fixed at their cause.
The fill skipped the half-density strips, which cut the wells of the channel's rows off
from their taps (lvs: 89 n-wells with no tap); the strips are now removed before fill. Repair
had sized FPR clock gates up to x8, and nine such gates on one leaf came to 62 fF against
the 60 fF limit (electrical); clock gates now stop at x4. Smaller leaf clusters and other
leaf settings were tried first and broke the macro clock hookup or the clock slew limit.

The fill puts decap cells into every gap of at least 0.216 um: 29,264 cells, 4,207 um2 or
30% of the core in the final DEF, sized in the specification (Budgets) against the block's
switching power. Sign-off counts them as fill: its 55,664 placed cells leave them out, as
they leave out fillers, taps and the macros. DRC found nothing in them, and the static drop
is unchanged at 1.39%. The placed cells by origin are counted in the cell breakdown of the
runs record (``make cell-breakdown``) and summed up in the specification (Budgets, Size).

Setup
-----

Run 004 named the product-residue reduction and the flag fan-out to the macro column as
the worst paths. Repair had stopped at the 10 ps margin it was asked for, so we asked for
40 ps: the flow's extracted SS setup went from +38.2 to +65.9 ps with 48 fewer hold buffers
and an LVT share of 8.2% instead of 6.0%, and it was kept.

Sign-off's worst setup path on this layout (func, SS) is the addend's residue prediction in
M2: from the alignment shift amount ``u_fma.m2_shift[5]`` through the prediction to
``u_fma.ad_addend_window[1]``, +78.1 ps. The normalize shift to the rounding parity
prediction (``u_fma.nr_shift[0]`` to ``u_fma.ck_round_parity[0]``) comes third at +82.6 ps,
behind a format bit into the partial products (``u_ctl.m1_fmt`` to ``u_fma.m2_rows[280]``,
+81.7 ps). In the router's own timing after global routing, on estimated wires, the worst
endpoint is ``u_fma.ck_round_parity[0]`` (+59.3 ps). The lines below are from sign-off's
timing report (func, SS) of the release run on this layout (run 007), whose slack equals the
+78.1 ps recorded here::

    Startpoint: u_fma.m2_shift[5]$_DFF_P_
    Endpoint: u_fma.ad_addend_window[1]$_DFF_P_
                                            0.0781   slack (MET)
    Startpoint: u_ctl.m1_fmt$_DFF_P_
    Endpoint: u_fma.m2_rows[280]$_DFF_P_
                                            0.0817   slack (MET)
    Startpoint: u_fma.nr_shift[0]$_DFF_P_
    Endpoint: u_fma.ck_round_parity[0]$_DFF_P_
                                            0.0826   slack (MET)

The flag fan-out's worst endpoint in the error-to-hold report is an FPR clock gate's enable
(+141.7 ps at SS), not a macro (+225.1 ps).

Against run 004
---------------

Setup, hold, IR drop, die area, cells and power are sign-off's figures. The hold buffers come
from ``make hold-classes``, the overflow from the router's log and error to hold from the own
check.

.. list-table::
   :header-rows: 1

   * - Class
     - Run 004
     - Run 005
   * - Setup, func SS (ps)
     - +61.4
     - +78.1
   * - Hold, FF (ps)
     - +8.3
     - +9.1
   * - Hold buffers
     - about 3,000 (3,083 in the rebuild)
     - 1,858
   * - Global-route overflow at the end
     - 1 track on 1 edge
     - none, after five extra rounds (first routes 5,479 tracks)
   * - Static IR drop
     - 1.39%
     - 1.39%
   * - Die area (um2)
     - 14,549.5
     - 14,653 (goal at most 14,800)
   * - Cells (synthesis / placed)
     - 42,015 / 48,483
     - 42,523 / 55,664
   * - Error to hold, SS / FF (ps)
     - +178.8 / +657.3
     - +141.7 / +646.5 (TT +466.0), 2,661 endpoints
   * - Power (mW)
     - 45.4
     - 46.4

Sign-off
--------

``signoff run signoff/floralarch_fpu.toml --record`` (35 minutes) on this layout wrote the
figures to runs/signoff.csv. 28 checks passed, lock and rebuilt among them, and the
die-area goal was met. Mutants did not run: ``the bench did not start: prlimit: failed to
execute .../mutants/bench0/test=ieee.sh: Text file busy``, while a second sign-off run
(``--only design,bench,coverage,mutants``) was running beside it; alone, that one passed
mutants with 28 of 30 and 20 of 20. Excerpts::

    PASS  electrical   19 of 19 items passed
    PASS  slack        36 of 36 items passed
    PASS  lvs          7 of 7 items passed
    PASS  drc          3 of 3 items passed
            note: the deck ran on 36 of the die's 150 windows; --seed draws others
            note: 39550 markers lie in 14 rules that stock blocks break too, and are not judged
    PASS  ir           2 of 2 items passed
    figures: synth_cells=42523 die_area_um2=14653 core_area_um2=14020 cell_area_um2=8159.8
             wire_length_um=3.4129e+05 power_mw=46.411 period_ns=1.176 setup_slack_ns=0.078127
             hold_slack_ns=0.009149 timed_endpoints=40429 exceptions=1 excepted_endpoints=0

``make signoff`` from a clean checkout of commit 83c3220 (35 minutes) rebuilt every stage
and ran the whole sign-off and the own checks. Lock was not compared there, since that
checkout stood outside the project's own folder (N/A), and the rest gave::

    PASS  mutants      2 of 2 items passed
            note: all: 86.7% by the design's own bench alone, which is what binds at a release
            note: survivor 11 (all): rtl/fma_residue_predict.sv:52 ... shift[0] stuck at 0
            note: survivor 16 (all): rtl/fma_align.sv:38 ... shift_raw[10] stuck at 1
            note: control: 100.0% by the design's own bench alone, which is what binds at a release
    PASS  record       18 of 18 items passed
    SIGNOFF PASS floralarch_fpu: 29 passed; not applicable: lock, frozen, antenna, levels, faults
    own checks passed

With the upset bench as an extra bench, the mutants were 28 of 30 and 20 of 20. The two
survivors change no output (Top-level testbench, What is not checked).

The own checks passed on the same layout (``make own-checks``): scan shift through the 8
chains (998 or 999 flops each, 0 wrong), four-state reset (0 unknown control outputs), 50
upset cases with 0 failed, the retire-in-rollback proof, SLVT 0%, and error to hold at SS,
TT and FF with every group reached and no exception.

Failed or not checked
---------------------

* The first whole run of this layout's predecessor failed lvs (wells) and electrical (two
  clock leaves at 62 fF); both are fixed above.
* The DRC deck ran on 36 of the die's 150 windows, as sign-off draws them.
* Macro timing, power and IR drop rest on the typical-only fakeram view.
