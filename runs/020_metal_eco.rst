Run 020: the metal-only ECO
===========================

Release 1.4 is this layout: the change of the specification's Release 1.4 section, made on the base
of run 019 in metal and vias only. ``make metal-eco-edit`` writes the edit from the base's netlist and
DEF, and ``make metal-eco-final`` applies it (``flow/metal_eco.tcl``) and streams the GDS, at 8
threads. The edited netlist and the routed one are both proved equal to the patched synthesis
(``make metal-eco-proof``, ``metal-eco-proof-layout``). Its views are in ``views/release_1_4``.

The way there
-------------

The first RTL of the change made every reader of the entry valid bits see a dropped retire's entry
as free in C2. A timing session on release 1.3's routed layout showed why that cannot be done in
metal: an entry's control parity arrives at about 590 ps at SS, and the valid bits' paths to the
allocation and the FIR had 62 ps of slack. The change therefore goes through the commit select
register, one cycle earlier, which the allocation already reads.

The first edits were routed on run 018's base. Each failed, and the stage's report showed why:

.. list-table::
   :header-rows: 1

   * - Edit
     - Setup at SS through the changed nets
     - Pins over the slew limit
     - Cause
   * - A new register for the entry free, the commit valid keeping the commit
     - -43.1 ps
     - 2
     - The RVT spare flop, slower than the SLVT commit valid, drove the allocation. The roles were
       swapped: the commit valid frees, and the spare flop (``c2_commit_q``) commits.
   * - The late drop term through a NOR2, an AO21 and one ``BUFx4f`` to the 12 commit selects
     - -41.6 ps
     - 2
     - One buffer drove 26.7 fF over the buffer's commit registers in 74 ps with 108 ps of slew.
   * - A NOR2 for each of three clusters
     - +1.4 ps
     - 21, up to 172.8 ps
     - A NOR2x1 cannot drive a cluster's wires.
   * - An inverter and an AO21 for each of four clusters
     - -31.8 ps
     - 0
     - The AO21x1 took 113 ps into 10 fF.
   * - A buffer on the late term, then a NOR2 and a buffer for each cluster
     - -17.5 ps
     - 0
     - RVT spares up to 19 um from their readers.

The review then found the base's mix too thin and its clock moved (run 018), and run 019 replaced it.
On run 019's LVT spares the last structure gave +19.8 ps, but the stage, which now fails on electrical
limits, stopped on four pins over the slew limit: the edit had taken the mask of checker 10 from its
flop's own output and loaded it with a far gate. The edit now prefers a buffered net to a register's
output, and takes no net of a scan link (Design review, finding 84).

Layout
------

The edit uses 35 spares from seven groups, at most 13.0 um from the pins they connect, moves 16 pins
of release 1.3's cells, connects 113 spare pins and makes 34 nets. The stage routed 85 nets again with
no violation (first routes without overflow, tightest 30%), found every one of the base's 121,079
instances in place, fill included, and gave setup +19.8 ps at SS and hold +22.5 ps at FF through the
changed nets. Its GDS differs from the base's on M2 to M7 and V1 to V6 alone (``make
metal-eco-masks``):

.. list-table::
   :header-rows: 1

   * - Layer
     - XOR shapes
     - XOR area (um2)
   * - M2, V1, V2
     - 363, 247, 507
     - 2.18, 0.08, 0.16
   * - M3, V3, M4, V4
     - 369, 285, 255, 233
     - 4.20, 0.12, 5.98, 0.13
   * - M5, V5, M6, V6, M7
     - 189, 157, 126, 98, 44
     - 6.24, 0.12, 9.57, 0.10, 7.56

The cell instances of the two GDS files are the same, and 1,527 via instances differ.

Sign-off
--------

``signoff run signoff/floralarch_fpu_1ghz_lp_metal_eco.toml --record`` (2,893 s) gave SIGNOFF PASS
with 30 checks passed and its figures recorded in runs/signoff.csv. Frozen against the base's routed
DEF with ``base_layers``: no cell added, removed, resized or moved, fill included, and 86 nets
rerouted. The equiv check proves the routed netlist equal to the patched synthesis and rtl to the
patched RTL (4 of 24,965 compare points on random cycles, as in the base). The views in
views/release_1_4 equal those rebuilt from the layout. ``signoff run --release`` then passed with the locked limits compared (SIGNOFF PASS, 31 passed,
record 18 of 18, 2,292 s).

.. list-table::
   :header-rows: 1

   * - Sign-off figure
     - Base (run 019)
     - Run 020
   * - Setup at SS
     - +36.0 ps
     - +34.5 ps
   * - Hold at SS / FF, both modes
     - +21.7 / +7.6 ps
     - +21.7 / +7.6 ps
   * - Power on the workload, leakage
     - 37.007, 1.0809 mW
     - 37.013, 1.0809 mW
   * - IR drop, DRC
     - 0.86%, 0
     - 0.86%, 0
   * - Lines, branches, mutants (all / control)
     - 99.8%, 99.7%, 28 of 30 / 20 of 20
     - 99.8%, 99.7%, 28 of 30 / 20 of 20
   * - Wire length
     - 343,808 um
     - 344,846 um

The two surviving mutants are release 1.1's datapath pair, which change no output.

A clean clone of commit 826b96b, beside the locked files, rebuilt release 1.3, the base and this
layout with the same final DEF files byte for byte, and ``make signoff-1ghz-lp-spares
signoff-1ghz-lp-metal-eco`` there gave SIGNOFF PASS for the base (30 passed, record compared) and the
ECO (31 passed, record compared), both with their own checks, in 62 minutes.

Own checks
----------

``make own-checks-1ghz-lp-metal-eco`` passed (5.8 minutes): scan shift through every chain, SLVT
4.1%, error-to-hold at SS, TT and FF (+133.0, +388.1 and +524.2 ps) over 2,690 endpoints in 40 groups, every group
reached in one cycle with no exception, the two new groups (the commit write flop, +456.0 ps at SS,
and the 12 commit selects, +335.2 ps) named; 0 dead cells, every clock pin within 70 ps (63.8 ps),
four-state reset, the upset bench, retire-in-rollback, 13 gate-level injections and the masked
checker-10 case recovered on the routed netlist, the hand-off read back (435 pins, Liberty within
0.68 ps), the abstract equal to release 1.0's in outline, pins and pin order, the routed netlist
proved equal to the patched synthesis, the masks, the bench's ``masked_write`` cases refusing release
1.3's RTL, and the update buffer's unit bench and its selftests.
