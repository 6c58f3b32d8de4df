Floralarch-FPU specification
============================

Floralarch-FPU is the binary floating-point unit of one SMT-2 mainframe core. It executes
binary64 and binary32 fused multiply-add, add, multiply and compare for both threads,
checks every result, and keeps a checkpoint of both threads' vector registers in eight
ECC-protected SRAM macros. The FPRs are the high doublewords of vector registers 0 to 15.
On an error the unit restores its FPR copy from the checkpoint and has the failing
operation replayed alone. The scheme follows the R-unit of "G4: A Fault-Tolerant CMOS
Mainframe" (the section on the microprocessor) and "IBM S/390 G5 Microprocessor" (the
R-unit slides): checked results wait in an update buffer, are written to an ECC-protected
checkpoint array at completion, and the shadow copies are reloaded from it after an
error. It is hardened flat on ASAP7 at 850 MHz. The requirements ask for about 50,000
placed cells, and the layout of release 1.0 has 55,664 (Budgets, Size).

What is seen at the ports and through the configuration registers is specified in the
interface specification. This note gives the design behind it: pipeline, storage,
checking, clocking, floorplan, and the budgets from which the main sizes follow.

Pipeline
--------

One packet can be accepted in every cycle and the latency is fixed, so no stage stalls.

.. list-table::
   :header-rows: 1
   :widths: 10 8 82

   * - Cycle
     - Stage
     - Work
   * - t
     - IS
     - Issue handshake, packet into the issue register
   * - t+1
     - RF
     - Packet parity and decode, three FPR reads (one thread's 16:1 of 72 bits each)
   * - t+2
     - M1
     - Operand parity, unpack and classify, radix-4 Booth partial products and the first
       compressor levels, exponent compare and addend alignment, operand residues
   * - t+3
     - M2
     - Compressor tree to carry-save form, addend merged
   * - t+4
     - AD
     - Wide add with leading-zero anticipation, product residue reduced from the M2 register
   * - t+5
     - NR
     - Normalize, round, pack, result parity and predicted parities, sum residue reduced
   * - t+6
     - CK
     - Residue and parity compares; every check of the packet is registered at the end of CK
   * - t+7
     - WB
     - Unless the hold acts, write the FPR copy and the update buffer, load the result register
   * - t+8
     -
     - ``result_valid``

Issue to result is eight cycles, the limit. A dependent operation can issue seven cycles
after its producer and reads the new value in its RF without a bypass. Binary32 uses the
same stages.

The residue reductions run one stage behind the datapath. A mod-15 reduction of the
carry-save product takes about as long as the tree itself, so it cannot follow the tree in
M2. It is done in AD from the M2 register, and the sum residue in NR, and both are compared
in CK. Opcode, thread, target and tag carry parity from the issue register to CK.

Configuration packets, checkpoint reads and FPR reads flow down the same pipeline. They act
or read in WB, except that a checkpoint read reads its macro in AD, and an FPR read reads
in RF like an operand.

Storage
-------

FPR copy
~~~~~~~~

Two banks of 16 registers of 72 bits (64 data and 8 byte parity) are held in flops and
clock-gated per register. Three read ports serve RF. The first write port takes WB, with a
word enable so that a binary32 result keeps the register's low word. The second takes load
data, the high doubleword of a vector result to VR0 to VR15, the restore and the reset
sequence, with one write per bank and cycle. Both banks can take the second port in one
cycle, which the restore and the reset sequence need.

Update buffer
~~~~~~~~~~~~~

The update buffer (UB) holds checked results until the core retires them. An entry holds
thread, tag, VR number, a mask of the four word slices, 128 data bits, 16 byte-parity bits,
parity over its control fields and its place in an age matrix. WB and the west ports each
write one entry per cycle. The core retires by thread and tag. In C1 the entry is matched,
read and checked and copied into the commit register. In C2 the four words are encoded
(39,32) SEC-DED and written to the thread's macros at the entry's VR number, and the entry
is freed at the same edge, unless the hold blocks it.

The entry is freed at the end of C2 and not in C1, so that a retire caught by the hold still
finds its entry when the core sends it again. An entry is therefore busy from the edge that
writes it until the edge that ends C2: the trail plus three cycles. One operation per cycle
at a trail of eight cycles therefore needs 11 entries, and with fewer the unit loses one
operation per cycle at that trail. ``UB_DEPTH`` is 12, within the 6 to 12 that the
requirements accept, so that one cycle of trail is in hand. The twelfth entry was added when
the first placement came to about 44,000 cells (runs record, run 001). It stays for that
margin and not for the count, which layout now sets (Budgets, Size).

Checkpoint array
~~~~~~~~~~~~~~~~

Eight ``fakeram_32x46`` macros, one for each thread and word slice, hold both threads' 32
vector registers. Each word holds a (39,32) Hsiao codeword in bits 38:0 and zero in bits
45:39. The macros are single-ported. Commit writes the retiring thread's macros in the
entry's mask, the restore reads slices 0 and 1 of both threads, the reset sequence writes
all eight, and a checkpoint read reads one. The control never lets two of these meet in one
cycle: a checkpoint read holds ``compl_ready`` low for the one retire whose C2 would fall in
the read's AD cycle. A checkpoint read also needs good opcode parity in AD, because an
opcode upset into CKRD would otherwise take a macro from a commit that the completion port
did not hold off.

The FPR copy always equals the checkpoint overlaid with the thread's valid UB entries in age
order. This holds because the core keeps its write order per FPR (interface specification,
the core's duties), so that the UB's age order per register is program order. The same
duty keeps a load or vector result from being written ahead of an older packet that reads
its FPR and may still be replayed. A packet is replayed for an error up to its WB cycle,
and a west transfer is discarded for an error up to two cycles after its handshake, so a
transfer accepted five or more cycles after the reader's handshake is always safe. The unit
checks both rules with one registered mask per thread and FPR, built from the targets of
the packets in RF to WB and the used operands of those in RF to AD. Each packet carries
parity over its thread, target and write flag and over its read operands, and the mask
register has a parity bit. A conflict found while any of them is bad is taken as an error of
the transfer (its port checker), which the recovery discards and the core sends again, so an
upset in the mask or in those fields never stops the unit.

Checking and recovery
---------------------

Eleven recoverable checkers (issue, completion, load and vector port parity, operand
parity, multiplier and adder residue, normalize and round predicted parity, pipeline
control parity and UB parity) and three checkstop causes feed the flag registers. The flags
of a packet travel with it and are registered together at the end of CK. The port and
commit checkers register their flags at the end of the port register or C1 stage.

Cycle E is the first cycle with a registered flag high. In E the OR of the flags, the net
``error_hold``, clears every valid bit, blocks UB writes, retire and frees, holds all eight
macro write enables low, lowers the ready flops and starts the restore reads. This one-cycle
path from the flag flops across the die is the error-to-hold path. It has no timing
exception, and it sets the clock (see Budgets and Floorplan).

The restore reads addresses 0 to 15 of the four FPR macros in E to E+15. Each word is
corrected and registered, because a one-cycle path from the macro output through
correction, overlay, parity and the write multiplexers to the FPR flops would take about
1,280 ps. The next cycle overlays the UB entries and writes both banks, at the ends of E+2
to E+17. Both threads are restored because the four macros are read in parallel at no cost
in time, and a port error may not name its thread reliably. The readies return in E+17, so
error to replay is 17 cycles from E and 23 from the earliest detection (issue parity in RF,
six cycles before E), within the limit of 24.

Recovery stays armed until the failed item has completed. A second error in that window is
a second failure and checkstops. A persistent fault therefore ends in checkstop after one
replay instead of looping.

An entry holds its thread three times and votes it, so that a single upset never moves an
entry to the other thread, where no parity error could name its owner. The entry's control
parity covers tag, VR number and mask, and a retire matches only entries whose control
parity is good. An upset tag therefore makes its own retire miss, and a retire that matches
nothing while an entry of its thread is bad counts as a UB parity error with a rollback of
that thread. A retire that matches two entries is a UB parity error too. Only a retire that
matches nothing with every entry of its thread good is a protocol error. A recovery for any
other cause that finds bad entries of one thread rolls that thread back as well, since the
overlay cannot use them, so a single upset entry never ends in checkstop.

After a checkstop the unit drops the work in flight once, keeps the completion and west
ports closed and reopens the issue port two cycles later. From then on only CFGR packets
are executed, so that the fault-isolation register and the counters can be read before the
reset that clears them.

Reset
-----

``rst_n`` is synchronous and registered once. The ready flops take the raw ``rst_n``, so
every ready is low from the cycle after ``rst_n`` falls. Every term that they load is gated with
the registered reset, the checkstop term of ``issue_ready`` included from releases 1.0.1 and 1.5,
so that a reset of one cycle keeps the readies low through the sequence. After reset a 32-cycle sequence
writes zero codewords to every macro address and zeros both FPR banks with good parity.
Only control flops take the reset.

Clocking and test
-----------------

There is one clock, ``clk``. Integrated clock gates (``ICGx1_ASAP7_75t_R`` behind the
``clk_gate`` wrapper) gate the FPR registers, the UB entries and the pipeline data stages,
with ``scan_en`` as their test enable. The macros' ``ce_in`` is low when idle. The clock tree
is built for the slow and fast corners with bounded skew, and the macros' clock pins hang
on the register tree.

Every flop becomes a QN-only scan flop (``SDFHx1``) after the floorplan and is stitched by
location, after the first global placement, into eight chains of about equal length. Each
chain runs up one half of a vertical strip and down the other in bands 4.32 um high, and
within a band it keeps the flops of one clock net (a clock gate's output or the clock)
together. A link between two flops of one gate sees little skew, while a link across gates
sees up to the tree's skew of about 25 ps with no logic to cover it, and in the first
routed layouts such links took two thirds of the hold buffers. The
macros are not in chains. Functional mode runs at 1176 ps, scan shift at 10 ns.

Floorplan
---------

The outline is a 3:2 rectangle, long side east-west, sized at 54% utilization from a
netlist mapped to scan flops. The keep-out for the core's thermal sensor and critical-path
monitor is 10 x 10 um, centred 40% of the width in from the west edge and halfway up. It has
a hard placement blockage and routing obstructions on M1 to M4, so rails and straps below
M5 stop at its edge. Signals route on M1 to M7, and M8 and M9 carry the power mesh and the
block's supply pins.

.. list-table::
   :header-rows: 1

   * - Region
     - Contents
   * - North edge, west half
     - Issue and completion pins and port registers, decode
   * - Middle column, just east of the keep-out, full height
     - FPR copy, with the M1 operand registers on its east side
   * - West edge
     - Load pins (upper part), vector pins (lower part), west port registers and arbiter
   * - South-west
     - Checkpoint macros in two columns of four: thread 0 on the west facing east, thread 1
       facing west, with the ECC encoders and decoders in the channel between them and the
       UB to their north-east
   * - Centre and south, east of the keep-out
     - Multiplier tree, aligner
   * - East
     - Adder, leading-zero anticipation, normalize and round
   * - North-east
     - Check stage, result and status registers and pins
   * - Beside the keep-out, north side
     - Checker flag registers and the hold OR

The FPR copy was first planned in the north-west, beside the issue port. The placer puts it in
the middle instead, in every layout so far. In release 1.0 its 2,368 registers and clock gates
span x 51.8 to 91.5 um over the full height, centred at (72.4, 48.1) um, and the ECO of release
1.1 leaves them there. In release 1.2 they span x 52.4 to 92.7 um, centred at (72.8, 49.6) um,
against the die's centre at (74.1, 49.4) um. The reason lies in what the copy connects to. Its
three read ports end at the M1 operand registers of the pipeline control (``m1_a``, ``m1_b``,
``m1_c``, 216 register inputs) at about x 80 to 85 um and y 43 to 45 um, which feed the
multiplier tree further east. Its writes come from the west and north: the WB register
(``u_ctl.wb_data``, about (62, 69) um), the west write stage (``u_ports.write_data``, about
(11, 44) um) and the restore, whose corrected words (``u_ckpt.restore_t0_q`` and
``restore_t1_q``, about (23, 43) and (34, 42) um) and UB overlay (the entries' data, centred at
about (26, 51) um) lie in the south-west beside the macros. These places are from release 1.0,
and release 1.2 has each within 5 um. Traced back from the data and enable pins of the copy in
release 1.2, 1,062 of its start points are UB registers, 129 restore registers, 83 WB registers
and 80 west write-stage registers, so the placer sets the copy between these writers and its
readers.

The flag registers sit together near the middle, so ``error_hold`` starts there and reaches
every corner in about half the outline. Its buffer tree is built by script with branches to
the macros and UB, to the FPR copy and ports, and to the pipeline. The macros get their own
grid straps, sized for 1.2 mW each, because they draw far more per area than the logic.

Budgets
-------

The clock period is 1176 ps. At SS (0.63 V, 100 C) an RVT ``SDFHx1`` takes about 113 ps from
clock to QN and needs 44 ps of setup. With 35 ps of setup uncertainty and 5% OCV on a path
of about a nanosecond, about 930 ps of logic fits in a stage, or about 990 ps with SLVT
flops. SLVT cells are limited to 32% of cells for the chip's leakage budget, so they are
used only where a path needs them.

.. list-table:: Port budgets (logic left after the external delay, before OCV)
   :header-rows: 1

   * - Ports
     - External delay
     - Left inside
   * - ``issue_*``, ``compl_*`` inputs
     - 530 ps
     - 1176 - 530 - 44 - 35 = 567 ps to the port register
   * - ``load_*`` inputs
     - 470 ps
     - 627 ps
   * - ``vec_*`` inputs
     - 590 ps
     - 507 ps
   * - ``result_*``, ``status_*``, readies
     - 530 ps
     - 1176 - 530 - 113 - 35 = 498 ps from the register
   * - ``checkstop``
     - 470 ps
     - 558 ps

Every input is registered at the edge and every output comes from a register, so these
budgets hold only wiring and a few gates. The macro's clock-to-output is about 240 ps after
its 10% typical-view derate, and its setup and hold are 55 ps.

The die is sized from the synthesized netlist mapped to scan flops, with the cells' LEF
sizes. For release 1.0 that is 6,396 um2 of standard cells (42,523 cells, 7,988 of them
flops) with 582 um2 more for the scan flops, 545 um2 of macros (eight of 6.08 x 11.2 um) and
about 51 um2 of taps. At 54% this gives a core of 145.04 x 96.66 um and a die of
148.28 x 98.82 um, or 14,653 um2 against the goal of 14,800 um2. The synthesis log reports
42,531 cells and 6,890 um2 for the same netlist, because it counts the eight macros as well,
at their Liberty area. The area of any later RTL change is paid in the outline in the same
way.

The flag registers and the OR that makes ``error_hold`` sit in a fence just north of the
keep-out, at about (59.6, 55.6) um. The farthest corner of the die (south-east) is then
about 89 + 56 = 145 um away, and the farthest macro enable (thread 1, slice 3) about 76 um.
On the routed layout of run 005 at SS the worst error-to-hold path runs from a flag's
clock-to-QN (109 ps) through the OR of the flags (about 170 ps) and the buffered enable of
the FPR register clock gates (about 570 ps), 855 ps from the flag's clock pin, and meets the
gate's check with 142 ps to spare. The macro enables have 225 ps, the valid bits 529 ps and
the readies 511 ps. These figures come from the error-to-hold report of the hand-off views.
The cell count by unit is kept in the runs record.

Electrical limits are set in the SDC for layout and carried to integration. The data
transition is held to 120 ps, about a tenth of the period, which a BUFx2 reaches at SS with
about 16 fF of load and a BUFx4 with about 33 fF. Clock pins are held to 70 ps, since the tree
reaches about 55 ps at SS at its leaves and sign-off wants 60 ps at TT. The load on a net is
held to 60 fF, at which a BUFx8 reaches the data limit at SS, and the fanout to 32. Synthesis
does not see these limits, so that the outline is sized from the logic, and the layout
buffers to them with the cells in place. The scan enable is timed against them in the shift
mode, where it has no case analysis.

The fill puts decap cells wherever the rows have room for one. At the 46.4 mW of run 005 the
block switches P / (V^2 f) = 46.4 mW / (0.7 V^2 x 850 MHz), about 111 pF, in every cycle,
and draws about 78 pC. The kit's INVx1 has 0.62 fF of input capacitance on one 3-fin n and
p gate pair, or about 0.31 fF a gate, so a DECAPx10 (20 gates) holds about 6.2 fF. The
free row area after routing takes 29,264 decap cells in the final DEF of run 005, 4,207 um2
or 30% of the core, with 230,006 gates or about 71 pF. That is about 0.65 of the capacitance
switched in a cycle, on top of the capacitance of the cells that do not switch, and far
below what would hold the supply within a few percent over a whole cycle on its own, so the
decap serves the fast edges and the grid and package carry the rest. Decap cells go in gaps of
at least 0.216 um; fillers take the rest. Sign-off counts them as fill, not as placed
cells.

Static IR drop is limited to 3% per rail with each macro counted at 1.2 mW. The grid is fed
where the core's grid will feed it, at the M9 straps over the block.

Size
~~~~

The requirements ask for about 50,000 placed cells. Release 1.0 has 55,664 as sign-off counts
them, which leaves out the macros, the tap and end-cap cells, the decap cells and the fillers.
We take this as meeting the requirement, because every cell that layout adds to the
synthesized netlist is a buffer, inverter or tie cell for the electrical limits, hold, the
clock tree or the ports, and none adds function. No function is added or removed to reach a
count. Synthesis does not see the electrical limits, so its netlist of 42,523 cells leaves
out the largest part of what layout adds.

The table gives the 1.0 layout by origin. It was counted by instance name and LEF class from
the synthesized netlist and the DEF of every layout stage, and a cell that layout adds is
given to the first stage that holds it (cell breakdown in the runs record,
``make cell-breakdown``). The totals equal sign-off's ``synth_cells`` and ``placed_cells``.

.. list-table::
   :header-rows: 1
   :widths: 52 12 36

   * - Part
     - Cells
     - Added at
   * - Synthesized netlist (sign-off's ``synth_cells``)
     - 42,523
     - synthesis
   * - Buffers and inverters of synthesis (280) and one tie cell removed by repair
     - -281
     - global placement, detailed placement, clock tree
   * - Scan: 7,988 flops swapped to scan flops in place, and a port buffer on each
       ``scan_in``
     - +8
     - scan swap, scan stitching
   * - Port buffers (306 input, 91 output)
     - +397
     - global placement
   * - Repair buffers and inverters for the electrical limits
     - +9,357
     - global placement
   * - Repair at detailed placement: tie cells split so that each drives few pins (424)
       and buffers (58)
     - +482
     - detailed placement
   * - ``error_hold`` tree buffers
     - +5
     - error_hold tree
   * - Clock tree buffers (547 in the tree, 8 at the macro clocks). The tree adds no
       clock gate
     - +555
     - clock tree
   * - Repair after the tree: setup (745) and electrical limits (15)
     - +760
     - clock tree
   * - Hold buffers (scan links 946, functional 802, macros 103, ports 7)
     - +1,858
     - clock tree (934), global route (924)
   * - Placed cells (sign-off's ``placed_cells``)
     - 55,664
     -

Of the 42,242 synthesized cells that remain, 7,988 flops are scan flops (2,016 of them also
sized or moved to LVT), the 93 clock gates were sized up, and 5,005 gates were sized or moved
to another threshold. Resizing does not change the count. The final DEF also holds the eight
macros, 800 well taps, 1,532 end caps (the same tap cell at each row end), 29,264 decap cells
(4,207 um2) and 31,491 fillers, none of which sign-off counts as placed cells.

Most of the growth came with the electrical limits and the hold repair: 9,854 repair buffers
and split tie cells for the limits, and 1,858 hold buffers. The limits were first set in
run 005, which went from 48,483 to 55,664 placed cells while its hold buffers fell from about
3,000 to 1,858.

RTL freeze
----------

The RTL was frozen at commit 0e1f804, after the first routed layout passed setup and hold in
both modes at every corner and the testbench reached 99.8% of lines and 99.7% of branches.
From then on an RTL change needs a reason from a report, a review or a failing test, stated
in its commit message and in the runs record.

The second review of the plan (design review, findings 18 to 22) reopened the RTL for three
faults: write order against older readers, an upset entry tag or thread taken for a
protocol error, and a fault record that could not be read after a checkstop. The changed
RTL is frozen again as signed off in run 004 of the runs table.

Release 1.1: check bits carried to the writes
---------------------------------------------

Release 1.0 signs off, but its error-injection campaign (run 006) left 180 of 1,368 single
upsets committed with no flag. Every one sat in state past the last check of its data, which
was then written with check bits made afresh from the upset register. Two more single upsets
ended in checkstop. Release 1.1 closes them as an ECO on the routed database of 1.0. The 1.0
RTL in ``rtl/`` stays as it is, and the change stands as a patch (``eco/rtl.patch``) that
the build applies to a copy. This section and the matching section of the interface
specification describe the patched RTL.

Each site now carries check bits from its last check to the write that consumes it.

.. list-table::
   :header-rows: 1
   :widths: 20 34 24 22

   * - Site
     - Check bits carried
     - Checked
     - Outcome of an upset
   * - CK result register (result, flags, code)
     - The parity of each bit pair of the packed result and of flags and code, made in NR
       and registered in CK, where it is folded into byte parity
     - In WB, with the WB register
     - Write-back check, FIR bit 14, replay
   * - WB register (opcode, format, thread, target, tag, data, flags, code, and so the
       write-order target and thread)
     - The write parity (the result's parity from NR, or the answer's made in CK), the status
       parity and the packet's control parity from CK
     - In WB
     - FIR bit 14, replay
   * - Commit register C2 (data)
     - The (39,32) check bits of each slice, made in C1 from the data just checked against
       its parity
     - When the word is read
     - Written as a correctable word, no flag
   * - Commit register C2 (thread, VR number, mask)
     - Two more copies, voted at the write
     - At the write
     - Masked, no flag
   * - West port register, load-or-vector bit
     - Two more copies, voted
     - In the port register (``a+1``)
     - FIR bit 2 or 3 by the vote, transfer sent again
   * - West write stage (thread, VR number, kind, tag, data)
     - The port's control parity, the voted kind bit, two more thread copies (voted), the
       data parity as received
     - In the write stage (``a+2``)
     - FIR bit 10 in ``a+3``, rollback of the transfer's thread

Write-back check
~~~~~~~~~~~~~~~~

The WB register is checked against the bits carried from CK: each data byte against its
parity, opcode, format, thread and target against control-parity bit 1, the tag against bit
0, and flags and code against the status parity. A packet that fails writes
no update-buffer entry and no configuration register, and gives no result. Its flag is
registered at the end of WB, so E is ``t+8``, and the recovery discards it with every other
packet whose result had not appeared by E. It is replayed like a packet with any other
error. Its error to replay is E+17 minus ``t+1``, or 24 cycles, which meets the limit of 24
exactly. The check does not reach ``error_hold`` directly, so the error-to-hold path stays
one cycle from a flag register.

Two things are left as they were, to keep the change small on the routed database. The FPR
copy is still written by the failing packet, because its write enable feeds all 64 FPR clock
gates. This is safe because E follows in the next cycle and the restore writes every FPR
of both threads before any packet reads one. The packet also still takes its update-buffer
entry, but the entry is left invalid. It still counts towards overflow, so a failing packet
that fills the buffer stops the unit with bits 12 and 14. Holding it back from the pick would change the data
multiplexer of every entry. The FPR copy, the entry and ``result_parity`` take the carried
write parity in place of a parity made from the WB register, so an upset reaches every
consumer with bad parity even while the check is masked.

A packet can now be replayed for an error found in its ``t+7``. A load or vector result
written before ``t+8`` would then survive the recovery and be read by the replayed older
packet. The write-order rule for readers therefore moves by one stage. The write-order
mask takes the read operands of the packets in RF to NR (in 1.0, RF to AD), with their
parity carried through NR, and the core may accept a transfer to an FPR only after the NR
cycle of every older packet that reads it, at least six cycles after that packet's handshake.

Commit register
~~~~~~~~~~~~~~~

C1 encodes the four slices of the matched entry while it checks their parity. The C2
register holds the 28 check bits beside the data, and the macros are written with them.
An upset of the C2 data is therefore written as a word with one error against its check
bits. The restore corrects it and counts it in CORRECTED, and a checkpoint read returns the
raw word, whose ECC the core corrects. The word keeps that error until it is written again,
so a second upset in the same word before then is uncorrectable (checkstop, FIR bit 11).
Thread, VR number and mask go into C2 three times and are voted in front of the macro
enables and address.

West write stage
~~~~~~~~~~~~~~~~

The port register holds the load-or-vector bit three times, and its checkers follow the vote.
It checks the transfer in ``a+1`` as in 1.0, and a first kind copy that differs from the vote
is a control error of the transfer. The write stage in ``a+2`` carries the port's control
parity, the voted kind bit beside the first copy and two more copies of the thread, and checks the data bytes against their parity, tag, VR number and voted thread
against the control parity, the two kind bits against each other and the first thread copy against the
vote. A transfer that fails still writes (the FPR copy is written from the first thread copy,
the entry from the vote). Its flag raises checker 10 at the end of ``a+2``, so E is ``a+3``,
and the recovery rolls back the transfer's thread. The thread is taken from the vote and
registered three times, voted again, with the tag for the error record, because it picks the
thread that the recovery rolls back. Because the core reads a transferred FPR at
the earliest two cycles after the handshake, every packet that could read a wrong or stale FPR
is still in flight in E and is discarded. The restore rewrites both threads' FPRs from the
checkpoint and the remaining entries. The failing entry is written with inverted control
parity, so it is never committed, also while checker 10 is masked (its retire is then
dropped, as for any entry with bad control parity). This replaces two 1.0 checkstops. An
upset tag no longer ends as an unknown retire (bit 12), and an upset data byte met by a
restore no longer ends as an uncorrectable overlay (bit 11). From release 1.5 an injection of
checker 10 also acts in the write stage. It raises the checker and nothing else, so the entry
is written as received, and a one-shot injection that a retire in C1 meets in the same cycle
goes to the retire.

What stays open
~~~~~~~~~~~~~~~

A normalize shift amount that loses no ones leaves the predicted and the actual parity
equal, and a rounding increment enters both alike. These upsets (10 of 24 in run 006) change
the result without a flag. Closing them would take a residue check of the rounded result,
whose mod-15 residue cannot be predicted cheaply through the rounding. They stay listed in
the review table.

Three more weaknesses stay, found on the model of release 1.1 and by reading the patch. They
were not part of run 006's sites and no campaign case covers them.

* The CK answer register of the non-arithmetic packets (CKRD word, FPRRD data, configuration
  address and value) takes its parity in CK from the register itself, so an upset there is
  written or returned with good parity and no flag. The model's tests show it.
* With checker 10 masked, the entry of a transfer that failed its write-stage check is never
  freed. The core counts it as free, so the unit can later stop with bit 12 (overflow) or,
  when a restore meets the entry, bit 11. This is how 1.0 treats an entry with a control
  upset under a masked checker. Release 1.4 frees the entry (Release 1.4, The change).
* The C2 record of the matched entry, which picks the entry to free, has no check (review
  finding 33).

Size of the change
~~~~~~~~~~~~~~~~~~

The patch adds 142 flops to the 7,988 of 1.0: 35 in CK (32 pair parities and 3 for flags and
code), 20 in WB and its error record, 17 for the readers' mask in NR, 48 in C2, 2 in the west
port register, 5 in the write stage, 11 in its error record, and the new flag, mask, FIR and
west-cause bits. Its synthesis has 43,190 cells against 42,523, or 667 more.

On the routed database the ECO adds the new flops and copies, from the patched synthesis, the
logic of every register, clock-gate enable and macro input whose logic changed. A target keeps
its 1.0 logic only if it depends on the same registers, ports and macro outputs as before and
gives the same values on random inputs. A copied gate reuses a net of 1.0 where that net gives the
same values and depends on exactly the same registers, ports and macro outputs. The net
``error_hold`` keeps its name and its buffer tree, and only its driver is replaced. A
register-by-register proof of the edited netlist against the patched synthesis then decides.

We first matched nets by their values alone and moved the loads of nets that only had to carry
a new value. That took 2,648 cells, but the proof found about 1,500 points where such a match
differed on a rare combination of inputs (an FPR clock gate's enable while only the new flag is
raised, for example). Copying every changed cone whole down to registers and ports passed the
proof but took 11,248 cells, which did not route. With matches held to equal dependences the edit
takes 4,632 cells for 2,894 changed targets and passes the proof. One target whose values had
agreed on every random input and whose inputs were those of 1.0 (FIR bit 12 through the
configuration write) was found by the proof and is rebuilt as well.

Two parity trees are copied whole. The patched synthesis groups the trees of the normalize and
rounding parities (``ck_norm_parity[0]``, ``ck_round_parity[0]``) otherwise than the 1.0
layout, and sign-off's equivalence check cannot match two groupings of a wide parity: it left
both registers undecided in run 008. The edit therefore reuses no inner net of the 1.0 trees,
and copies the patched trees down to their lowest XORs (the incrementer's sum bits, for
example), which both netlists share. That takes 220 more cells, and the edit has 4,852 cells
for 2,896 changed targets.

With repair and hold buffers for the new paths, about a quarter of the edit, we bound the ECO
at 7,000 added cells. Sign-off counts a net as rerouted when its wires differ from those of
1.0. These are the nets of the added cells, about one for each; the 1.0 nets that gain or
lose a pin, about 5,100 for this edit (a load moved to a new driver, or a new cell's input);
and 1.0 nets that the detailed router moves aside to reach the new cells' pins. Our first
bound of 12,000 left the last group out. Run 008 counted it at 1,800 nets for 5,882 added
cells, or 0.31 for each, and neither routing the untouched nets first nor stopping the global
router's passes around congestion took it below 1,700. At the cell bound that gives
7,000 + 5,100 + 2,200, so we bound the rerouted nets at 14,500. These are the goals of the ECO's
sign-off configuration.

Release 1.2: the 1 GHz grade
----------------------------

Release 1.2 is release 1.1 at 1.0 GHz. Function, cycle counts and the core's slot are those of
1.1: one operation per cycle, eight cycles from issue to result, at most 24 from error to replay,
and the same outline, pins, pin order and corners. It is a new layout from synthesis of the
patched sources, not an ECO, kept in the die of release 1.0. The table sets the grade's limits
beside those of 1.0 and 1.1.

================================================  ====================  =====================
Limit                                             Releases 1.0 and 1.1  Release 1.2
================================================  ====================  =====================
Functional period                                 1176 ps               1,000 ps
Setup and hold uncertainty, scan shift period     35 ps, 8 ps, 10 ns    The same
Port budgets                                      530, 470 and 590 ps   The same shares
Timing of the checkpoint macros                   Typical view, +10%    Scaled to each corner
Power of each checkpoint macro, for power and IR  1.2 mW                1.42 mW
Static IR drop, SLVT share                        3%, 32% of cells      The same
Top signal and supply layers, die area            M7, M9, 14,800 um2    The same
================================================  ====================  =====================

The macro figure is the 1.2 mW of 850 MHz scaled by 1176 / 1000 (1.41 mW) and rounded up. The
SLVT share is measured by the own check on the final DEF, over every placed logic cell.

The cycle counts are those of the patched RTL, to which sign-off's equivalence check holds the
grade's netlist register by register, so the faster clock changes none of them. The bound of 24
cycles from error to replay is counted in cycles, and the write-back check of release 1.1 meets it
exactly (E+17 minus ``t+1``). The grade therefore has no cycle to spare in the recovery. The
error-to-hold path, the restore reads and their correction (E to E+17) must each stay within one
cycle at 1,000 ps, and no register may be added to them to meet timing.

Stage budget
~~~~~~~~~~~~

We derive the logic that fits in a stage as in the Budgets section, from the scan flop's
clock-to-QN and setup at SS (0.63 V, 100 C) in each threshold flavour. The figures are read from
the kit's SS Liberty at a clock transition of 10 ps, a QN load of 5.76 fF and a data transition
of 40 ps, taking the larger of rise and fall and the setup arc that carries no state condition.
The logic left is the period less clock-to-QN, setup and 35 ps of uncertainty, divided by 1.05
for the 5% late derate.

=======  ===========  =======  ==========================================  =================
Flavour  Clock to QN  Setup    Logic at 1176 ps                            Logic at 1,000 ps
=======  ===========  =======  ==========================================  =================
RVT      114.2 ps     44.3 ps  (1176 - 114.2 - 44.3 - 35) / 1.05 = 936 ps  768 ps
LVT      86.9 ps      32.9 ps  973 ps                                      805 ps
SLVT     71.1 ps      24.8 ps  995 ps                                      828 ps
=======  ===========  =======  ==========================================  =================

A stage between RVT flops thus holds 168 ps less logic than at 850 MHz, 18% of the 936 ps that
the Budgets section counts on. SLVT flops give back 60 ps of it and the gates make up the rest.
At SS, with a 20 ps input transition and 2.88 fF of load, a ``NAND2x1`` takes 34.5 ps in RVT,
27.9 ps in LVT and 23.7 ps in SLVT, 0.81 and 0.69 of the RVT delay (``INVx1`` 29.3, 23.7 and
20.0 ps). RVT logic that filled the 850 MHz stage therefore fits again in LVT (0.81 x 936 =
758 ps, against 768 ps). Logic that was LVT already gains 0.69 / 0.81 = 0.85 from SLVT gates, and
0.85 x 936 = 796 ps fits the 805 ps between LVT flops as well as the 828 ps between SLVT flops.

The table leaves out the clock. The late derate applies to clock-to-QN too (about 6 ps for RVT),
and after the pessimism is removed the launch leaf can still be later than the capture leaf, by
up to the tree's bound of 30 ps. With 15 ps for the leaves and the derated clock-to-QN, a stage
between RVT flops holds 748 ps at 1,000 ps and 916 ps at 1176 ps. The same reserve comes off
both, so RVT logic moved to LVT still fits (0.81 x 916 = 742 ps against 748 ps), with about 6 ps
in hand.

Checkpoint macros
~~~~~~~~~~~~~~~~~

The macros have a typical view only, and at 850 MHz their arcs took a 10% derate. The kit's gates
are about 1.40 times slower at SS than at TT and 0.76 times as fast at FF (``NAND2x1``,
``INVx1`` and ``BUFx2`` at 20 ps and 2.88 fF give 34.5, 29.3 and 37.6 ps at SS, 24.6, 21.2 and
26.8 ps at TT, and 18.8, 16.1 and 20.4 ps at FF). A macro that slowed like them would give its
read data 218 x 1.40 = 305 ps after the clock at SS. The paths from the macro outputs belong to
the restore, which may not take another cycle, so we do not leave them to a margin held by hand.
The grade's constraints scale the view as the gates scale, in both modes and at every corner.
Late delays take 1.40 x 1.05, setup checks 1.40 and early delays 0.76 x 0.95, and the hold checks
keep the view's 50 ps.

==================================  ============  ============================
Macro arc                           Typical view  Timed in the grade
==================================  ============  ============================
Clock to read data, late            218 ps        218 x 1.40 x 1.05 = 320.5 ps
Clock to read data, early           218 ps        218 x 0.76 x 0.95 = 157.4 ps
Setup of address, data and enables  50 ps         50 x 1.40 = 70 ps
Hold of address, data and enables   50 ps         50 ps
==================================  ============  ============================

The ECC decode from a macro output to an RVT register then has (1000 - 320.5 - 44 - 35) /
1.05 = 572 ps, and a path from an RVT register into a macro (1000 - 114 - 70 - 35) / 1.05 =
744 ps.
For the grade these replace the 240 ps and 55 ps of the Budgets section. The scaled view is
still an estimate, and it stands until the core's memory has a view at each corner. The
hand-off SDC carries the same scaling.

Port budgets
~~~~~~~~~~~~

Each external delay is the same share of the period as at 850 MHz. The table counts the logic
left inside after it as in the Budgets section, from the RVT flop figures above, before OCV.

===================================  =====  ======  ================================================
Ports                                Share  Delay   Left inside
===================================  =====  ======  ================================================
``issue_*``, ``compl_*`` inputs      45%    450 ps  1000 - 450 - 44 - 35 = 471 ps to the register
``load_*`` inputs                    40%    400 ps  521 ps
``vec_*`` inputs                     50%    500 ps  421 ps
``result_*``, ``status_*``, readies  45%    450 ps  1000 - 450 - 114 - 35 = 401 ps from the register
``checkstop``                        40%    400 ps  451 ps
===================================  =====  ======  ================================================

Reset and the scan ports take 45% like the issue port. Every input is still registered at the
edge and every output comes from a register, so these budgets hold only wiring and a few gates.

Failing path classes
~~~~~~~~~~~~~~~~~~~~

Run 010 timed the routed layouts of releases 1.0 and 1.1 at 1,000 ps with the grade's
constraints and no repair, and classed the failing endpoints. The table gives its counts and
worst slack, and what the new synthesis at 1,000 ps, with SLVT cells beside the RVT and LVT
ones, is expected to do for each class.

========================  ==========================  ==============================================
Class                     Run 010, ps (1.0; 1.1)      Expected of the new synthesis
========================  ==========================  ==============================================
Multiplier tree           285, -105.9; 294, -108.4    Copies of the format select ``u_ctl.m1_fmt``,
                                                      whose fan-out takes 271 ps, and LVT gates
Aligner and addend        178, -107.3; 178, -106.7    SLVT and a shallower window logic, since 15 of
                                                      the worst path's 25 gates are LVT already
Normalize and round       124, -101.3; 158, -165.7    Parity trees grouped afresh, with SLVT gates
                                                      and flops. Likely to stay among the worst
Checkers, ``error_hold``  5, -102.4; 84, -125.0       One-cycle paths seen at the period, and the
                                                      tree built again from the flag fence
Ports                     none, +118.3; none, +112.1  Nothing. The scaled budgets hold
Macros                    5, -95.4; 5, -100.9         The ECC decode in the 572 ps left after the
                                                      scaled read (Checkpoint macros)
Other                     53, -91.7; 322, -131.8      ECO logic of 1.1, which a new placement sets
                                                      where its connections are
========================  ==========================  ==============================================

Every class also lost 22 to 49 ps between the launch and capture leaves of the old clock tree.
The grade's tree is built for its own placement with the skew bound of 30 ps.

Threshold-voltage plan
~~~~~~~~~~~~~~~~~~~~~~

Synthesis is given the SLVT libraries beside the RVT and LVT ones and picks each cell's flavour
by timing, and layout repair may size into any flavour. No cell is bound to a flavour by hand,
so SLVT cells go only where a path needs them. Run 010 found 6.3% of the timed endpoints failing
at 1,000 ps (1,041 of 16,460 in 1.1), so we expect an SLVT share of a few percent, far below the
32% bar. The cost of SLVT is leakage. The table gives the leakage of a few cells in nW from the
kit's Liberty (the value without a state condition) at TT (0.7 V, 25 C) and SS (0.63 V, 100 C).

===========  ======  ======  =======  ======  ======  =======
Cell         TT RVT  TT LVT  TT SLVT  SS RVT  SS LVT  SS SLVT
===========  ======  ======  =======  ======  ======  =======
``INVx1``    0.05    0.50    5.10     0.71    4.83    30.7
``NAND2x1``  0.09    0.85    8.54     1.02    7.24    46.3
``BUFx2``    0.14    1.34    13.6     1.89    12.9    82.1
``SDFHx1``   0.27    2.61    26.4     3.71    25.3    161.6
===========  ======  ======  =======  ======  ======  =======

An SLVT cell leaks about 100 times its RVT form at TT and about 44 times at SS. One point of
SLVT share is about 590 cells. Taking ``NAND2x1`` as the typical gate, moving them from RVT to
SLVT costs 590 x (8.54 - 0.09) nW = 5.0 uW at TT and 590 x (46.3 - 1.02) nW = 26.7 uW at SS, or
160 uW and 854 uW at the 32% bar. ``NAND2x1`` is a low estimate, since most SLVT cells are
larger buffers and inverters. Summed over the 2,715 SLVT cells of the first layout (run 011) with
the same Liberty values, the leakage is 44.9 uW at TT and 272.9 uW at SS, about twice the
estimate. The logic cells of release 1.1 leak 15.7 uW at TT (run 009), beside the macros'
1.03 mW, so SLVT at a few percent more than doubles the logic's leakage and stays below 0.1% of
the block's power.

Error to hold at 1,000 ps
~~~~~~~~~~~~~~~~~~~~~~~~~

The path is that of 1.0: a flag register's clock-to-QN, the OR of the flags that makes
``error_hold``, and the buffered hold to the FPR clock gates, the macro enables, the valid bits
and the readies. It must reach every endpoint within one cycle of 1,000 ps at SS, TT and FF, for
setup and hold, with no multicycle or false path. The grade's constraints hold no exception.

The flag registers sit in the fence north of the keep-out (``flag_fence_gap`` of 0.54 um above
its north edge), centred at about (60.2, 55.6) um as in 1.0, and ``flow/hold_tree.tcl`` builds
the tree with the settings of 1.0. Synthesis merges ``error_hold`` into the gates that read it,
so the script follows the hold through ``hold_cone_depth`` (3) levels of gates and removes the
buffers that placement put there. Each net of that cone with more than ``hold_leaf_fanout``
(12) loads gets a tree, with its loads split into the three ``hold_branches`` (macros and UB,
FPR copy and ports, pipeline), a ``BUFx4`` leaf over each cluster of at most 12 loads and a
``BUFx8`` for each branch. Later repair may size and buffer these nets again.

In the first layout (run 011) the worst setup path at SS ran from ``u_flags.flags[5]`` to
``ce_in`` of ``u_ckpt.u_ram_t1_s2``. It took 111.1 ps from clock to QN, 177.7 ps through the four
gates of the OR and 466.6 ps along the buffered hold, 755.4 ps from the flag's clock pin, and had
145.0 ps to spare against the view's 50 ps of setup. With the macro setup timed at 70 ps such a
path keeps about 125 ps.

The own check (Own checks, Error to hold) sorts the endpoints into 30 groups. Besides the valid
bits, readies and macro enables, they name the enables of the 64 FPR clock gates and of the 12
UB entry clock gates, the UB age flops, the result clock gate and the configuration writes. The
check fails when a pin of a group lies outside the fan-out of the flags, so a gate that lost the
hold is named even when every endpoint that the hold reaches is met. Its selftest plants an FPR
gate and an entry gate outside that fan-out, and the check must name both.

Hold at FF
~~~~~~~~~~

LVT and SLVT cells are faster at FF too, so a path that synthesis made fast for setup arrives
earlier at the fast corner. From the kit's FF Liberty (0.77 V, 0 C), at the table point of the
stage budget, an ``SDFHx1`` takes 54.1 ps from clock to QN in RVT, 45.0 ps in LVT and 39.2 ps in
SLVT, and its scan input needs 1.1, 4.4 and 6.5 ps of hold. A scan link between two flops of one
flavour has 53.0, 40.6 or 32.7 ps before the 8 ps of hold uncertainty and the skew between the
two leaves, so a link between SLVT flops on different clock gates can need a hold buffer where an
RVT link did not. The macros' read data can arrive 157.4 ps after their clock, and their inputs
keep the view's 50 ps of hold while the cells ahead of them are timed at FF, so paths out of and
into the macros take more hold buffers than at 850 MHz.

Hold is timed at SS and FF in both modes, and the shift mode, which times the same scan links,
gives the same worst hold. Repair keeps its hold margin of 10 ps (``hold_margin``).

Clock and electrical limits
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The SDC holds data pins to 120 ps and clock pins to 70 ps (Budgets). Sign-off's electrical check
holds every pin to 120 ps, so the clock limit is read by the hand-off read-back, which times the
hand-off netlist, SPEF and SDC at SS and counts the pins over any limit of the SDC. The
read-back prints that count without failing on it, so the count is read before release and must
be 0.

Each macro's clock pin is the largest load of the tree and gets a ``BUFx12f`` of its own from
the nearest free leaf. Where that leaf lies far from the macro, the whole wire hangs on the
buffer's output. In run 012 the farthest, 64 um away, gave the clock pin of
``u_ckpt.u_ram_t1_s3`` 75.8 ps at SS. The read-back found it, while sign-off's electrical check
passed the pin, which was within its 120 ps. A macro clock buffer whose leaf is farther than
``macro_clock_reach`` (30 um) is therefore placed halfway between the leaf and the macro.

Layout repair works on estimated wires. After that change the read-back found four full-adder
outputs at 125 to 127 ps on the extracted wires, against 120 ps. The grade's ECO stage
(``eco_electrical``) therefore extracts the routed wires and repairs every pin over a transition,
capacitance or fanout limit. It then repairs hold to its margin and routes the changed nets
again, as it does after a timing failure.

Floorplan
~~~~~~~~~

The grade keeps the outline, pins, macros, keep-out, pin plan and scan chains of release 1.0.
The floorplan step takes release 1.0's die of 148.284 x 98.82 um with its ``--die`` option in
place of sizing it, so the core is 145.044 x 96.66 um and the die 14,653 um2, against the goal of
14,800 um2. The grade's netlist fills that core to 55.1% with taps, against the 54% at which 1.0
was sized. The regions are those of the Floorplan section, with the FPR copy in the middle
column as given there. The macro straps of the power grid were sized for 1.2 mW a macro and are
kept. At 1 GHz a macro draws 4.25 mW with its Liberty power, 1.17 times as much as at 850 MHz,
which the drop estimate below includes.

Power and IR drop
~~~~~~~~~~~~~~~~~

Sign-off's power figure is the power analysis of the bench's workload at TT plus the stated power
of each macro, and sign-off requires the workload to run at the period of the mode that it signs
off. The workload of run 011 still ran at 850 MHz and failed that check. The grade's design.json
now states the 1.0 ns clock, and every run of the bench and of the upset bench takes
``+period_ns=1``. The same cycles then take less time, so the internal and switching power scale by
1176 / 1000 and the leakage stays. Release 1.1 (run 009) has 47.70 mW, with internal 28.64 mW,
switching 8.42 mW, leakage 1.05 mW and 8 x 1.2 = 9.6 mW stated. At 1 GHz, with the macros at
1.42 mW, that gives (28.64 + 8.42) x 1.176 + 1.05 + 8 x 1.42 = 56.0 mW. The SLVT cells add about
0.05 mW at TT. We therefore expect about 56 mW for the grade, less to the extent that its layout
has fewer cells and shorter wires than the ECO.

The static drop was 1.39% (9.72 mV) at 47.7 mW in run 009, worst at the macro
``u_ckpt.u_ram_t0_s1``. The drop scales with the current at a fixed supply, so 56.0 mW gives
1.39% x 56.0 / 47.7 = 1.63%, about 11.4 mV, against the limit of 3%. The worst point stays at a
macro. Each macro draws 1.2 mW stated and 2.43 mW from its Liberty at 850 MHz, and 1.42 mW plus
(2.43 - 0.13) x 1.176 + 0.13 = 4.25 mW at 1 GHz, 1.17 times as much, about the block's own ratio.

Layout and results
~~~~~~~~~~~~~~~~~~

``make grade-final`` builds the grade. Its settings (``flow/settings_1ghz.tcl``) read those of
release 1.0 and add four things. The SLVT decap and filler cells join the fill, because the
placer keeps implant layers apart by flavour. Cells that drive nothing after repair are removed
at placement and at global routing, before legalization (``sweep_dead_cells``). The first layout
(run 011) kept one such repair buffer, and the dead-cell own check has counted none since. The
other two are the macro clock reach and the ECO's electrical repair.

The table sets the figures of the signed-off layouts against the plan. Run 012 has the scaled
macro view, the workload at 1 GHz and the sweep. Run 013 adds the macro clock reach and the
ECO's electrical repair, and is the layout of the hand-off views. Its error-to-hold figure is
from the hand-off reports, which the own check's script writes.

=============================  ====================  =====================  =====================
Figure                         Plan                  Run 012                Run 013
=============================  ====================  =====================  =====================
Sign-off                       SIGNOFF PASS          PASS, 30 checks        PASS, 30 checks
Setup at SS                    At least 0            +58.2 ps (macro read)  +61.8 ps (macro read)
Hold at SS and FF, both modes  At least 0            +16.7 ps, +8.8 ps      +25.9 ps, +10.1 ps
Error to replay                24 cycles             24                     24
Error to hold, worst at SS     One cycle, 30 groups  +114.5 ps              +135.8 ps
SLVT share (own check)         A few percent         4.6% of 58,753         6.1% of 58,924
Power at TT                    About 56 mW           54.84 mW               54.81 mW
Static IR drop                 About 1.63%           1.63% (11.4 mV)        1.63% (11.4 mV)
Worst clock pin at SS          At most 70 ps         75.8 ps (macro)        51.7 ps (flop)
Dead cells (own check)         None                  0                      0
=============================  ====================  =====================  =====================

Release 1.3: the low-power build
--------------------------------

Release 1.3 is the 1 GHz grade built for the power of the 850 MHz part. It keeps release 1.2's
function, cycle counts, outline, pins, pin order, corners, constraints and limits, and adds one
goal: at most 47.7 mW on the bench's workload, release 1.1's figure. Eight units sit on the
processor chip, so the 7.1 mW between 1.2 (54.81 mW) and that goal is 57 mW for the chip. It is a
new layout from synthesis of release 1.1's sources with a patch of its own (``lp/``), in its own
build folder (``make lp-final``).

Power of release 1.2 by class
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Run 014 rebuilt release 1.2 from synthesis, and its final DEF and power equal those of run 013.
The table sorts sign-off's power report of each instance on the workload (3,400 cycles at TT)
into classes. ``flow/power_classes.py`` makes it from ``power/instances.tsv`` of a sign-off run.

=========================  =======  ========  =========  =======  =====
Class                      Cells    Internal  Switching  Leakage  Total
=========================  =======  ========  =========  =======  =====
Macros, Liberty            8        21.56     0.05       1.03     22.64
Macros, stated             8        11.36     0          0        11.36
Clock gates                93       0.07      0.04       0.00     0.11
Clock tree buffers         484      0.78      1.66       0.00     2.45
Registers                  8,131    5.72      0.63       0.01     6.36
Hold buffers               2,883    0.25      0.13       0.00     0.38
Repair and port buffers    11,975   0.99      3.17       0.03     4.19
Logic                      35,358   3.63      3.67       0.03     7.33
Total                               44.37     9.34       1.09     54.81
=========================  =======  ========  =========  =======  =====

Figures are in mW. Leakage splits into 1.031 mW in the macros and 0.046, 0.010 and 0.006 mW in
the SLVT, LVT and RVT cells.

Sign-off's power check takes the activity of every pin from the workload run on the final netlist,
clock pins included, so a clock that a gate stops costs nothing in the cycles in which it is
stopped ('signoff help layout', power). Release 1.2 shows it. 7,709 of its 8,131 registers sit
behind the FPR, update-buffer and pipeline clock gates, and their clock pins toggle at the gates'
enable rates, not at 2 GHz.

Causes and what can recover them
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

**Macro clocks.** The kit's view of ``fakeram_32x46`` charges 1.345 pJ on each rise and each
fall of the clock pin, whatever ``ce_in`` is, so each macro draws 2.69 mW from its clock at
1 GHz, 21.52 mW for the eight. That is 99.8% of the macros' internal power. On the workload,
``ce_in`` is high in 40.4% and 41.6% of the cycles for slice 0 of threads 0 and 1, 25.2% and
26.7% for slice 1 and 1.9% for slices 2 and 3 (the activity of run 014). Commits of a binary64
result write two slices and vector results four, and restores read slices 0 and 1. A clock gate
in front of each macro, enabled by its chip enable, leaves 17.7% of the edges, 3.81 mW, and
recovers about 17.7 mW. The macros' 11.36 mW of stated power and 1.03 mW of leakage are fixed by
the limits and the view.

**Registers.** Their internal power is mostly their clock pins. 95% of them are gated already;
the 422 on the free clock draw 0.54 mW, and 183 of those, whose outputs change in fewer than 1%
of the cycles (configuration, recovery, flags and port records), draw 0.23 mW. Gating them would
recover at most 0.2 mW and add gate enables to the error-to-hold path, so it is not done.

**Clock tree.** 484 buffers draw 2.45 mW, two thirds of it in their wires. The gates sit at the
leaves, so the trunk runs every cycle. Gating nearer the root would need a common enable for
whole units, which the pipeline does not have. Not done.

**Hold buffers.** 2,878 hold buffers draw 0.38 mW: scan links 1,508, functional paths 960,
macro inputs 402, ports 8 (run 013). 558 of them came from the ECO stage's hold round, which
padded every endpoint to the margin after repairing four pins over the transition limit (review
finding 54). The ECO stage of this build repairs hold only where it fails after its own repair,
and then only at the ends that miss (``eco_hold_failing_only``), about 0.07 mW. A scan hold
buffer switches with its flop in the functional mode too. The chains are stitched by location
from this build's own placement, as in every release, and shorter links need more hold padding,
not less.

**Repair buffers, logic and leakage.** Repair and port buffers and logic draw 11.5 mW, mostly
in switching. Repair sizes every cell for a setup margin of 40 ps at global routing, with LVT and
SLVT cells where the margin asks, and the routed layout kept 55 to 65 ps at SS. This build gives
the slack above 10 ps back at global routing (``repair_timing -recover_power``), in smaller cells
and higher thresholds, which holds leakage and trims switching by a few percent.

The estimate for the build is 54.81 - 17.7 = 37.1 mW, with leakage at most release 1.2's
1.094 mW. It leaves out the eight gates and any change in the tree that they bring.

Macro clock gates
~~~~~~~~~~~~~~~~~

``sram_32x46`` gets a ``clk_gate`` in front of its macro, enabled by the macro's chip enable and
with ``scan_en`` as its test enable. ``ce_in`` stays connected, so a macro sees the same enable
at each edge that reaches it, and the function and cycle counts do not change. The layout sizes
each gate to an RVT ``ICGx4`` (``macro_clock_gate``) and fixes it, before global placement, on
the first free sites of the row at the macro's clock pin, past the halo, the row-end caps and the
pin strip, about 4 um from the pin. The gate is kept from repair, which in a first layout made
all eight SLVT and two of them ``ICGx2``. Its clock pin is an ordinary sink of the register
tree, balanced with the registers, and the tree builder drives the macro's 25 fF clock pin from
the gate through a clock buffer of its own, since an ``ICGx4`` alone would give the pin about
100 ps at SS (review finding 55). The macro clock buffers and ``macro_clock_reach`` of release
1.2 are not used. The floorplan check of CI holds each gate, fixed and of the named cell, within
4 um of its macro's pin edge.

The hazards and how each is met:

- **Enable timing.** The gate samples its enable at the rising edge of its own clock pin, which
  is at register latency, earlier than the macro pin by the gate's and the buffer's delay.
  ``chip_enable`` is the cone that already reaches ``ce_in``, so it now has to arrive by the
  gate's setup (about 71 ps for an RVT ``ICGx4`` at SS, 40 ps of data and 30 ps of clock
  transition) before the register edge, instead of the macro's scaled 70 ps before a later
  edge. The gate stands at the macro, at the end of the same wire.
- **Error to hold.** ``c2_write`` carries the hold into every chip enable, so the gate enables are
  new endpoints of the error-to-hold path. The own check names them as eight groups
  (``ERROR_HOLD_MACRO_GATES``), one cycle and no exception. A gate enable outside the flags'
  fan-out fails the check.
- **Restore and check reads.** Their enables (``rs_read`` on slices 0 and 1, ``ck_read`` on one
  slice) are terms of the chip enable, so the gate opens for them in the same cycle as before.
  Initialization writes open all eight.
- **Scan.** The test enable opens every gate while ``scan_en`` is high, so in shift the macros
  are clocked every cycle as in 1.2 and are read and written at random from the shifting flops,
  which the reset sequence then overwrites. The functional mode holds ``scan_en`` low by case
  analysis. The shift mode leaves it free and times the test enable pins as data.
- **Hold into the macros.** The tree balances the gate's clock pin with the registers, so the
  macro pin is later than the registers that launch its inputs by the gate and its buffer, as it
  was by the ``BUFx12f`` of 1.2. Hold repair pads these inputs as before.
- **Transition and latency.** ``make macro-clock`` reports each macro's clock latency and
  transition at SS, the gate's latency and the pin's driver, against the registers that launch
  its inputs and take its read data. The own clock transition check holds every clock pin,
  macros included, to 70 ps at SS.
- **The worst path of run 013.** It ran from ``u_ckpt.u_ram_t0_s0`` to
  ``u_ckpt.corrected_q[0]``, the read data through the ECC decode, with 61.8 ps to spare. A later
  macro clock takes from it what it gives to the paths into the macro. The tree's balance puts the
  macro pin within a gate delay of its capture registers.
- **Simulation.** The behavioural model of the macro counts its clock edges to plant the upsets
  of the upset bench (``+fakeram_flip_cycle``), and a gated clock has fewer edges. The build's
  patch makes the model count the core's cycles on a copy of the benches' clock, from
  ``+period_ns``, and apply each flip an eighth of a period after its edge. The benches' clock
  starts low and toggles every half period, and the copy has to match it. A flip then lands after
  the macro's own edge only in runs without cell delays, as sign-off's and the project's runs are.
  The own check ``check-macro-model-lp`` runs the flips on the build's RTL, and its selftest shows
  release 1.1's model failing them on the gated clock. Before reset the gate's latch may hold X,
  and the four-state check covers the macros' outputs from reset on.

Register clock gating, threshold voltage and hold margin
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

No register gains or loses a gate apart from the macros, and the hold margin stays at 10 ps.
The scan chains are stitched by location from this build's placement. SLVT cells stay below 32%
(own check), and leakage must not rise above release 1.2's 1.094 mW at TT, read from sign-off's
power report (own check ``check-leakage-lp``). Repair after the tree aims at a setup margin of
25 ps instead of 40 ps, and the recovery after global routing swaps cells up in threshold where
paths keep more than 10 ps at the estimate. Both hold SLVT cells back where they come in.

Layout and results
~~~~~~~~~~~~~~~~~~

``make lp-final`` builds the layout with ``flow/settings_1ghz_lp.tcl``, which reads the grade's
settings and adds the macro clock gate, the read multiplexer padding, the 25 ps repair margin,
the power recovery and the narrowed ECO hold round. The first routes of the build overflowed most
in the ECC channel at the height of the gap between slices 1 and 2, where the check-read
multiplexer of ``u_ctl`` packed itself. Two free sites beside each gate that reads the macros'
read data (``read_mux_padding``) spread it along the channel (Design review, finding 71).

The table sets the plan against run 017, the layout of the hand-off views. Runs 014 to 016 are the
layouts before it.

================================  ====================  ==========================================
Figure                            Plan                  Run 017
================================  ====================  ==========================================
Sign-off                          SIGNOFF PASS          PASS, 30 checks
Power on the workload             At most 47.7 mW,      36.86 mW
                                  about 37.1 mW
Macros' Liberty power             3.81 mW clock         4.93 mW (3.85 internal, 1.03 leakage)
Leakage at TT                     At most 1.094 mW      1.080 mW (SLVT 31.9 uW)
Setup at SS                       At least 0            +36.2 ps (normalize to CK result)
Hold at SS and FF, both modes     At least 0            +24.0 ps, +8.7 ps
Error to hold, worst at SS        One cycle, 38 groups  +134.6 ps; gate enables +164.2 ps or more
Macro clock pins at SS            At most 70 ps         31.2 to 32.7 ps, within 12.1 ps of the
                                                        registers that they exchange data with
Clock tree buffers                About 480             520
Hold buffers                      Fewer than 2,878      1,780 (none from the ECO)
SLVT share                        Below 6.1%            4.2% of 57,434
Static IR drop                    At most 3%            0.86% (6.0 mV)
First routes, tightest area       Below 96%             4,701 tracks, 92%
================================  ====================  ==========================================

Of the 17.95 mW saved against release 1.2, 17.71 mW is the macros' clocks, as the plan estimated
from the enable rates. The rest comes from fewer hold buffers, the smaller tree and the
recovery. The build is 10.8 mW below the goal, so no other class was taken on. The macro figures
are estimates, since the macros have a typical-only view and a stated power.

Release 1.4: spare cells and a metal-only ECO
---------------------------------------------

A block that has taped out is changed in metal and vias only, on cells that already stand in
its layout. Release 1.3 has no spare cells, so no gate can be added without moving cells.
Release 1.4 gives the low-power build a spare-cell base, and makes its first metal-only change
on it. The base keeps release 1.3's function and, within a few ps, its timing. The change frees
the update-buffer entry of a transfer that failed its write-stage check while checker 10 is
masked, a weakness listed under Release 1.1, What stays open. Cycle counts, outline, pins, pin
order, corners, constraints and limits are release 1.3's, and the function differs only while
checker 10 is masked. Two configurations sign it off: the base (``floralarch_fpu_1ghz_lp_spares``,
``make spares-final``) and the ECO (``floralarch_fpu_1ghz_lp_metal_eco``, ``make
metal-eco-final``).

The entry that leaks
~~~~~~~~~~~~~~~~~~~~

This is the failing case of releases 1.1 to 1.3, as the core sees it, with checker 10 masked
by a CFGW to CHECK_MASK. Cycle ``a`` is the handshake of a load to FPR n of thread h.

1. In ``a+2`` the write stage finds a bad data byte. The load still writes its FPR copy and an
   update-buffer entry, the entry with inverted control parity so that it is never committed.
   Its flag is masked, so no recovery follows. MASKED counts it.
2. The core sees nothing wrong. It retires the load later, by thread and tag, and counts its
   entry free from the end of the retire's C2.
3. In C1 the retire matches no entry, because matching skips entries with bad control parity.
   Thread h holds an entry with bad control parity, so the retire is not an unknown retire.
   It would be an update-buffer parity error, but checker 10 is masked, so it is dropped.
4. The entry stays valid. The unit now holds one entry more than the core counts.
5. When the core next fills the buffer to its depth, as its count allows, the write finds no
   free entry and the unit stops with FIR bit 12 (overflow).
6. Before that, any recovery by another checker restores the FPRs from the checkpoint and the
   valid entries. For a load, or a vector result to VR0 to VR15, the overlay meets the entry with
   bad control parity and the unit stops with FIR bit 11, since a restore cannot tell which of
   the entry's fields to trust. A vector result to VR16 to VR31 has no FPR, so the restore does
   not meet it.

Checker masks are a normal configuration, so a unit running with checker 10 masked can stop on
traffic with no second fault. A control upset of an entry under a masked checker 10 leaks the
same way, since its retire is dropped too.

The change
~~~~~~~~~~

A retire that C1 drops for this reason now frees the entry at the end of its C2, at the edge
where a matched retire frees its own, and commits nothing.

* In C1, ``retire_drop`` is the condition under which the retire is dropped: a valid retire
  with good port parity that matches no entry while an entry of its thread has bad control
  parity, checker 10 masked, and no hold or checkstop.
* The commit select register ``c2_entry_q``, which holds the matched entry, also takes every
  entry that is valid, not in commit and has bad control parity, when ``retire_drop`` is high.
* The commit valid ``c2_valid_q`` is set by a matched retire or a dropped one, and the entries
  in commit (``in_commit``) are the commit select AND this register, as before. A new register
  ``c2_commit_q`` is set by a matched retire alone. It writes the macros (``c2_write``) and
  counts as a commit for the recovery's arming, which the commit valid did in release 1.3.

Everything else follows from ``in_commit`` as it stands. The entry is free to the allocation
in C2, so the core can write it again at that edge. It is cleared at the end of C2 unless the
hold is up, and the C1 match of the next retire skips it. Nothing is written to the checkpoint
and no flag is raised. MASKED counts the dropped retire, as it did in release 1.3. The change
adds one register to the 8,131 of release 1.3 and no cycle to any path. The discard (hold or
checkstop) now also reaches the commit selects and the commit valid through ``retire_drop``,
so the error-to-hold report names those 13 endpoints too. The path stays one cycle from a flag
register, with no exception.

If the hold is up in C2, that cycle is E of a recovery started by another error, which
discards the retire. Nothing is freed, and the recovery's restore meets the entry and stops the
unit with bit 11, as in release 1.3. This needs a second fault (the error that starts the
recovery).

The transfer's value then lives only in its FPR copy, which it wrote in ``a+2``. A later
recovery restores that FPR from the checkpoint, which still holds the value before the
transfer, and the unit runs on with it. Releases 1.1 to 1.3 stopped with bit 11 there instead.
Both outcomes follow from the masked checker: the transfer failed its check, so its data is
not trusted, and masking checker 10 asks the unit to run on. A sticky flag, set by a dropped
retire and OR-ed into the restore's bit-11 cause, would keep release 1.3's stop at one flop
and one gate. It was not taken, because it would make every later restore stop until the next
reset, long after the core has rewritten the FPR.

The entry is only ever a transfer that failed its write stage or an upset entry, and only
while checker 10 is masked. All entries with bad control parity are freed, of both threads,
because under a single fault there is exactly one. With two, the first dropped retire frees
both, and a retire of the second entry after that drop's C2 matches nothing while its thread has
no bad entry, so the unit stops with bit 12 (unknown retire). A restore between the failed
transfer and its retire still meets the entry and stops the unit with bit 11. Both need a second
fault (another failed transfer, or the error that starts the recovery) and stay listed.

The same leak follows a retire whose port parity is bad while checker 1 is masked. Such a
retire is used as received, and if an upset tag makes it match no entry it is dropped, so the
entry it was meant to free stays valid and the unit can later stop with bit 12. The change
does not cover it, because the drop needs good port parity to know that the retire's own thread
holds the bad entry, and it stays listed.

The reference model (``model/unit.py``) has the release, and the protocol models cover the
dropped retire (Protocol check, release 1.4).

Spare-cell plan
~~~~~~~~~~~~~~~

The fixes this design has needed sit in its control: the update buffer's allocation and commit,
the checkers and their flags, the recovery, the configuration registers and the checkpoint's
ECC and parity. Release 1.1's patch was made of AND-OR terms on existing enables and register
inputs, parity trees of XOR gates, inverters, buffers to drive a new enable to many entries, and
a few new flops. This release's change needs one AND-OR term for each of the 12 update-buffer
entries beside their commit select flops (The change in spares). The spare groups hold those
kinds, with two of each AND-OR cell.

=====================  =====  ==========================================================
Cell (LVT)             Count  Use
=====================  =====  ==========================================================
NAND2x1, NOR2x1        2, 2   Terms of a new condition, either polarity
AO21x1, AO31x2         2, 2   A condition OR-ed into an enable or a register's input
AOI21x1, OAI21x1       1, 1   An inverting term on an existing enable
AOI22x1                1      A two-way select
XOR2x1                 1      A parity bit
INVx2, BUFx4f          1, 1   Polarity, and a new signal to a dozen loads
TIELOx1 (RVT)          1      Ties every spare input of the group low
SDFHx1                 1      A new register, in every second control group
=====================  =====  ==========================================================

The cells are LVT, because a fix lands on paths that release 1.3 already timed closely, such as
the update buffer's match, and the spare must not be the slow gate. On run 018's RVT spares the
best edit of this release missed setup at SS by 17.5 ps, and on LVT spares it met with 19.8 ps
(run 020). A spare
that is never used costs little: the 1,068 spares add 1.47 uW of leakage at TT, by the mean of
each cell's leakage states in the TT Liberty, against release 1.3's 1.080 mW and its own bound
of 1.094 mW. Every spare input is tied low to the group's TIELO cell, so no input floats and each
output stands at a known level. The outputs are left open. Every spare instance name starts with
``spare_`` (``spare_g052_ao31_0``, for example), so that every cell count and the dead-cell
check list them apart. The other cells that the base adds start with ``base_``.

Groups are placed on a grid over the registers of the control units (``u_ub`` without its
data and parity fields, ``u_ports``, ``u_ctl``, ``u_recovery``, ``u_flags``, ``u_cfg`` and the
control registers of ``u_ckpt``) at a pitch of 12 um, and over the rest of the core at 24 um. The
boxes of ``u_ctl`` and ``u_ports`` span most of the core, so 65 of the 69 groups are control
groups. A group stands within 3 um of its grid point or is left out, and none stands in the
keep-out, on a macro or its halo, or in the pin strips beside the macro columns. Pitches of 10
and 20 um gave 1,415 cells (2.5% of the placed cells), so 12 and 24 um were taken. A group then
stands within 9.8 um of 95% of the 2,020 registers of the control units and within 18.7 um of
every one. The 153 registers beyond 8 um sit in and beside the ECC channel between the macro
columns, where three grid points found no room (The ECC channel, below). A finer grid does not
reach them either: at 10 um, 169 stay beyond 8 um.

The spare flops are on the clock and on the scan chains, with their data inputs tied low. A flop
that an ECO takes into use is then already on a chain and on the clock, and the ECO only moves
its data input. Off the chains they would be untested until used, and an ECO would have to reach
a clock leaf and splice a chain in metal, which risks hold in shift mode where no cell can be
added. The combinational spares stay untested until used. No leaf of release 1.3's tree may gain a
pin, since its sinks would move: each spare flop is clocked by a buffer of its own beside the
driver of a free-running branch net (one that drives leaf buffers only), and the buffers under
one net share one small tap on it. A spare flop thus passes as many buffers as its neighbours. It is
spliced ahead of the nearby chain flop whose clock best matches its own and its predecessor's at
FF, never ahead of a chain's first flop, and only where that flop's scan input net carries no
logic. The cost is 33 more flops to shift (four more in each chain), their clock power, 16 clock
buffers and 18 hold buffers on the new scan links.

The spares come to 1,068 cells in 69 groups, 1.86% of release 1.3's 57,434 placed cells: 138
each of NAND2, NOR2, AO21 and AO31, 69 each of the other gates and the tie cell, and 33 flops. That
is 10.4 spares per 100 um2 of the control regions (1,008 spares) and 1.4 elsewhere (60).
Utilization rises from 63.35% to 64.40%. ``make spares-report`` writes these figures from the
layout (``flow/spare_report.py``).

How the base is built
~~~~~~~~~~~~~~~~~~~~~

The base starts from release 1.3's routed database before fill (``5_3_eco.odb``). Every cell of
release 1.3 is locked where it stands. The spares, their tie cells, the spare flops' clock buffers
and the hold buffers of the new scan links are placed on free sites, and only their nets are
routed, incrementally. The block is then filled again (``make spares-final``). Sign-off holds the
base to release 1.3's routed DEF with ``[frozen] keep = placement``, so that no cell of release
1.3 may move. The stage fails if the clock arrival of any of release 1.3's clock pins moves by
more than 2 ps at SS, if its transition rises by more than 5 ps, or if any clock pin reaches
70 ps, and ``flow/spare_report.py`` fails if any cell of release 1.3 stands elsewhere. A new
layout from synthesis would have placed the spares more freely, but it would have changed every
path and the power of a signed-off build for cells that do nothing until they are used.

Against release 1.3, by the flow's extraction, the clock pins move by 1.68 ps at most (median 0.06
ps) and the worst transition of release 1.3's clock pins stays 54.5 ps. Setup is 24.5 ps at SS
(24.9 ps) and hold 23.2 ps at SS and 8.3 ps at FF (23.3 and 7.9 ps). The sign-off figures are in
run 019.

The change in spares
~~~~~~~~~~~~~~~~~~~~

``metal_eco/edit.py`` writes the change as an edit file of the base (connections only) and the
edited netlist. It finds each net that the change reads by its values: the base netlist is
simulated on random register and port values, with the flags idle and checker 10 masked in most
patterns so that dropped retires are common, and each net is compared with the function that the
RTL gives it. It takes only nets of the logic (no scan link, nothing behind a hold buffer) and
prefers a buffered net to a register's own output. It checks the edited netlist against the
patched synthesis on the same values, and the equivalence checker then proves it register by
register, before layout and again on the routed netlist (``make metal-eco-proof``,
``metal-eco-proof-layout``).

The dropped-retire condition needs the C1 match of every entry, so it arrives late, from a NAND2
that the base already has (``~compl_parity_bad & ~c1_hit & c1_thread_bad``, inverted). The early
terms (C1 valid, checker 10's mask, no discard) are joined first. The commit select flops stand
about 15 um apart, beyond what a NOR2 or an AND-OR cell drives within the 120 ps slew limit, so a
buffer takes the late term to a NOR2 and a buffer for each cluster of three entries.

====================================  =====  ===================================================
Function                              Cells  Spares
====================================  =====  ===================================================
Early terms of the drop               4      NOR2, NAND2, BUFx4f, and a BUFx4f on the late term
Drop for each cluster of 3 entries    8      NOR2 and BUFx4f, four times
Commit valid's input                  1      AO21 (the commit load OR the drop, out of reset)
Commit select of each entry           21     AO31 for 3 entries, NOR2 and AO21 for 9
New commit register ``c2_commit_q``   1      SDFHx1, already on the clock and a scan chain
====================================  =====  ===================================================

The 35 spares come from seven groups beside the update buffer's commit registers, at most 13.0 um
from the pins they connect. The commit valid keeps all its loads but three, the OR3 gates of the
macros' commit enables and the AO-OA gate of the recovery's arming, which move to the new
register. Nothing else of release 1.3 is cut: the edit moves 16 pins of existing cells (12 commit
select inputs, the commit valid's input and the three loads), connects 113 spare pins and makes 34
nets.

The stage reports the timing through the changed nets from its own extraction: setup +19.8 ps at
SS and hold +22.5 ps at FF. The worst of those paths is release 1.3's C1 data path to a check bit of
the commit register (``c2_check_q[17]``), which passes the entries' parity nets that the edit loads.
Sign-off gives +34.5 ps at SS for the whole block (run 020).

The metal-only stage
~~~~~~~~~~~~~~~~~~~~

``flow/metal_eco.tcl`` reads the base's filled database and the edit file, whose lines only create
a net or connect a pin to a net. It refuses an unknown instance, pin or net, an output of a cell
other than a spare onto a net with a driver, a net left with two drivers or none, and a supply
pin. The spares carry ``dont_touch``, which the stage lifts for each connection and sets again.
It routes the changed nets incrementally: it destroys their wires, lets the global router route
them alone, and runs the detailed router, whose antenna cure may bridge in metal but add no
cell. It then compares the master, place and orientation of every instance, fill included, with
the base and fails on any difference, and fails on a router violation, an antenna violation, a
path through the changed nets that misses setup at SS or hold at FF, or a pin over an electrical
limit.

The change alters the masks of M2 to M7 and V1 to V6 (``make metal-eco-masks``, which compares
the two GDS files layer by layer and every cell instance). M1, V0 and the base layers, which the
cell layouts carry, are unchanged, as are M8, M9 and V7 to V9. The router routes whole nets again:
85 nets, of which 34 are new, 8 are the spares' tie nets and the new register's scan link, and
43 are nets of the base that gained or lost a pin. This flow
places no metal density fill, so a change under such fill is not exercised. Fill here means the
filler and decap cells, which stay as they are.

The CK answer register
~~~~~~~~~~~~~~~~~~~~~~

The parity of the CK answer register (Release 1.1, What stays open) would be right if it were
made before the register from the answer's sources and registered beside it: eight parity flops,
about 56 XOR2 for the byte parity of the 64-bit answer, and eight selects for the checkpoint word.
Within 20 um of the register's 64 flops stand 17 spare XOR2 and 9 spare flops, so the fix is out of
reach of the spares and stays listed with that count.

The ECC channel
~~~~~~~~~~~~~~~

The channel between the two macro columns, whose cells sit in its middle 6 um (Design review,
finding 72), is the tightest area of every build (92% at the first routes of run 017). No group
stands in it or in the pin strips: three of the grid's points there found no room within 3 um,
and the 153 control registers beyond 8 um of a group are the channel's. The base's first routes
of its spare nets had no overflow, with the tightest area at 14%, and the ECO's first routes of its
85 nets none either, tightest at 30% beside the commit registers, away from the channel.

Release 1.5: the compact build
------------------------------

The next core gives the unit a slot about 10% smaller than release 1.0's 148.28 x 98.82 um.
Release 1.5 is release 1.4's function laid out anew in that slot at 1 GHz: release 1.3's sources
with the two patches of release 1.4, the update buffer at 12 entries and the grade's constraints
(``constraints/1ghz``). Its own patch of the RTL mends the reset in checkstop (Reset) and serves
checker 10's injection at the west write stage (Release 1.1, West write stage); its bench patches
mend the campaign (Campaign, Release 1.5) and test both mends.
It is a new configuration, ``floralarch_fpu_1ghz_compact`` (``make compact-final``), with the
grade's limits, at most 13,200 um2 of die and at most 37.0 mW on the workload. Its settings
(``flow/settings_1ghz_compact.tcl``) read the low-power build's and change what this section
derives.

Outline
~~~~~~~

The die keeps 3:2 with the long side east-west, and the core keeps release 1.0's margins of 1.62
and 1.08 um, so that it stands on the site grid (0.054 um) and the row grid (0.27 um). We take the
die nearest 3:2 under 13,200 um2, with 339 rows and 2,542 sites a row. A row of 2,549 sites would
give 13,199.6 um2 at 1.5037, also within 1% of 3:2, but no more room where it is short.

=========================  ======================  ======================
Figure                     Release 1.4             Release 1.5
=========================  ======================  ======================
Die                        148.284 x 98.82 um      140.508 x 93.69 um
Die area                   14,653 um2              13,164 um2 (-10.2%)
Width over height          1.5006                  1.4997
Core                       145.044 x 96.66 um      137.268 x 91.53 um
Core area                  14,020 um2              12,564 um2
Start, cells with taps     54.7% (release 1.3)     61.2%
=========================  ======================  ======================

The start is what ``flow/floorplan.py`` gives for the synthesized netlist with scan flops,
macros and taps over the core (7,097, 545 and 52 um2 for this build). Sign-off reports its own
figure over the cells' bounding box, which the results below give.

Pins
~~~~

Every port keeps release 1.0's edge and order, and each group is spread over the same share of
its edge (Floorplan, Pins), so each pin moves with its edge. The abstract's pin order is
release 1.0's. The pitches tighten by the edge's ratio, 0.948:

=====================  =====  ==================  ==============  ==============
Group                  Pins   Edge, share         Pitch in 1.4    Pitch in 1.5
=====================  =====  ==================  ==============  ==============
issue and completion   69     north, 3 to 45%     0.864 um        0.816 um
result and status      94     north, 55 to 97%    0.624 um        0.624 um
load data              89     west, 55 to 97%     0.432 um        0.432 um
vector results         162    west, 3 to 50%      0.240 um        0.240 um
scan                   17     south, by chain     0.960 um        0.960 um
=====================  =====  ==================  ==============  ==============

The pitches are the least between neighbours after each pin is put on its layer's track (M5
north and south, M4 west, both at 0.048 um), so the tightest group, the vector results, leaves
four free M4 tracks between pins.

Keep-out
~~~~~~~~

The keep-out is the same 10 x 10 um, centred 40% of the core width from its west edge and
halfway up: at (56.53, 46.85) um, from (51.53, 41.85) to (61.53, 51.85). It has no cells and
obstructions on M1 to M4, as in every release. Its edges are off the site and row grid, so the rows
stop at the sites and rows outside it, which leave 51.52 to 61.56 by 41.85 to 52.11 um free.

Macros and the ECC channel
~~~~~~~~~~~~~~~~~~~~~~~~~~

The eight macros keep their two facing columns in the south-west, thread 0 mirrored so that its
pins face east and thread 1 facing it, slice 0 at the top. Each slice's encoder feeds both
threads' macros of that slice, and each macro is read through the channel by the restore
decoders and the check-read multiplexer, so the columns face one channel, which holds the
encoders, decoders and multiplexer. The channel holds the same logic in any outline, while the
rest of the core becomes 11.6% denser.

The channel was the tightest area of every layout: 92% of capacity at the first routes of run
017, and 100% at the first routes of the first compact layout, which kept its 12.96 um (run 021).
Its cells stand in its middle 6 um, past the halos, the row-end caps and the 50% pin strips,
which hold no cells (Design review, finding 72), and its final congestion lay on that band.

Across any slice row, the horizontal tracks of M2, M4 and M6 (341, 256 and 192 over the 12.29 um of a
row) do not depend on the channel's width, and neither does the demand on them: the 39 write nets
of each slice's encoder, which reach both columns, the read nets from the far column, and the
vector results, which enter on the west edge behind thread 0's column and cross the rows on M6.
Widening the channel gives vertical tracks (M3, M5 and M7) and cell room. We widen it by 2.16 um,
one M5 strap pitch, to 15.12 um: the vertical tracks across it grow by 16.7%, and the middle band
grows from 6.05 to 8.21 um, by 36%, so that the cells of the channel, the spare groups that now
stand in it and the leaves of the scan enable spread over more rows, for 104 um2 of core (0.8%).
It cannot take the horizontal demand of a slice row under its supply, so we judged it by the
first routes, which fell from 7,209 to 6,229 overflowing tracks with the wider channel alone (run
021). The figures of the final layout against release 1.3 are in the results. Cutting the
crossing demand, with a decoder or encoder beside each column or the check-read multiplexer north
of the columns, changes the RTL's arrangement of the checkpoint array and is not part of this
release.

The macros of a column step by 12.288 um, 256 pitches of M4, so that every macro's pins lie on the
M4 tracks, as the lowest one's do: at release 1.0's step of 12.28 um the pins of the upper three
macros stood 0.024 to 0.040 um off the tracks, and at 39.00 um exactly between two. The columns
then stand at x = 9.72 to 15.80 and 30.92 to 37.00 um, from y = 2.16 to 50.22 um.

Power grid
~~~~~~~~~~

The grid keeps its layers, widths and pitches (Floorplan, Power grid). Run 020 dropped 0.86% with
the workload at 37.01 mW and each macro at 1.42 mW, the figure that the grade's limits state for a
macro at 1 GHz (1.2 mW at 850 MHz). The same power on a core 0.898 times as large, with straps
0.948 times as long at the same pitch, gives each strap 1/0.898 x 0.948 = 1.056 times the
current. Where the drop lies along the straps, fed from their ends, it scales with current times
length and stays at about 0.86%; where it lies in the local mesh it rises by 1.056, to about
0.91%. Either is far below the limit of 3%. Sign-off measures it.

Power must stay at or under 37.0 mW on the workload, where release 1.4 had 37.01 mW. The function
and the workload are the same; the layout has fewer repair buffers and shorter wires, and more
spare cells, which are tied and do not switch, and spare flops, which take the clock.

Clock tree and the hold net
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The tree is built as in release 1.3, with a skew limit of 30 ps, the macros' clock gates fixed
beside their pins and the spare flops as ordinary sinks (below). The flag registers and the OR
that makes ``error_hold`` stay in the fence north of the keep-out, so that the hold net starts
at (56.5, 52.4) um and its farthest register, at the south-east corner, lies 84 + 52 = 136 um
away in Manhattan distance, against 89 + 55 = 144 um in release 1.3. The trees of its cone
(hold tree) are built after the chains as before. The path from the flags to every register and
macro enable must still meet one cycle at SS, TT and FF with no exception. The macros have a
typical view only, scaled to each corner (Release 1.2), so the figures of the paths into the macro
enables are estimates.

Hold in shift
~~~~~~~~~~~~~

The chains are stitched by location after global placement, with the spare flops among the
rest, so the chains hold the 8,132 registers and the spare flops that the plan places, split
within one flop of each other. Each link is a QN to SI wire of a few microns between
neighbours, and the flow repairs hold with a 10 ps margin at FF in both modes, as before, since
scan enable stays free in layout.

Repair buffering
~~~~~~~~~~~~~~~~

Release 1.3 placed 12,450 repair cells (``rebuffer``) at global placement, 4,901 buffers and
7,549 inverters of 843 um2, against 43,179 synthesized cells, and 346 port buffers. We sorted them by the net that each
serves, tracing it back to the net's driver in the synthesized netlist, and by what was wrong
with that net in a placement without repair (``flow/repair_causes.tcl`` and
``flow/repair_causes.py``, run 022):

===================================  =====  =======  ==========  ==========
Cause of the net                     Nets   Buffers  Inverters   Area, um2
===================================  =====  =======  ==========  ==========
Fanout over 32                       381    2,625    899         328.1
Slew over 120 ps                     1,175  990      1,419       163.0
Capacitance over 60 fF               1      5        0           0.4
A tie cell of 416 loads              1      16       51          6.1
No limit broken (timing)             3,715  1,265    5,180       345.0
Port buffers                         346    346      0           26.0
===================================  =====  =======  ==========  ==========

The scan enable alone took 901 of them (87 um2), the one tie cell 67, one issue-register bit
that decodes the operation format (``u_ports.rf_data[40]``, 2,166 loads) 235, and some 25 entry
and register selects of the update buffer and the FPR copy, of 200 to 250 loads each, 20 to 35
each. Each class is taken at its cause where a cause can be changed:

- Scan enable: a planned tree, built over the first placement of the spare stage and kept from
  repair: leaves of 16 scan flops on ``BUFx8``, two levels of ``BUFx12f`` over 24 and 8 of them,
  and a ``BUFx16f`` at the port. Layout times scan enable in the functional mode from 450 ps into
  the cycle, and nothing repairs the tree, so its leaves keep their slew near 80 ps at the
  global-route estimate: leaves of 20 on ``BUFx6f`` reached 122 ps (run 021). The clock gates'
  test enables stay on the port's net, with the root, for repair to buffer, since their setup is
  taken at the gate's clock, 170 ps ahead of the registers', which the tree missed by 35 ps.
- Tie cells: split to one a load before placement, as repair split them after it.
- Timing: synthesis reads only ``/opt/signoff`` besides the constraints' own folder, so it never
  read ``constraints/electrical.sdc`` and synthesized without the 35 ps of uncertainty, the
  derates and the port drive and load. A build whose synthesis read them (run 022) placed 151
  more repair cells and placed with 15 ps less slack, so the synthesis of the released builds
  stays as it is, and this stays listed.
- Fanout of the selects and the format bit: synthesis limits of fanout, slew and capacitance
  halve the fanout class at placement but grow the timing class more, and cost 55 um2 more in
  all (run 022). These nets are on paths of the cycle, where a tree kept from repair would take
  their timing from the repair, so they stay with placement's repair.

The counts before and after are in the results.

Spares designed in
~~~~~~~~~~~~~~~~~~

The spare groups keep release 1.4's mix, prefix and tie rule (Release 1.4, The spare plan): in
each group two NAND2, two NOR2, two AO21, two AO31, an AOI21, an OAI21, an AOI22, an XOR2, an
INVx2 and a BUFx4f in LVT, a TIELO in RVT that holds all their inputs low, and an LVT SDFHx1 in
every second control group. They are placed and fixed before global placement, over the control
registers of a first, plain global placement in the same stage (``flow/spare_groups.py``):

- a group at the centre of each cell of a 12 um grid that holds a control register (the units
  ``u_ub``, ``u_ports``, ``u_ctl``, ``u_recovery``, ``u_flags``, ``u_cfg`` and ``u_ckpt``, without
  the wide data registers of release 1.4's rule), and one on a 24 um grid elsewhere;
- then, while a control register of the first placement lies more than 7 um from every group, a
  group at the free sites nearest the farthest such register, the ECC channel included. The 1 um
  below the aim of 8 um allows for the registers' moves from the first placement to the last,
  which left 8 registers up to 8.9 um from a group when the plan covered them to 8 um (run 021).

Macros, halos, the pin strips, the keep-out and the fence's band north of it hold no group, and
neither does the row of each macro's clock pin out to 7 um from the macro, where placement fixes
the macro's clock gate (Release 1.3): two gates of the first compact layout stood 4.35 and 4.68
um from their macros, against the floorplan check's 4 um, because spares had taken their sites.
Every cell of a group stands within 3 um of its point. The spare flops take the clock net and
scan enable like any register, so the tree builder balances them with the rest, and the chains
take them when they are stitched, so that no clock branch or chain of their own is added. The
gates, tie cells and tie nets are kept from repair and from the sweep of dead cells; the flops
need not be, since registers are never swept.

Targets
~~~~~~~

Release 1.5 is signed off with the grade's limits at 13,200 um2 and 37.0 mW, then with
``signoff run --release``. The own checks are release 1.4's on this layout: scan shift through
every chain, four-state reset, upsets, retire in rollback, SLVT share, error-to-hold at SS, TT
and FF, clock transition, dead cells with the spares apart, leakage, the gate-level injections
with the masked write-stage case, and the hand-off read back. The floorplan check holds the new
outline, keep-out, pins, macros, chains and layers.

Results
~~~~~~~

``make compact-final`` builds the layout (run 023). The table sets it against the plan; runs 021 and
022 hold the layouts and the study that led to it. Two routed layouts before it drew 37.04 and 37.12
mW, over the limit by less than the 29 ps of setup that they kept, the second for a clock tree 0.2 mW
above release 1.4's. The ECO stage therefore gives the slack beyond 10 ps on the extracted wires back
to power (``eco_recover_power``), which took 0.25 mW and left +18.3 ps.

================================  =======================  ============================================
Figure                            Plan                     Run 023
================================  =======================  ============================================
Die                               140.508 x 93.69 um       the same, 13,164 um2
First routes, tracks over         release 1.3's 4,701      5,217 on 3,057 gcell edges, tightest 95%
ECC channel                       under 100%               not the tightest area
Repair cells at placement         fewer than 12,450        11,366, and 537 planned scan-enable buffers
Spares                            every control register   1,438 in 93 groups; 4 of 2,021 registers
                                  within 8 um              at 8.0 to 8.3 um
Static IR drop                    about 0.86 to 0.91%      0.92% (VDD), 0.86% (VSS)
Error to hold, worst at SS        one cycle                +105.7 ps
Power on the workload             at most 37.0 mW          36.87 mW
Setup, hold at FF                 at least 0               +18.3 ps, +9.3 ps
================================  =======================  ============================================

The repaired sources were laid out anew with the same settings (run 026, commit d0f7fa7). The spare
plan, drawn on a trial placement of the new netlist, gave 87 groups (1,345 cells), and 23 of 2,021
control registers ended 8.0 to 10.8 um from a group. The first routes overflowed 8,048 tracks on
4,038 gcell edges, which the router's passes cleared. Setup +18.7 ps, hold +8.8 ps at FF, 36.78 mW,
IR drop 0.92%, error to hold +87.6 ps at SS.

The sources with the injection mend of checkers 4 to 8 were laid out anew again (run 027, commit
880beda), the layout that release 1.5 hands off. With the settings unchanged the clock tree took an
eighth level and larger buffers to balance the clock gates within the 30 ps skew limit, and the block
drew 37.08 mW. Release 1.5 therefore lets its tree skew by 45 ps (``clock_max_skew``): the tree has
six levels of 464 buffers, sign-off's skew is 19.6 ps, and the clock draws 0.38 mW less. Setup +19.1
ps, hold +9.2 ps at FF, 36.73 mW, IR drop 0.92%, error to hold +122.6 ps at SS, first routes 5,945
tracks over, and 10 of 2,021 control registers 8.0 to 9.8 um from a spare group.

Release 1.0.1: the reset and injection repairs
----------------------------------------------

Release 1.0.1 is release 1.0 with the reset mend (Reset) and the injection mend of checkers 4 to 8
for the core that takes the block at 850 MHz. It is an ECO on release 1.0's routed database by release 1.1's rules: the edit, found by
matching the routed netlist against the patched synthesis by value, is 5 cells on
``u_ports.issue_ready``. Every cell of release 1.0 keeps its place and size, and the block keeps its
outline, pins and pin order.

The 850 MHz releases take the checkpoint macros' typical view scaled to each corner as the grade
scales it (``constraints/scaled_macro``: read data 218 x 1.40 x 1.05 = 320.5 ps at SS), in place of
the 10% derate with which releases 1.0 and 1.1 were laid out. On release 1.0's layout the macro read
path into the restore's uncorrectable and corrected registers then has -0.2 ps on the router's
extraction. The ECO stage's repair, which may add buffers and size new cells only, unloads side
branches of that cone with 9 buffers and leaves +5.1 ps (+13.0 ps on sign-off's extraction).

The injection mend turns each of the CK compare's five XORs of check and injection into an OR, so that
an injection forces its checker (interface specification, Injection). It is a second ECO, on the
reset edit's routed database. Each injection register of checkers 4 to 8 feeds one gate of the routed
netlist that joins it to the check; that gate's output, or its complement, is ORed with the injection
by nine new cells (``flow/eco_force_checkers.py``), since an edit matched by value took nets that
agree with the patched logic only where a residue or parity check fails. Synthesis of the patched RTL
grouped the parity tree of ``u_fma.ck_norm_parity[0]`` otherwise than the layout, so the edit copies
that tree whole (140 cells), as release 1.1 did. The stage added 152 cells, rerouted 324 nets, and
moved or resized none of the reset edit's cells (run 027).
