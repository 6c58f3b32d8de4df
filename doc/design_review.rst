Design review
=============

The plan was reviewed before design work by reviewers who had no part in it and worked
concrete cases through it. Each finding below has its failing case, its severity, the fix
that went into the specification, and the testbench run or layout run that covers it. Runs
named ``+test=NAME`` are runs of the top-level testbench. Findings 15 and 16 were found while
the interface specification was written and are reviewed the same way. Findings 18 to 22
come from a second review of the plan against the requirements, and each was run on the
design as it stood before it was fixed.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - 1
     - An entry written at the end of WB, reported one cycle later and retired eight cycles
       after that is busy for 10 to 11 cycles, so 8 entries carry only 0.73 to 0.8
       operations per cycle at an eight-cycle trail, or overflow.
     - serious
     - The trail is counted from the result cycle to the retire handshake. ``UB_DEPTH`` is
       the trail plus three (finding 15), so at least 11. It is 12.
     - ``+test=workload`` prints ``ops_per_cycle`` at a trail of eight; ``+test=trail`` runs
       a longer trail with the core model throttling and no overflow.
   * - 2
     - A load to F3 accepted one cycle after an FMA to F3 is written first, and the FMA's WB
       then overwrites it. The FPR copy and the checkpoint disagree after both retire, and a
       restore overlays the wrong value.
     - serious
     - Write-order rule in the core's duties, a per-thread mask of targets in flight, and a
       violation is an interface protocol error.
     - ``+test=west`` runs both orders at their limits; ``+test=checkstop`` shows the
       violation as checkstop with FIR bit 12.
   * - 3
     - A checkpoint read in AD meets the C2 write of a retire in the same macro cycle.
     - moderate
     - The read is decoded in RF and holds ``compl_ready`` low in its M1 cycle, so the
       colliding retire is never accepted.
     - ``+test=config`` runs back-to-back retires with a checkpoint read of every slice.
   * - 4
     - F3 is corrupted and operations A and B read it. A's flag makes E, and B, still in
       CK during E, registers its flag at the end of E and sets a false checkstop.
     - serious
     - A flag registers only for valid work that is not being discarded in that cycle.
     - ``+test=inject`` injects operand parity with two back-to-back readers and expects a
       recovery without checkstop.
   * - 5
     - A stuck bit in an entry or port fails the retire again after every recovery, for
       ever.
     - serious
     - Recovery stays armed until the failed item has completed, and an error in that
       window checkstops.
     - ``+test=checkstop`` uses sticky injection at a port checker and at the UB.
   * - 6
     - An upset changes a target from F3 to F7 in M2. No checker fires and the wrong VR is
       committed.
     - serious
     - Parity over opcode, thread, target and tag from the issue register to CK (checker 9)
       and parity over each entry's control fields, checked at commit and in the overlay
       (checker 10).
     - ``+test=inject`` injects checkers 9 and 10 and compares the restored state.
   * - 7
     - Commit checked parity, encoded and wrote in one cycle, so the flag came a cycle after
       a bad word had been written with a valid codeword. The path also needed about
       1,180 ps in RVT.
     - serious
     - Two-stage commit: C1 matches, reads and checks; C2 encodes and writes, blocked by the
       hold.
     - ``+test=inject`` injects UB parity and checks the checkpoint word is unchanged;
       placed timing of the commit path.
   * - 8
     - ``rst_n`` registered before the ready flops let a transfer be accepted while the logic
       behind the port was already in reset.
     - moderate
     - The ready flops take the raw ``rst_n``. A transfer accepted in the cycle in which
       ``rst_n`` falls is discarded, as the interface specification states.
     - ``+test=reset`` resets in mid-traffic with every valid high and accesses every port
       in the first cycle after the reset sequence.
   * - 9
     - With a register after the correction, an issue-parity error found in RF replayed at
       ``t+25``, past the limit counted from detection.
     - moderate
     - Restore reads start in E itself, and the readies return in E+17, 23 cycles after the
       earliest detection.
     - ``+test=inject`` prints ``error_to_replay_cycles`` (goal at most 24).
   * - 10
     - A mask written in WB applied to flags registered in the same cycle, so one operation
       was checked under an unstated setting.
     - minor
     - The interface specification states that a mask applies from the second packet after
       the write.
     - ``+test=config`` masks and unmasks around an injected operation.
   * - 11
     - The plan allowed 60 ps of register overhead, but an RVT ``SDFHx1`` at SS needs 157 ps.
     - moderate
     - Budgets redone: about 930 ps of logic in a stage and 498 ps after a 530 ps output
       delay. SLVT only where a path needs it.
     - Placed timing at SS with scan flops, clock gates, OCV and uncertainty, and the SLVT
       count (runs record).
   * - 12
     - A mod-15 reduction of the carry-save product after the tree cannot fit in M2, nor the
       sum residue in AD.
     - moderate
     - Both reductions run one stage behind the datapath and compare in CK.
     - Placed timing; ``+test=inject`` injects both residue checkers.
   * - 13
     - Sizing the die before scan insertion leaves about 400 um2 of scan flop growth, which
       raises utilization from 54% to 58%.
     - moderate
     - The die is sized from a netlist mapped to scan flops.
     - The floorplan check script reports the utilization with scan flops in.
   * - 14
     - A one-cycle restore from the macro output through correction, overlay, parity and the
       write multiplexers needs about 1,280 ps.
     - minor
     - A register after the correction.
     - Placed timing of the restore path; the replay figure of finding 9.
   * - 15
     - An entry freed in C1 is lost when the hold blocks its C2 write: the core sends the
       retire again and it matches nothing, a false protocol checkstop. With a completion
       parity error the corrupted tag may free the wrong entry.
     - serious
     - The entry is freed at the end of C2, only when the hold does not act. The entry is
       then busy for the trail plus three cycles, so ``UB_DEPTH`` is at least 11 (12 is used).
     - ``+test=inject`` injects completion and UB parity with retires in E-2 to E that are
       sent again; ``+test=workload`` at a trail of eight.
   * - 16
     - A load and a vector result accepted in one cycle both need the single west write path
       into the UB.
     - moderate
     - At most one of ``load_ready`` and ``vec_ready`` is high in a cycle, alternating when
       both ports are presented.
     - ``+test=west`` presents both in one cycle.
   * - 17
     - A vector result held valid through a recovery is accepted as soon as the readies
       return, ahead of an older load to the same FPR that was discarded and has to be sent
       again. The FPR ends with the older value and no checker sees it. Found by the
       protocol model.
     - serious
     - A valid not accepted by E counts as not presented. The core withdraws it and presents
       it again after the older discarded work (core's duties).
     - The testbench's core model withdraws held valids at a recovery; ``+test=inject``
       injects load parity with a vector result waiting.
   * - 18
     - Packet A reads F3 in RF and a younger load to F3 is accepted two cycles later, which
       the write-order rule allowed because A does not target F3. The load is written before
       A's own error at ``t+7``, so it survives the recovery, and the replayed A reads the
       load's value. Parity and residues are good, so a wrong result commits. Vector
       results to VR0 to VR15 do the same.
     - serious
     - A west transfer to FPR n is accepted only after the AD cycle of every older packet
       that reads n (``t+5`` or later), besides the WB bound for older targets. The
       write-order mask holds the used operands of packets in RF to AD, and a violation is
       a protocol error. Packets with bad issue parity are left out of the mask, so that a
       flipped target or source bit cannot raise a false violation.
     - ``+test=west`` meets the reader bound at ``t+5``; ``+test=checkstop`` shows a load at
       ``t+4`` as checkstop with FIR bit 12; ``+test=inject`` replays a reader with a load at
       ``t+5`` and a packet with a flipped target bit followed by a load to that register.
   * - 19
     - A retire blocked in C2 by another checker's error is sent again and finds its entry
       gone, a false protocol checkstop.
     - serious
     - Already fixed by finding 15: the entry is freed at the end of C2 only when the hold
       does not act, and the restore overlays it while it is still valid.
     - ``+test=inject`` injects a residue error with retires accepted in E-2, E-1 and E.
   * - 20
     - An upset flips a stored tag bit of an entry. Its retire matches nothing and is taken
       for a protocol error, so a recoverable upset checkstops.
     - serious
     - Entry control parity is checked on every valid entry. A retire that matches nothing
       while an entry is bad is a UB parity error (bit 10), its thread is rolled back and
       every bad entry is dropped. A retire with bad port parity was already a completion
       parity error and never a protocol error.
     - The upset bench flips a stored tag bit and a stored thread bit (own checks);
       ``+test=inject`` flips a ``compl_tag`` bit with the true tag's parity.
   * - 21
     - Back-to-back retires of thread 0 and thread 1, thread 0's entry bad. Rolling back the
       thread named by the completion port register would roll back thread 1.
     - serious
     - Already fixed in the interface specification: the thread comes from the failing
       retire's own C2 stage, and the retire behind it is discarded and sent again.
     - ``+test=inject`` injects UB parity on a thread-0 retire with a thread-1 retire in the
       next cycle.
   * - 22
     - After a checkstop every ready stays low, so the FIR bits 11 to 13 and the first error
       can only be read after the reset that clears them.
     - moderate
     - The issue port reopens two cycles after ``checkstop`` rises and executes only CFGR.
       The other ports stay closed and nothing is written.
     - ``+test=checkstop`` reads FIR and the counters after every checkstop case.

   * - 23
     - An upset in a packet's target or read field, or in the registered write-order mask,
       makes a legal load or vector result look like a write-order violation, so a single
       upset checkstops.
     - serious
     - The fields carry parity from RF and the mask has its own bit. A conflict found while
       any is bad raises the transfer's port checker (bit 2 or 3) instead; the recovery
       discards the transfer and the packets in flight.
     - ``check-upset`` (target, read-mask and mask-register upsets in both threads, and with
       checker 2 masked); campaign sites ``order.*``.
   * - 24
     - An upset turns an entry's thread and tag into another live entry's. The retire of
       that identity matches two entries, and across threads the owner of the upset entry
       later retires into a protocol checkstop.
     - serious
     - The entry's thread is held three times and voted, control parity covers tag, VR
       and mask, a retire matches only good entries, and a double match is a bit-10 error.
     - ``check-upset`` (tag twin in one thread, thread twin across threads, both threads);
       the update buffer's unit testbench; campaign sites ``ub.*``.
   * - 25
     - An entry with bad control parity met by a restore for another cause checkstops
       (FIR bit 11), although the upset is single.
     - serious
     - A recovery that finds bad entries of one thread rolls that thread back too and adds
       bit 10 to the record. Bad entries in both threads still checkstop.
     - ``check-upset`` (VR and mask upsets met by an injected residue error, both threads).
   * - 26
     - The ECC decoder mutant survives sign-off's mutant runs, because the bench that upsets
       checkpoint words is not among them.
     - moderate
     - The upset bench is named to sign-off as an extra bench of the same top, in a port-only
       form: checkpoint words are upset through the macro model's own hook, and a rollback
       runs over entries of both threads. The design is unchanged.
     - Sign-off's mutants check with the extra bench: the decoder's compare mutant is caught by
       the ``ecc`` run and the rollback mask mutant of entry 3 by the ``rollback`` run, 28 of
       30 and 20 of 20.
   * - 27
     - The update buffer's unit testbench stops in the simulator with a loop between
       processes and is in no make target.
     - moderate
     - The bench forced a parity bit to its own complement, a true zero-delay loop that
       Verilator evaluates once. The flipped value now goes through a variable; the bench
       runs in CI.
     - ``check-unit-update-buffer`` and its selftest.
   * - 28
     - ``scan_en`` is held by case analysis in both modes, so its tree and the change from
       shift to capture are timed nowhere.
     - moderate
     - The shift mode times it as an input with the shift budget and no case analysis.
     - Sign-off's timing of the shift mode.
   * - 29
     - No transition, capacitance or fanout limit is set, so slow edges are judged by the
       kit's tables alone and integration gets no limits.
     - moderate
     - 120 ps data and 70 ps clock transition, 60 fF and a fanout of 32 in the SDC (derived
       in the specification), held by sign-off and carried in the hand-off SDC.
     - Sign-off's electrical check; the hand-off SDC writer checks that the limits are
       carried.
   * - 30
     - An upset that turns an arithmetic opcode into CKRD in M1 to AD reads a macro over a
       commit that the completion port did not hold off. The commit is lost and the
       recovery restores from the damaged checkpoint (found by the error-injection
       campaign).
     - serious
     - A checkpoint read needs good opcode parity in AD; checker 9 flags the packet in CK.
     - Campaign sites ``ctl.m1.op``, ``ctl.m2.op``, ``ctl.m2.op_ckrd``, ``ctl.ad.op``: on the
       earlier RTL 4 of 12 committed wrong data, now 12 of 12 found by checker 9.

Known weaknesses
----------------

The error-injection campaign planted single upsets in the state behind
every checker. Findings 23 to 25 and 30 are fixed. These cases remain. The first group
commits a wrong value with no flag (an escape), the second ends in a checkstop.

* The WB register's opcode, thread, target, tag, format and result data are past the CK
  check, and the FPR copy and the entry are written from them with parity computed afresh
  (58 of 72 upsets escaped, and the write-order target and thread in WB 24 of 24).
* The CK result register has no check of its own (12 of 12).
* The commit register in C2 (data, VR number, mask, thread) is written to the macros with
  ECC computed afresh (43 of 48).
* The west write stage's thread, VR number and load-or-vector bit are past the port check
  (29 of 36). Its tag upset gives a protocol checkstop (10 of 12).
* The west port register's load-or-vector bit is outside the control parity (4 of 12).
* A normalize shift amount that loses no ones leaves the predicted and the actual parity
  equal (6 of 12), and a rounding increment enters both alike (4 of 12).
* A data upset in the west write stage gives an entry with bad data parity. When a reader
  of that FPR raises an operand error first, the restore meets the entry and checkstops
  with FIR bit 11.
* An upset of a pipeline valid bit, the age matrix, the counters, the configuration, flag
  and recovery registers, the ready flops or a clock gate was not planted.

The remedy for the first group is parity carried from the check into the write, so that the
FPR copy, the entry and the commit are written with the parity that was checked rather than
with parity made from the register that follows it.


Release 1.1
-----------

The change of release 1.1 (specification, Release 1.1) was reviewed by a reviewer who had no
part in it, with the requirements and the changed specification, and with a directed bench
that plants one upset in one flop for one cycle. Findings 31 and 43 came from the campaign
and the upset bench on earlier states of the patch, and finding 32 from working the replay
bound through by hand before the review, which then ran it. Each was run on the patched RTL
as it stood before the fix.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - 31
     - The first patch only wrote a failing west transfer with bad parity (entry control
       parity inverted, FPR parity bit 64 flipped). An upset of the write stage's thread or
       VR number wrote another FPR and left the transfer's own FPR stale with good parity, and
       a data upset in byte 8 was cancelled by the flipped parity bit. A reader before the
       retire took the stale value with no flag (campaign: ``port.write_thread`` 11 of 12,
       ``port.write_register`` 8 of 12, ``port.write_data`` 1, ``port.write_restore`` 3).
     - serious
     - The write-stage check raises checker 10 in ``a+3`` and rolls the transfer's thread
       back. Every reader of that FPR is still in flight in E and is discarded, and the
       restore rewrites every FPR. The FPR copy is written as received.
     - Campaign ``port.write_*``: ``10r`` in 12 of 12 at every site; upset bench
       ``+test=write``.
   * - 32
     - With the write-back check a packet is replayed from E = ``t+8``. A load to F3 accepted
       in ``t+5`` (legal in 1.0: after the reader's AD) is written in ``t+7``, survives the
       recovery, and the replayed FADD F4 = F1 + F3 reads it: 6.0 returned for 3.0, no flag.
     - serious
     - The write-order mask takes readers in RF to NR, and the core's duty for readers is six
       cycles (interface specification, Release 1.1). A transfer five cycles behind its reader
       is a write-order violation.
     - ``+test=checkstop`` expects bit 12 for a load five cycles behind its reader;
       ``+test=inject`` replays a reader whose operand is loaded in ``t+6``. A copy whose mask
       stops at AD fails the checkstop run.
   * - 33
     - The C2 record of the matched entry (``u_ub.c2_entry_q``) has no check. A 0-to-1 upset
       frees a live entry (its retire then checkstops with bit 12); a 1-to-0 upset leaks a
       committed entry, which a later restore overlays on a newer checkpoint value with no
       flag.
     - serious
     - Not fixed in 1.1, listed under Known weaknesses. Voting the vector changes the free
       vector, the pick and so the data multiplexer of every entry, which the ECO cannot
       carry within its bound (specification, Release 1.1, Size of the change).
     - None; the campaign has no site for it.
   * - 34
     - After a write-stage rollback the thread may hold an older item whose result has
       appeared and whose retire has not been sent. "Restart at the oldest retire accepted and
       not written" then names nothing, and retiring that item later is an unknown retire.
     - serious
     - The interface states one restart point for every rollback: the oldest item of the
       thread that is not committed, that is every item whose retire has not passed C2,
       retires discarded in E-2 to E included.
     - The bench's core model restarts from that item (``+test=config``, ``+test=write``).
   * - 35
     - When the two copies of the load-or-vector bit differed, both port checkers fired and
       both stayed armed. With no vector traffic bit 3 stayed armed, and a later independent
       error stopped the unit with bit 13.
     - moderate
     - The bit is held three times and voted. The checkers follow the vote, and a first copy
       that differs from it is a control error of the transfer.
     - Campaign ``port.west_kind`` (``2`` or ``3``) and ``port.west_kind_copy`` (``none``).
   * - 36
     - Configuration, checkpoint-read and FPRRD answers have no check from M2 to CK. An upset
       of the CK answer register in a CFGW to CHECK_MASK masked the issue parity checker with
       no flag.
     - moderate
     - Not fixed in 1.1, listed under Known weaknesses (a parity carried with the answer field
       from the issue parity or the FPRRD operand parity is the remedy).
     - None; the campaign has no answer site.
   * - 37
     - The byte parity of the packed result at the end of NR adds three XNOR levels (90 to
       130 ps at SS) to a stage with about 90 ps of setup slack.
     - moderate
     - NR registers the parity of each bit pair (one gate level), and CK folds them into byte
       parity.
     - Sign-off's setup at SS on the ECO layout (``u_fma.ck_pair_parity``); campaign
       ``dp.result_parity``.
   * - 38
     - The datapath's rounding mode, exponent, signs and special flags in M2 to NR have no check
       and no campaign site. An upset of ``nr_rm`` returned ``3FF0000000000001`` with no flag.
       This dates from 1.0.
     - moderate
     - Not fixed in 1.1, listed under Known weaknesses.
     - None.
   * - 39
     - A C2 data upset is written as a correctable word that nothing reports until a restore
       reads it, and a second upset of that word before it is written again is uncorrectable.
     - minor
     - Stated in the specification (Release 1.1, Commit register) and listed.
     - Campaign ``commit.data`` (``none`` or ``corrected``).
   * - 40
     - CHECK_MASK bit 14 applies from the first packet after the CFGW, since the write-back
       check reads the mask in WB.
     - minor
     - The interface says so (Release 1.1).
     - ``+test=config``.
   * - 41
     - A packet that fails its write-back check in S-1 gives no result in S, against the
       Checkstop rule that a packet whose WB was S-1 gives its result.
     - minor
     - The interface states the exception, and FIR bit 14 is recorded with the cause.
     - The reviewer's directed bench (FIR ``0x0400d000``).
   * - 42
     - The description of the change gave about 86 new flops and an FPR parity flip that the
       RTL no longer has.
     - minor
     - The specification gives the flops of the final patch.
     - Not applicable.
   * - 43
     - The write stage's error record held the transfer's thread in one flop, and the
       rollback took its thread from it. An upset of that flop in E rolled back the other
       thread, and the restore met the bad entry and stopped with bit 11 (12 of 12).
     - moderate
     - The record thread is held three times and voted.
     - Campaign ``port.write_record_thread``.

Known weaknesses of release 1.1:

* A normalize shift amount that loses no ones, and a rounding increment, change the result
  without a flag (as in 1.0).
* The C2 matched-entry record (finding 33), the non-arithmetic answer path (finding 36) and
  the datapath's side fields (finding 38) have no check.
* A C2 data upset leaves a correctable error in the checkpoint word that is reported only
  when a restore reads it (finding 39).
* With checker 10 masked, the entry of a transfer that failed its write-stage check is never
  freed while the core counts it as free, so the unit can later stop with bit 12 or 11, as 1.0
  does for an entry with a control upset under a masked checker. Found on the reference model
  of 1.1; no campaign case covers it.
* Valid bits, the age matrix, the counters, the configuration, flag and recovery registers,
  the ready flops and the clock gates were not upset in the campaign, as in 1.0.

Release 1.2
-----------

The plan of release 1.2 (specification, Release 1.2: the 1 GHz grade) was reviewed by a
reviewer who had no part in it, against the grade's requirements, the kit's SS and FF Liberty,
the grade's constraints, the error-to-hold reports and the final DEF of run 011. Stage and port
budgets, the error-to-hold path, the floorplan places, the threshold counts, the hold buffers and
the power and IR arithmetic were worked through again. The port budgets, the error-to-hold table,
the threshold counts, the floorplan places and the power and IR arithmetic follow from their
sources and give no finding. Macro paths and clock pin slews were timed with the hand-off netlist
and SPEF of run 011 in a session outside the runs record. Findings 44 to 52 came from the review.
Findings 53 and 54 were found afterwards by the hand-off read-back, on layouts made after the
review.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - 44
     - The macro's typical view with its 10% derate gives 240 ps from clock to data at SS, but
       the kit's gates are 1.40 times slower at SS than at TT (``NAND2x1`` 34.5 against 24.6 ps).
       A macro that slowed like them would give 305 ps. The worst path from a macro output
       (``u_ram_t0_s0`` to ``u_ckpt.uncorrectable_q``) has +63.7 ps at SS and would fail by about
       2 ps. It is part of the restore, which may not take another cycle (finding 47).
     - moderate
     - The grade's macro constraints (``constraints/1ghz/macro.sdc``) scale the typical view as
       the kit's gates scale, in both modes: late delays 1.40 x 1.05, setup checks 1.40, early
       delays 0.76 x 0.95. The read counts 320.5 ps at SS. The specification gives this as the
       plan (Release 1.2, Checkpoint macros). The view stays an estimate until the memory has
       a view at each corner.
     - Sign-off's slack check. Run 012: worst path at SS from ``u_ckpt.u_ram_t0_s1.u_macro``
       to ``u_ckpt.uncorrectable_q``, +58.2 ps. Run 013: from ``u_ckpt.u_ram_t0_s0.u_macro``
       to ``u_ckpt.corrected_q[0]``, +61.8 ps.
   * - 45
     - ``set_timing_derate -cell_delay`` in the SDC reaches the macro's delay arcs but not its
       setup and hold checks, which are timed at 50 ps (error-to-hold report: library setup
       time -50.0). The Budgets section counts 55 ps. At 55 ps a path into the macro has 758 ps
       and not 763 ps, the worst macro enable keeps 140.0 ps of its 145.0 ps, and hold into the
       macros at FF keeps 15.4 ps of its 20.4 ps.
     - moderate
     - The same file derates the macro's setup checks by 1.40 (``-cell_check``), so that they
       are timed at 70 ps. The hold checks keep the view's 50 ps. The specification counts
       70 ps for the grade (744 ps into a macro).
     - Sign-off's slack check in runs 012 and 013. Error to hold with the derated checks:
       macro enables at least +129.9 ps at SS on the layout of run 012 (own checks) and
       +135.8 ps on that of run 013 (hand-off reports).
   * - 46
     - The error-to-hold report has 25 groups and none names the 64 FPR clock gates or the UB
       entry write enables. If a gate's enable lost the hold, the report would still say "every
       group reached". The plan quotes 153.2 ps for the FPR gates from the ranked list, which
       is only the worst of those that are reached.
     - moderate
     - ``scripts/error_to_hold.tcl`` has 30 groups, with the FPR clock gates, the UB entry
       clock gates, the UB age flops, the result clock gate and the configuration writes
       added, and clock-gate enables taken as endpoints. This holds for releases 1.0, 1.1 and
       the grade (Own checks, Error to hold).
     - The selftest plants an FPR gate and an entry gate outside the flags' fan-out and sees
       both named. Own checks of run 012: every group met at SS, TT and FF, FPR gates
       +119.7 ps and entry gates +235.5 ps at SS. Run 013 (hand-off reports): every group met,
       +164.5 ps and +253.9 ps.
   * - 47
     - The 24-cycle bound is in cycles and the clock does not change it. But the write-back case
       of 1.1 meets it exactly (E+17 minus ``t+1``), and the plan did not say that a register
       added to meet 1,000 ps in the restore, its correction or the error-to-hold path gives 25.
     - moderate
     - The specification now states that the recovery has no cycle to spare and that no
       register may be added to it.
     - Sign-off's goal ``bench_max_error_to_replay_cycles``, 24 in runs 012 and 013.
       ``campaign-gates-1ghz`` in the own checks of run 012 (13 injections, all recovered).
   * - 48
     - The stage budget says that 0.85 x 936 = 796 ps fits only between SLVT flops, but the
       table gives 805 ps between LVT flops. The budget also leaves out the derate on
       clock-to-QN and the leaf-to-leaf difference (14.6 ps on the worst error-to-hold path,
       22 to 49 ps in run 010). With 15 ps for the leaves the RVT stage is 748 ps at 1,000 ps.
       RVT logic moved to LVT then fits with about 6 ps and not 10 ps.
     - minor
     - Conclusion corrected and the clock reserve added to the specification.
     - Sign-off's setup at SS on the first layout (run 011, +64.5 ps).
   * - 49
     - The SLVT leakage was estimated with ``NAND2x1`` (23 uW at TT, 123 uW at SS). The 2,715
       SLVT cells of run 011 are mostly larger buffers and inverters, and the same Liberty
       values summed over them give 44.9 uW at TT and 272.9 uW at SS. The power estimate
       quoted 0.02 mW.
     - minor
     - Figures added and the power estimate corrected to about 0.05 mW. It is still under 0.1%
       of the block's power.
     - Sign-off's power check. Run 012: 54.84 mW, leakage 1.084 mW at TT against 1.047 mW in
       release 1.1 (run 009). Run 013: 54.81 mW, leakage 1.094 mW. In their power reports the
       SLVT cells leak 35.5 uW (run 012) and 46.5 uW (run 013) at TT.
   * - 50
     - The grade keeps the macro straps that were sized for 1.2 mW a macro. At 1 GHz a macro
       draws 1.42 mW stated and 2.83 mW from its Liberty, 1.17 times its draw at 850 MHz, and
       the plan did not mention the straps.
     - minor
     - The specification says the straps are kept and that the estimated drop (1.63% against
       3%) includes the higher current.
     - Sign-off's IR check. Run 012: 1.63% (11.4 mV) at ``u_ckpt.u_ram_t0_s1``. Run 013:
       1.63% (11.4 mV) at the same macro.
   * - 51
     - The requirements ask for hold at SS and FF in both modes and a 70 ps clock limit. The
       plan gave hold at FF in the functional mode only. Sign-off's electrical check holds every
       pin to 120 ps, so the 70 ps stands only in the SDC. The macro clock of ``u_ram_t1_s3``
       reaches 67.5 ps at SS.
     - minor
     - The specification gives hold at SS and FF in both modes, and states that the hand-off
       read-back reads the clock limit. The read-back found the clock pin of ``u_ram_t1_s3``
       over it in run 012, which is fixed (finding 53).
     - Sign-off's slack check in both modes: hold +16.7 ps at SS and +8.8 ps at FF in run 012,
       +25.9 ps and +10.1 ps in run 013. ``grade-handoff-read-back`` on the layout of run 013:
       0 pins over a limit.
   * - 52
     - Run 011 has no record in the runs record, although the specification and the integration
       notes take most of the grade's figures from it. The only report is a sign-off of the
       slack and electrical checks alone (verdict PARTIAL).
     - minor
     - Run records written for run 011 (first layout, whole sign-off failed on the workload's
       period) and run 012 (sign-off of the grade).
     - Not applicable.
   * - 53
     - In run 012 the clock pin of ``u_ckpt.u_ram_t1_s3`` reached 75.8 ps at SS against the
       70 ps clock limit. Its ``BUFx12f`` stood beside the nearest free leaf, 64 um away, so the
       whole wire hung on the buffer's output. The hand-off read-back found it.
     - moderate
     - A macro clock buffer whose leaf is farther than ``macro_clock_reach`` (30 um) is placed
       halfway to the macro. In run 013 that applies to ``u_ram_t0_s3``, ``u_ram_t1_s2`` and
       ``u_ram_t1_s3`` (38.4, 43.0 and 64.4 um).
     - Run 013: macro clock pins at most 48.5 ps at SS in sign-off's timing, and the read-back
       counts 0 pins over a limit.
   * - 54
     - After the fix of finding 53 the read-back found four full-adder outputs at 125 to 127 ps
       against the 120 ps data limit. Layout repair had met the limits on estimated wires, and
       the ECO stage looked only at setup and hold on the extracted ones.
     - moderate
     - The grade's ECO stage (``eco_electrical``) extracts the routed wires and repairs every
       pin over a transition, capacitance or fanout limit, then repairs hold and routes the
       changed nets again.
     - Run 013: the ECO stage found 4 pins over a limit and inserted 2 buffers, and its hold
       repair added 558 hold buffers. The read-back then counts 0 pins over a limit.
       Sign-off's electrical check of run 013: worst data pin 101.6 ps at SS.

Sign-off's electrical check passed the layout of run 012, in which the clock pin of finding 53
was at 75.8 ps at SS, since it holds every pin to 120 ps. The read-back lists the pins over the
SDC's limits without failing on them, so the 70 ps clock limit rests on reading that count
before release.

Release 1.3
-----------

The plan of release 1.3 (specification, Release 1.3: the low-power build) was reviewed by a
reviewer who had no part in it, against the requirements, the kit's SS, TT and FF Liberty of the
clock gates and the macro, the build's sources and patches, its flow settings and scripts, and
the routed databases of the first layouts of the build (runs 014 and 015) and of release 1.2.
The reviewer timed the gate enables, the macro paths and the macro clock pins in sessions of its
own, rebuilt the clock tree three ways, ran the error-to-hold script on its selftest netlists,
and simulated the patched wrapper, the four-state bench and the macro model's flips. It did not
run a whole sign-off or the own checks on the layout. Findings 55 to 70 came from the review;
59, 60, 61 and 70 confirm hazards that the plan handles. Findings 71 and 72 came from a study of
the first-route overflow of run 016 afterwards.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - 55
     - An ``ICGx4`` cannot drive the macro's 25 fF clock pin within 70 ps at SS: from the kit's
       SS Liberty at 27 fF and a 30 ps clock transition it gives 102 ps in RVT, 83 ps in LVT and
       72 ps in SLVT. In run 015 the tree builder had put a ``BUFx16f`` or ``BUFx12f`` between
       each gate and its macro, and repair had made all eight gates SLVT and two of them
       ``ICGx2``, while the plan said the pin hung on the gate.
     - moderate
     - The plan describes what is built: the gate is a sink of the register tree and the tree
       builder drives the macro pin through a buffer of its own. The gates are RVT ``ICGx4``,
       kept from repair. ``make macro-clock`` names the pin's driver and the gate above it.
     - Run 017: every macro clock pin is driven by a ``BUFx12f`` below an RVT ``ICGx4``, at 31
       to 32 ps at SS (``make macro-clock``). The own clock transition check holds every clock
       pin to 70 ps.
   * - 56
     - The gates were set beside the pins after global placement with their origin off the row
       grid and left to the legalizer, which moved them 3 to 12.5 um; two ended about 11 um from
       their pins.
     - minor
     - Each gate is fixed before global placement on the first free sites of the row at its
       clock pin, past the halo, the row-end caps and the pin strip, whose partial blockage
       refuses fixed cells. The floorplan check holds each gate, fixed and of the named cell,
       within 4 um of its macro's pin edge.
     - Run 017: the eight gates stand 4.1 um from their pins. The floorplan check's selftest
       refuses a placement with a gate 13.42 um away (CI).
   * - 57
     - The tree of run 015 had 842 buffers against release 1.2's 476, and 432 when the eight
       gates' clock pins were taken off before the build, so the gates as placed and sized there
       cost about 410 buffers and 0.25 mW.
     - moderate
     - With the gates fixed beside their macros as RVT ``ICGx4`` and kept from repair
       (findings 55 and 56) the gates stay sinks of the tree and the tree is of release 1.2's
       size.
     - Run 016: 479 tree buffers, 2.53 mW in the tree. Run 017: 520.
   * - 58
     - The macro gate groups of the error-to-hold check had no failing case, and the existing
       selftest gave 30 failures instead of 6 with ``ERROR_HOLD_MACRO_GATES=1``.
     - moderate
     - A third selftest netlist adds the eight gates, with the enable of t1 s3 fed around the
       flags, and runs with the setting on. The groups netlist keeps the setting off.
     - ``check-error-to-hold-selftest`` refuses the netlist with the group
       ``ram_t1_s3_gate`` named and exactly the planted faults (CI).
   * - 59
     - Confirmed: the worst path from a flag to a gate enable had +141.8 ps at SS and the enable
       hold +101.8 ps at FF on run 015, where the gates were SLVT with about 40 ps of setup. An
       RVT ``ICGx4`` needs about 71 ps.
     - none
     - The error-to-hold check times the gate enables with the RVT gates of run 017.
     - Run 017: own error-to-hold check at SS, TT and FF (Release 1.3 results).
   * - 60
     - Confirmed: the macro clock pins arrive level with the registers that take their read
       data, and the path from ``u_ram_t0_s0`` to ``corrected_q[0]`` kept +91.1 ps at SS.
     - none
     - None.
     - Run 017: ``make macro-clock`` at SS.
   * - 61
     - Confirmed: the worst hold into a macro was +18.5 ps at FF (``we_in``).
     - none
     - None.
     - Sign-off's hold at FF.
   * - 62
     - The power recovery of run 015 gave back about 30 ps of setup for 0.22 mW, and leakage
       met release 1.2's 1.094 mW by 0.05 uW. The SLVT share was above 1.2's, because the
       repair after the tree, at a 40 ps margin, swapped cells to SLVT on paths that met.
     - moderate
     - Repair after the tree and at global routing aims at 25 ps. The recovery keeps 10 ps.
       The own check ``check-leakage-lp`` reads sign-off's leakage against 1.094 mW.
     - Run 016: leakage 1.086 mW (SLVT 37.6 uW). Run 017: see Release 1.3 results.
   * - 63
     - The narrowed hold round of the ECO stage still padded every endpoint to the margin once
       any endpoint failed.
     - moderate
     - The round repairs only the ends that miss, through the hook that the ECO of release 1.1
       already uses.
     - The ECO stage on release 1.2's routed database with this build's ECO settings: 4 pins
       over a limit repaired with 2 buffers, no hold round, 4 nets routed again, against 560
       cells and 1,172 nets in run 013.
   * - 64
     - The plan said that sign-off holds the test enable by case analysis in both modes. The
       shift constraints leave ``scan_en`` free.
     - minor
     - Text corrected.
     - Not applicable.
   * - 65
     - The plan said that the scan chains and their order were those of release 1.2. They are
       stitched from this build's own placement.
     - minor
     - Text corrected.
     - Own scan shift check on run 017.
   * - 66
     - The patched macro model declared its time unit after other declarations, and its flips
       land after the macro's edge only in runs without cell delays.
     - minor
     - The declarations stand first, and the model states the limit.
     - ``check-macro-model-lp`` and its selftest.
   * - 67
     - The plan quoted the clock's 21.52 mW as 99.8% of the macros' Liberty power (it is of
       their internal power) and 2,883 hold buffers (2,878), and its estimate left out the
       gates and the tree.
     - minor
     - Figures corrected, and the estimate names what it leaves out.
     - Not applicable.
   * - 68
     - The tree stage decided from a setting whether a macro had a gate, so the grade's
       settings on this netlist would have cut the gates out of the clock without a word.
     - moderate
     - The stage reads the gating from the netlist and stops when the settings disagree.
     - The tree stage on this build's placed database with the grade's settings stops: "a clock
       gate drives its clock pin, and the settings name no macro clock gate".
   * - 69
     - The hold also reaches the macros' address pins, since the restore read selects its own
       address, and no group of the error-to-hold check named them. The comment in
       ``ckpt_array`` that the hold stays out of the address cone is wrong.
     - minor
     - Each macro's group holds its five address pins too, in every release. The groups selftest
       plants an address bit outside the flags' fan-out. The comment is in release 1.0's
       source, which stays as it is.
     - ``check-error-to-hold-selftest`` names ``u_ram_t0_s2.u_macro/addr_in[4]`` (CI).
   * - 70
     - Confirmed: the gate's latch, restore and check reads, initialization writes and reset.
       Enable pulses in the high phase give no edge, and the gate enables are known from the
       second cycle of reset.
     - none
     - None.
     - Four-state and upset own checks on run 017.
   * - 71
     - The first routes of run 016 overflowed 5,521 tracks, tightest 96% in the ECC channel.
       The overflow sat in a band at the height of the gap between slices 1 and 2, where the
       184 gates of the check-read multiplexer (``u_ctl``) that read all eight macros' read data
       were packed into the channel, and where their 46 outputs to ``u_ctl.ck_answer`` cross
       thread 1's column on M6 alone. The clock gates took almost no part in it.
     - minor
     - The gates that read the macros' read data get two free sites on each side at global
       placement (``read_mux_padding``). A 70% density cap over the channel and narrower pin
       strips were tried at global routing and not kept (112%, and a gain at one placement seed
       only).
     - Run 017: 4,701 tracks on 2,798 edges, 570 short, tightest 92% at (21.7, 20.5) um,
       setup at SS within 1 ps of run 016's at global routing.
   * - 72
     - A partial placement blockage keeps every cell out in this flow, whatever its density, so
       the pin strips beside the columns hold no cells, and the channel's cells sit in the
       middle 6 um at about 93%.
     - minor
     - Not changed: the strips are part of release 1.0's floorplan, and narrower strips helped
       at one placement seed only (finding 71).
     - Not applicable. Listed as open.

Release 1.4
-----------

The plan of release 1.4 (specification, Release 1.4: spare cells and a metal-only ECO) was
reviewed by a reviewer who had no part in it, against the interface specification, the patched
RTL, the edit of the first base and its layouts, the spare-cell scripts and the metal-only stage.
The reviewer worked the cases below through the RTL cycle by cycle, ran the reference model on
the failing case and on a control upset, timed the first base and its ECO layouts in sessions of
its own, and read the GDS comparison. It did not run a sign-off or the own checks. Findings 73 to
86 came from the review, and 87 and 88 from sign-off runs of the base.

It found these cases right: a dropped retire with the hold in its C2, two drops back to back, a
full buffer with a west and a WB write at the C2 edge, a matched retire of the other thread in the
next cycle, a drop while a rollback is pending or armed, checker 10 unmasked between C1 and C2, a
reset in the middle, and an entry written in the drop's C1. For single faults the core's count of
a free entry at the end of its retire's C2 holds.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - Finding
     - Severity
     - Fix
     - Covered by
   * - 73
     - A dropped retire frees the failed transfer's entry and commits nothing, so a later restore
       brings back the checkpoint's older value of that FPR with no flag, where releases 1.1 to
       1.3 stopped with bit 11. Shown on the reference model for a failed load and for a control
       upset followed by an unrelated recovery.
     - major
     - Kept, and stated in the specification (Release 1.4, The change) and the integration
       notes, with the sticky flag that would keep the stop weighed against it. The transfer
       failed its check, so its data is not trusted, and a masked checker asks the unit to run on.
     - ``+test=masked_write`` cases 2 and 6 expect the older value after the restore, and the
       model's tests of trace B.
   * - 74
     - Every ECO layout on the first base broke a limit (setup at SS down to -41.6 ps on the
       commit selects, and up to 21 pins over the 120 ps slew limit), and the metal-only stage
       only reported it.
     - major
     - The stage fails on a path through the changed nets that misses setup at SS or hold at FF,
       and on any pin over a slew, capacitance or fanout limit. The late dropped-retire term
       reaches the commit selects through one buffer near its driver and a NOR2 and a buffer for
       each cluster of three entries, and each entry's gates stand at its commit select flop.
     - Run 020.
   * - 75
     - The mix had one AO21 a group, while the first ECO needed twelve AND-OR terms beside the
       commit select flops, and drew its spares from 11 groups up to 24 um away. The RVT choice
       saves little: every added cell costs about 0.18 uW of leakage at TT in RVT and 1.4 uW in
       LVT, against 14 uW between release 1.3's leakage and its bound.
     - major
     - Each group holds two AO21 and two AO31, and every spare logic cell and flop is LVT.
     - Run 019: 1,068 spares, 1.47 uW at TT. The ECO of run 020 takes its 35 spares from groups
       at most 13.0 um from their readers.
   * - 76
     - The first base moved release 1.3's clock timing: at SS 4,747 of 8,240 clock pins by more
       than 2 ps and up to 20.2 ps, the FMA stage clock gates on ``clknet_leaf_8_clk`` from 26.0 to
       62.2 ps of transition, the worst clock pin from 54.5 to 67.0 ps, and the stage's hold at SS
       from 23.3 to 12.9 ps. The leaf moves looked at the SDC's limits alone.
     - major
     - The spare flops are clocked by buffers of their own beside the drivers of the free-running
       branch nets, which take one small tap on the net above, so that no leaf gains a pin. The
       stage fails if an existing clock pin moves by more than 2 ps, its transition rises by more
       than 5 ps, or any clock pin reaches 70 ps.
     - Run 019: at most 1.68 ps, median 0.06 ps, worst transition of release 1.3's pins
       unchanged at 54.5 ps.
   * - 77
     - The spare flops' scan links ran from the free-running clock into gated registers and took
       138 hold buffers, and their clock power was not stated.
     - minor
     - Each spare flop is spliced ahead of the nearby chain flop whose clock best matches its
       own and its predecessor's at FF.
     - Run 019: 18 hold buffers. The power of the base is in run 019's sign-off.
   * - 78
     - MASKED counts the dropped retire, as the RTL, the model and the case file show, while the
       plan said it did not.
     - minor
     - The specification says so.
     - The model's test of trace A (MASKED is 2).
   * - 79
     - The hold and the checkstop now reach the commit selects and the commit valid through the
       dropped-retire condition, while the plan called the error-to-hold path untouched.
     - minor
     - The specification names the 13 endpoints. The path stays one cycle from a flag register.
     - ``check-error-to-hold`` on the ECO's layout (run 020).
   * - 80
     - With the hold up in the dropped retire's C2 nothing is freed, and for a load the restore
       meets the entry and stops the unit with bit 11, which "sent again and dropped again" hid.
     - minor
     - The specification says so. It needs a second fault.
     - ``+test=masked_write`` case 3.
   * - 81
     - With two bad entries, only a retire of the second after the first drop's C2 stops the unit
       with bit 12. One in that C2 is dropped again.
     - minor
     - The specification says so.
     - The update buffer's unit bench frees both entries of one drop.
   * - 82
     - Step 6 of the failing case was too broad: a restore never meets a vector result to VR16
       to VR31, which has no FPR.
     - minor
     - The specification says so.
     - The model's hold-in-C2 test (a vector result to VR20).
   * - 83
     - The same leak follows a retire with a tag upset on the completion port while checker 1 is
       masked. It is used as received, matches nothing and is dropped.
     - minor
     - Listed as open in the specification. The change cannot name that entry.
     - Not covered. Listed.
   * - 84
     - The edit finds nets by their values alone, the method that release 1.1 found unsound, and
       for the mask of checker 10 it took a scan link behind a hold buffer.
     - minor
     - The edit takes only nets of the logic (no scan link, nothing behind a hold buffer) and
       prefers a buffered net to a register's own output. The register-by-register proofs of the
       edited netlist and of the routed netlist against the patched synthesis decide.
     - ``make metal-eco-proof`` and ``make metal-eco-proof-layout`` (run 020).
   * - 85
     - The plan's text differed from the build: pitches, placeholders, "nearest leaf", and the
       control regions of ``u_ctl`` and ``u_ports`` cover most of the core, so 65 of the 69 groups
       are control groups.
     - minor
     - The specification describes the build.
     - None needed.
   * - 86
     - The metal-only method is sound on cells and masks, but this flow has no metal density fill,
       so a change over such fill is not exercised, and the ECO routes whole nets again, which
       moves some of release 1.3's wires.
     - minor
     - The specification says so.
     - ``make metal-eco-masks`` (run 020).
   * - 87
     - Sign-off of the first base (run 018) failed the port skew check: a spare flop spliced
       ahead of chain 5's first flop took ``scan_in[5]`` and was clocked 73 ps ahead of the port
       registers.
     - moderate
     - No spare goes ahead of a chain's first flop.
     - Run 019's sign-off.
   * - 88
     - The first sign-off of run 019 stopped in its netlist readers: each new clock buffer had a
       net of its own name.
     - minor
     - The buffers' nets end in ``_clk``.
     - Run 019's sign-off.

Release 1.5
-----------

The plan of release 1.5 (specification, Release 1.5: the compact build) was reviewed by a reviewer
who had no part in it, with the requirements and that section alone, and the kit's LEF, Liberty and
track files to work the cases. The reviewer did not run a layout, a sign-off or an own check. Findings
89 to 98 came from the review, and 99 and 100 from the floorplan check and the first layouts (run 021).

It found these cases right: the die on the site and row grid at 13,164 um2 and within 1% of 3:2, the
starting utilization of 61.2%, the pin pitches of every group, the keep-out's place clear of macros and
pins, the 136 um from the hold net's start to its farthest corner with no detour round the keep-out
(about 450 of the 1,000 ps with buffered wires at SS), every scan link under hold repair, and the
fanout of each level of the scan-enable tree.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - Finding
     - Severity
     - Fix
     - Covered by
   * - 89
     - Widening the ECC channel cannot take a band at 100% under 80%: the horizontal tracks across a
       slice row (341 on M2, 256 on M4, 192 on M6) and the demand on them do not depend on the
       channel's width, and the vertical tracks grow by only 16.7%.
     - major
     - The plan now claims only the vertical tracks and the cell room, and judges the width by the
       first routes. Cutting the crossing demand needs another arrangement of the checkpoint array
       and is not part of the release.
     - Run 021: 7,209 overflowing tracks at 12.96 um, 6,229 at 15.12 um.
   * - 90
     - The macros of a column step by 12.28 um, 255.83 pitches of M4, so the pins of the upper three
       macros stand 0.024 to 0.040 um off the M4 tracks, at 39.00 um exactly between two. This holds
       for every release since 1.0.
     - major
     - The compact build steps them by 12.288 um (``macro_stack_gap`` 1.088). Releases 1.0 to 1.4
       keep their signed-off layouts, which routed with no violation.
     - Run 021: the first routes fell from 5,402 to 4,757 overflowing tracks with the step and the
       tree's change together.
   * - 91
     - The only power figure of the plan, release 1.4's 37.01 mW, is above the build's limit of
       37.0 mW.
     - moderate
     - The plan states the limit against release 1.4's figure and what lowers it. Sign-off
       measures the workload's power of this layout.
     - Run 023's sign-off.
   * - 92
     - The spare grid's centres fall on macros and the keep-out, a 12 um grid cannot reach 8 um at a
       cell's corner (8.49 um), and the cover step could loop on a register that no free site
       reaches.
     - moderate
     - Blocked centres are skipped, the cover step adds groups until every register is within reach
       of the plan, and a register that no site within that reach can serve is listed and left.
     - ``make compact-spare-report`` on run 023.
   * - 93
     - The chains' length of 1,021 flops depends on the number of spare flops, which the cover step
       sets.
     - minor
     - The plan gives the rule, and the results the measured lengths.
     - The scan shift own check of run 023.
   * - 94
     - The scan-enable tree's leaves are grouped on the first placement and kept from repair, so a
       leaf whose flops spread apart in the last placement has nothing to mend its slew, and the
       top level's wire comes near the slew limit.
     - moderate
     - Leaves of 16 flops on ``BUFx8`` keep the slew near 80 ps at the global-route estimate, and
       the clock gates' test enables leave the tree (finding 100).
     - Run 023's sign-off, electrical limits.
   * - 95
     - The IR step scaled the strap current by 1/0.898; at the same pitch it scales by 1.056, and
       for straps fed from their ends the drop stays the same.
     - minor
     - Corrected in the plan.
     - Run 023's sign-off, IR.
   * - 96
     - "The largest such die" is false: 2,549 sites a row give 13,199.6 um2 within 1% of 3:2.
     - minor
     - The plan says that it takes the die nearest 3:2.
     - The floorplan check of run 023.
   * - 97
     - The repair table's buffer and area columns add the 346 port buffers, which the text leaves
       out of its 12,450.
     - minor
     - The text names them.
     - Run 022.
   * - 98
     - The macro enables are timed at SS and FF on a typical-only macro model, without the mark of
       an estimate; and smaller slips: the core is 11.6% denser, the vector pins leave four free
       tracks, and the keep-out's rows stop off its edges.
     - minor
     - Corrected in the plan.
     - None needed.
   * - 99
     - Fixed spare cells stood on the sites beside two macros' clock pins, where placement fixes
       the clock gates, so the gates stood 4.35 and 4.68 um from their macros, against the
       floorplan check's 4.0 um. The same layout left 8 control registers up to 8.9 um from a group.
     - moderate
     - The spare plan keeps out of each clock pin's row to 7 um from the macro, and covers the
       registers of the first placement to 7 um.
     - ``make compact-check-floorplan`` and ``make compact-spare-report`` on run 023.
   * - 100
     - The planned tree took the clock gates' test enables too, whose setup is taken at the gate's
       clock, 170 ps ahead of the registers'; global routing stopped at -36.3 ps, and nine leaves
       reached 122.7 ps of slew.
     - major
     - The clock gates' test enables stay on the port's net with the root, for repair to buffer,
       and the leaves drive 16 loads on ``BUFx8``.
     - Run 021, layouts C and D.
