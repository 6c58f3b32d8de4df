Top-level testbench
===================

The testbench drives Floralarch-FPU through its ports only and predicts every output in
every cycle from the interface specification. It is one file, ``tb/floralarch_fpu_tb.sv``,
with top module ``floralarch_fpu_tb``. A package holds a class with the core model and the
unit model, and the module copies the pins in and out of it once a cycle, at the falling
edge. The clock runs at the period given by ``+period_ns`` (1.1765 ns by default), and the
bench measures it over cycles 10 to 110 and fails if it is off by more than 1%.

Design
------

The bench has three parts.

* A core model. It presents packets, loads and vector results in program order, one item
  a port at a time, and keeps every duty of the core: dependency spacing (seven cycles
  after a producing operation, two after a load or vector result), write order on each
  FPR (a load or vector result eight cycles after an older operation that targets the
  register and five after an older packet that reads it), unique tags among a thread's
  entries, retires in program order per thread, and no update-buffer overflow. A valid
  stays high until its transfer, and each port can be given random gaps. After a
  recovery the core takes back its valids from E+1 and sends the discarded work again one
  item at a time, in the order of its first handshakes (a retire, then a west transfer,
  then a packet within one cycle). Only the read-back below goes ahead of it. After a
  rollback the core restarts the thread at its oldest item not committed. Tags are given
  again only after the entry that held them is committed. After a checkstop the core
  drops its program and, in the checkstop run, reads the registers with the packets
  described under Runs.
* A unit model. It follows the pipeline cycle by cycle: the result of each packet in
  ``t+8``, the FPR copy written at WB or ``a+2``, the update buffer, the checkpoint written
  in C2, the configuration registers, injection points and masks, flags, recoveries with
  their discard, restore and armed windows, checkstop causes with their FIR bits, the
  checkstop itself, and reset. The write-order check covers older writers up to WB and
  older readers up to AD, and leaves out a packet sent with bad issue parity, masked or
  not. A retire is recorded in the FIR with the tag that it was received with. A packet
  that passed WB in S-1 has made its FPR, entry or configuration write there and answers
  in S as usual. Everything else in flight in S is dropped. From then on the model
  answers only CFGR and freezes the registers as they were in S. A cause found in S-1
  sets its FIR bit after any FIR write in WB at that edge.
* A checker. Every cycle it compares all readies, ``result_valid``, ``status_*`` and
  ``checkstop`` with the model. The readies are not compared in S, the first cycle with
  ``checkstop`` high, and ``status_*`` are not compared from S on. On every result it
  compares thread, tag, data, flags and code bit-exactly and recomputes ``result_parity``
  and ``result_ctl_parity``. While ``result_valid`` is low after the first result, every
  other result output must hold.

Arithmetic results come from the reference model's program files (``prog_*.hex``). The
bench computes the answers of CFGW, CFGR, FPRRD, CKRD and the reserved opcodes itself.
A CKRD answer is checked as the whole 46-bit word, with the check bits computed from the
Hsiao masks of the specification. At the end of a program run the FPR copy and the
checkpoint of the model are compared with ``prog_*_fpr.hex`` and ``prog_*_ckpt.hex``, and
then read back from the unit with 32 FPRRD and 256 CKRD packets. The same read-back
follows every recovery in the config and inject runs, before any discarded work is sent
again.

The core plans each retire when its item is accepted, at the result cycle plus the
trail of the run, plus a random delay in runs with retire gaps. It keeps to the plan, so
it knows every free and counts the entries at each future write edge before it presents
an item. A CKRD is offered only where ``issue_ready`` is high. If its ``t+2`` holds a
planned retire, the later retires slide by one cycle, and the read waits instead where the
count would no longer fit. With the depth of 12 this carries one operation per cycle at a
trail of eight.

Some runs build their programs in the bench. Operations then take their operands and
expected results from the vector files ``fp_b64.hex`` and ``fp_b32.hex``, and the operands
are loaded through the load port first.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 16 60 24

   * - Plusargs
     - Checks
     - Figures
   * - ``+test=workload``
     - ``prog_workload`` at one operation per cycle, retires exactly eight cycles after each
       result, then the final read-back. This run gives the power activity.
     - ``ops_per_cycle`` (packets accepted per cycle from the first to the last packet of
       the program), ``issue_to_result_cycles``, ``cycles``
   * - ``+test=ieee``
     - ``prog_ieee``: every record of ``fp_b64.hex`` and ``fp_b32.hex`` (8,000 directed and
       random cases in both formats and all rounding modes) through the whole unit, with 10%
       gaps on every port and a trail of three. The directed cases include compares decided
       below each 16-bit slice, every alignment shift near the window edges, and massive
       cancellation that leaves the leading one at every bit of the product.
     - ``issue_to_result_cycles``, ``cycles``
   * - ``+test=west``
     - ``prog_west`` with 25 to 30% gaps, including binary32 results beside the FPR low
       word. Then four short segments meet every ordering duty exactly at its limit: an
       operation in ``a+1`` after a load to its target, a load in ``t+8`` after the
       operation's handshake, an operation in ``a+2`` reading a load, an FPRRD in ``t+7``
       reading an operation's result, and a load and a vector result presented together.
       Two more segments accept a load in ``t+5`` after an operation that reads its
       register, and a vector result to a register below 16 in ``t+5`` after an FPRRD of
       that register. The run fails if any of these is missing.
     - ``issue_to_result_cycles``, ``cycles``
   * - ``+test=config``
     - Every register after reset, write and read back, unlisted addresses, FIR read and
       clear, counters cleared by a write, FPRRD of all 32 FPRs, a binary32 result beside
       its low word, reserved opcodes 12 to 15, CKRD of every slice between retires in
       ``t+1`` and ``t+3`` (so ``compl_ready`` must be low in ``t+2``), injection armed at
       checker numbers above 10, and a one-shot injection at checker 5 around mask changes
       one and two packets ahead (three masked, two recovering), and one at the masked load
       port checker. A masked load parity error then leaves an entry with bad parity whose
       retire rolls its thread back, and a masked completion parity error lets its retire go
       ahead as received. A packet with masked bad issue parity has a load to its first
       operand two cycles behind it, which must not be taken as a write-order violation.
     - ``issue_to_result_cycles``, ``cycles``
   * - ``+test=inject``
     - A one-shot injection at each checker 0 to 10, then bad parity driven on the issue,
       load (data and control), vector (data and control) and completion (tag and thread)
       ports. Then a multiplier residue error with retires of the other thread in E-2, E-1
       and E, an update-buffer error on a thread-0 retire with a thread-1 retire in the next
       cycle (only thread 0 is rolled back), a retire whose tag has one bit flipped under
       the parity of the true tag (once naming no entry, once naming the next entry of its
       thread), an adder residue error on a packet whose first operand is loaded again in
       ``t+5`` (the replayed packet must read the older value), and a packet with one target
       bit flipped under the parity of the true packet, followed one to four cycles later by
       a load to the flipped target (an issue parity recovery, not a checkstop): 24
       recoveries. Each checks the timeline (``status_recovery`` in E+1 to E+16, readies back
       in E+17, the first packet alone), FIR, RECOVERIES, the restored FPRs and checkpoint by
       read-back, the replay of the discarded work, and the rollback of the right thread for
       checker 10. The run fails unless each of these cases met its timing, one completion
       parity error came with retires in E-2, E-1 and E, and one operand parity error with a
       second reader issued right behind the failing one (which must recover, not
       checkstop). Then 1,030 loads with bad data or control parity, each three cycles
       behind the one before, give one recovery each without the read-back. RECOVERIES must
       then read 1,054, which sets bit 10, and clear on a write.
     - ``error_to_replay_cycles`` (worst), ``issue_to_result_cycles``, ``cycles``
   * - ``+test=checkstop``
     - A retire of an unknown tag in the first cycle after reset, sticky injection at the
       load port and at the update buffer (second failure), a second failure on a
       rolled-back thread, a load two cycles after an operation on its register and one four
       cycles after an operation that reads it (write-order violations), an entry with bad
       parity met by a restore, and an update-buffer overflow. In the rollback case a
       thread-1 load taken with bad parity under a mask rolls thread 1 back at its retire,
       the retire of a thread-0 load discarded in E-1 commits first after the restore, and
       the thread-1 load, sent again with bad parity, fails at its retire while thread 1 is
       still armed. The run fails unless that thread-0 commit came inside the armed window.
       After each checkstop the core holds a FIR write on the issue port from S+1, which
       must be accepted in S+2, then sends an operation with bad issue parity, one other
       packet that is not CFGR, CFGR of FIR, RECOVERIES, MASKED and INJECT, and a CFGR of
       FIR with a tag bit flipped under the parity of the true packet. Only the reads may
       answer, the last one with the tag as received, and they must show the FIR with its
       bits 11 to 13 and the record, the counters and INJECT as in S. In the first
       write-order case checker 0 is masked and a one-shot injection at checker 9 is still
       armed at the checkstop. In the second the CFGW that arms an injection at checker 0
       passes WB in S-1, so INJECT must read armed and the CFGW answer must appear in S. The
       run fails unless that answer is due in S and appears. Each case then ends with a
       reset and a short clean program whose read-back also checks that the reset cleared
       FIR and the counters.
     - ``issue_to_result_cycles``, ``cycles``
   * - ``+test=reset``
     - Reset in mid-traffic, falling in a cycle with every valid high and with packets in
       WB in that cycle and the next. Readies must be low from the next cycle and rise
       exactly in X+33, the result of the packet in WB must still appear, and no later one.
       In X+33 the issue and load ports transfer, the vector port in X+34 and the retire
       of the load in X+35 (its earliest legal cycle). The read-back then finds every other
       FPR and checkpoint word zero.
     - ``issue_to_result_cycles``, ``cycles``
   * - ``+test=trail``
     - ``prog_workload`` with a trail of 14, so the core throttles issue by counting
       entries. It prints the packets per cycle that this leaves.
     - ``issue_to_result_cycles``, ``cycles``

Every run has a watchdog: a program that makes no progress for 2000 cycles, a checkstop
that does not come, or 200,000 cycles in all end the run with ``BENCH FAIL``. The twelve
runs of the sign-off take about 4.3 s of simulation on the RTL together, of which the ieee
run (28,000 cycles) and the two inject runs (32,000 cycles each) take 2.7 s. ``+seed=N``
changes the random gaps, registers, threads and data. ``+trace`` prints every cycle's
handshakes and ``+max_errors=N`` lets a run report more than the first eight failures.
Neither is used by the sign-off.

The twelve sign-off runs and seeds 1 to 20 of each of the eight tests pass in the
simulator, and the bench builds in Verilator. The sign-off's bench and coverage checks,
run alone on the same RTL, pass, and the coverage run reached 834 of the 836 RTL lines
(99.8%) and 307 of the 308 branches (99.7%). The two lines left are the saturation of
CORRECTED, which the next section explains. We also ran the checkstop run against a shell
around the RTL that holds ``result_valid`` low in S, and the bench reported the missing
CFGW answer.

What is not checked
-------------------

* ``scan_out`` is not compared, because the netlists carry real chains.
* Counter saturation at 0xFFFF would take 65,535 events and is not reached.
* CORRECTED is only seen at zero, and checkstop cause 11 only through an entry with bad
  parity, because the ports cannot upset a checkpoint word. Every word that the unit
  writes is a codeword, so this bench never exercises the decoder's correction (which data
  bit a nonzero syndrome flips). The upset bench's ``ecc`` runs do, with flips made by the
  macro model, and sign-off runs them as an extra bench (own checks, Upsets).
* The update-buffer parity error of a retire that matches no entry while an entry has
  bad control parity, because the ports cannot write such an entry. The upset check
  covers it.
* ``status_*`` after a checkstop and the readies in S, which the specification leaves
  open.
* A packet in WB in E of a second failure. The model discards it with the rest of the
  work in flight, as the Results section of the interface specification says of work in
  flight when an error is found, but no run has one. Nor does any run have a FIR write
  in WB in S-1.
* A flipped field under bad issue parity is only driven with checker 0 unmasked. With
  the mask set, only a flipped parity bit is driven.
* CHECK_MASK and INJECT are only written with their defined bits, and FPRRD only with
  format 0.

Two mutants of the sign-off draw change no output, so no run can catch them. In the residue
prediction, bit 0 of the shift is ignored in the compare that marks significand bit 47 as
lost (``shift > 157``), and a compare against an odd bound does not depend on that bit. In
the alignment, a bit of the shift forced high in ``shift_raw <= 0`` changes the outcome only
at a shift of exactly 0, where the product-relative and addend-relative window exponents
that the flag selects between are equal. We proved both with a SAT miter of the original
against the mutated logic, with the selected exponent as an output. The same miter finds a
difference when the bit is forced low.

Two more mutants of the draw survive this bench alone and are caught by the upset bench,
which sign-off runs in its port-only form as an extra bench (own checks, Upsets). One
inverts syndrome bit 1 in the compare of data bit 23 in the restore decoder of thread 1,
slice 1. Only a single-bit error in that bit of a restored word shows it, and the ports
cannot make one. The upset bench's first ``ecc`` run, in which the macro model flips each
bit of the words at address 0 in turn, checkstopped at bit 23. The other inverts the
thread match of update-buffer entry 3 in a rollback, so that the entry is dropped when it
belongs to the other thread and kept when it belongs to the rolled-back one. No run of
this bench showed it, and the upset bench's ``rollback`` run, which fills entries 0 to 3
with both threads before the rollback, failed in all four of its cases. In a sign-off run of the design, bench, coverage and
mutants checks with the upset bench, 28 of the 30 mutants of the whole draw were caught
(93.3%, against 26 by this bench alone) and 20 of the 20 of the control draw. The two left
are the datapath mutants above.

One mutant of the control draw also changes no output. It sticks the thread compare of the
rollback term in the commit register's load enable
(``~(rollback & (rollback_thread == c1_thread))``) at one. The rollback acts in E+1, and
a retire can be in C1 in E+1 only if it was accepted in E, where the hold discards it, so
the term never sees a valid retire. Sign-off's own analysis did not decide it within its
time. The assertion ``a_no_retire_rollback`` states it in every bench run, and
``check-retire-in-rollback`` proves it by induction (own checks).

We checked the bench itself against a stub that drives every output low, and against a
shell around the RTL that corrupts one output at a time (a result parity, data or flag
bit, a control parity bit, a ready during recovery, ``status_thread``, the west readies,
``checkstop``, the CKRD hold of ``compl_ready``, ``status_recovery`` and a result output
while ``result_valid`` is low). Every corruption made the run fail.


Release 1.1
-----------

The testbench of release 1.1 is the 1.0 testbench with the patch ``eco/tb.patch``. Its changes
against the sections above are these.

Design, core model
~~~~~~~~~~~~~~~~~~

Write order on each FPR: a load or vector result is accepted eight cycles after an older operation
that targets the register and six after an older packet that reads it. The second duty was five
cycles in release 1.0. It grew by one because a packet that fails the write-back check is replayed
from E = t+8, so a transfer accepted in t+5 would be written in t+7 and survive the recovery, and
the replayed packet would read the new value.

Design, unit model
~~~~~~~~~~~~~~~~~~

The write-order check covers older writers up to WB and older readers up to NR, and leaves out a
packet sent with bad issue parity, masked or not. A load or vector result that passed its port
register under a masked port checker fails its write-stage check in a+2. The model raises checker 10
for it in a+3 unless checker 10 is masked, records the transfer's thread and tag, and rolls back that
transfer's thread. Its entry is written with bad control parity in both cases. With checker 10 masked
the retire of such an entry is dropped, and the entry stays until a rollback of its thread. The
record priority is retire, then the write-back check, then the packet checkers, then the west write
stage, then the west port register.

Runs table, rows that change
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* ``+test=west``: "Two more segments accept a load in ``t+6`` after an operation that reads its
  register, and a vector result to a register below 16 in ``t+6`` after an FPRRD of that register."
* ``+test=config``: "A masked load parity error is then found again by the west write stage, which
  raises checker 10 in a+3 and rolls the load's thread back. In a second case the load port and the
  update buffer are both masked while a load with bad parity is written, so its entry has bad
  control parity and no flag is raised, and the retire of that entry is dropped. Checker 10 is then
  unmasked, and an injected multiplier error of the other thread's operation rolls the load's thread
  back with its restore (a restore rollback, which the run requires exactly once)." The run sees five recoveries and one packet
  blocked at the write-back check.
* ``+test=inject``: the reader case becomes "a write-back error injected into a packet whose first
  operand is loaded again in ``t+6``, the earliest that the write order allows (the load is written
  in E and discarded, and the replayed packet must read the older value)". The run sees 26
  recoveries, then 1,030 more from the loads with bad port parity.
* ``+test=checkstop``: "a load two cycles after an operation on its register and one five cycles after
  an operation that reads it (write-order violations)". In the second case the reading operation
  passes WB in S-1, so its result must appear in S. The rollback case becomes: "a thread-1 load
  taken with bad parity under a masked load port fails its write-stage check, which rolls thread 1
  back. The retire of a thread-0 load two cycles ahead of it falls in E-1 and is sent again, so it
  commits first, and the thread-1 load, sent again with bad parity, fails in its write stage while
  thread 1 is still armed." The case with entries of both threads met by a restore now masks the
  update buffer as well as the load port, because with checker 10 on each write stage would roll its
  own thread back at once.

Upset bench
~~~~~~~~~~~

The upset bench's write run holds sixteen cases. Twelve are the write-back cases of release 1.1
(six variants in each thread). The other four take a vector result to VR 3 with bad parity in its
low byte under a masked vector port. In two of them the write stage raises checker 10 in a+3, and
the recovery rolls the vector's thread back (FIR names the vector, MASKED reads 1). In the other two
the update buffer is masked as well, the retire of the bad entry is dropped (MASKED reads 3), and
an injected multiplier error of the other thread rolls the vector's thread back with its restore
once checker 10 is on again. In every case the vector is then sent again and commits.

Checks of the bench itself
~~~~~~~~~~~~~~~~~~~~~~~~~~

The six-cycle rule was seen to fail on a copy of the patched RTL whose write-order mask ends its
readers at AD: the checkstop run finds no checkstop for the load five cycles after its reader. A copy
that rolls back the other thread after a write-stage failure, and a copy whose write stage never
raises its flag, both fail the config and checkstop runs. A copy whose buffer matches the retire of
an entry with bad control parity fails the config run.

Coverage and mutants
~~~~~~~~~~~~~~~~~~~~

In a sign-off run of the design, bench, coverage and mutants checks on the patched sources, with
the upset bench as an extra bench, the runs reached 905 of the 907 RTL lines (99.8%) and 323 of the
324 branches (99.7%), and the top-level bench alone reached the same. The lines left are the
saturation of CORRECTED. The mutants check caught 28 of the 30 mutants of the whole draw (93.3%,
against 26 by this bench alone) and 20 of the 20 of the control draw. The upset bench caught the
decoder mutant in its first ``ecc`` run and the rollback mask mutant of entry 3 in its ``rollback``
run, as in release 1.0.

The two survivors are the datapath mutants of release 1.0 (the residue prediction's compare
``shift > 157`` with bit 0 of the shift stuck at 0, and bit 10 of the shift forced high in
``shift_raw <= 0`` in the alignment). Neither module changed in release 1.1. We ran the SAT miters
again on the patched sources, and neither mutant changes an output of its module, with the
selected exponent standing for the alignment's flag. The miters find a difference for the
neighbouring mutants (the even bound 158, and the bit forced low).

Sign-off's own analysis now proves that the mutant of the rollback term in the commit register's
load enable changes no output, and replaces it in the draw. The assertion ``a_no_retire_rollback``
and ``check-retire-in-rollback`` still state the same property.


Release 1.4
-----------

The testbench of release 1.4 is release 1.3's bench with the patch ``metal_eco/tb.patch``. Release
1.4 frees the entry of a transfer that failed its write-stage check while checker 10 is masked,
when the retire of that entry is dropped. The bench follows it in its unit model and adds one run.

Design, unit model
~~~~~~~~~~~~~~~~~~

A retire that is dropped under a masked checker 10 frees, at the end of its C2, every entry that had
bad control parity in its C1, the same edge at which a matched retire frees its own entry, and commits
nothing. The core counts its item as retired. The FPR copy keeps the transfer's data until the next
restore, which writes the checkpoint's value there, so the model takes that FPR from the restore
without comparing it with its copy. A retire accepted in E-2 to E is discarded with the rest of the
work, so a drop whose C2 falls in E frees nothing.

Runs
~~~~

``+test=masked_write`` runs six cases, each after a reset, with the load port and the update
buffer masked (CHECK_MASK 0x0404) and one load sent with bad data parity. The load passes its port
register, fails its write stage without a flag and leaves an entry with bad control parity.

.. list-table::
   :header-rows: 1
   :widths: 8 62 30

   * - Case
     - Stimulus
     - Checks
   * - 1
     - The load sits among 32 operations with their loads and 8 vector results of both threads at a
       trail of 14, so the core holds the buffer at the 12 entries that its count allows. After the
       traffic has drained, an injected multiplier error recovers at a trail of 2 with checker 10
       still masked, followed by the read-back.
     - The drop freed the load's entry, the buffer was full at a write edge after the drop, one
       recovery, no checkstop
   * - 2
     - The load's retire at a trail of 2 is dropped, and an injected multiplier error of the other
       thread, on an operation accepted at least eight cycles after the load, recovers with checker
       10 still masked.
     - The drop freed the entry before E, one recovery, no checkstop
   * - 3
     - At a trail of 4 the load's retire falls in E-2 of an injected multiplier error on an operation
       accepted one cycle after the load, so the hold meets the drop in C2.
     - Nothing freed, the restore meets the entry and the unit stops with FIR bit 11, E = a+8
   * - 4
     - Checker 10 is unmasked before the load's retire (trail 14), and an injected multiplier error
       of the other thread comes first.
     - Its recovery rolls the load's thread back, and the load is sent again and commits
   * - 5
     - Trace A of the protocol model's counterexample (``tests/cases/formal/masked_write_leak.txt``):
       ten loads and one vector result of the other thread hold entries at a trail of 40, the failed
       load to F0 retires one cycle after its write, and a vector result to VR0 accepted with that
       retire is written at the edge where the drop frees the load's entry.
     - The retire in a+3, one drop, whose own edge wrote the twelfth entry, no checkstop
   * - 6
     - Trace B: the failed load to F0 retires in a+2, and a vector result to VR0 with bad data parity
       in a+3 recovers with checker 3 in the cycle after the drop's C2. The trace's second fault is
       a load parity error, which the masked load port would hide.
     - E right after the drop's C2, one recovery, no checkstop

``+masked_case=N`` runs case N alone. The core model now takes a retire trail for a single item
(40, 1 or 0 above). Case 3 is the variant of trace B with E in the drop's C2, and case 4 gives the
restore rollback that the config run no longer reaches. In the config run the dropped retire now
frees the load's entry, so the injected error that follows recovers without a rollback. The run
requires no restore rollback and exactly one drop that freed an entry, in place of one restore
rollback. Its program and cycle counts are those of release 1.3 (2,896 cycles, 2,901 with seed 5).

The update buffer's unit bench drives the new ``c1_drop`` input and adds three cases: a drop with
the hold in C2 keeps both poisoned entries, a drop without the hold frees the poisoned entries of
both threads while a WB write takes a freed entry at the same edge, and an entry written in the
drop's C1 is kept. In the upset bench's write run, the two cases of case 17 with the update buffer
masked now expect the injected multiplier error to recover without a rollback, with FIR bit 5 alone
and FPR 3 restored to the checkpoint's zero, before the vector is sent again.

Results
~~~~~~~

All runs were made in the simulator on the sources of ``make GRADE=1ghz_lp_metal_eco grade-source``,
and on release 1.3's RTL with the same bench.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Run
     - Release 1.3 RTL
     - Release 1.4 RTL
   * - ``masked_write`` case 1, seeds 1 to 20
     - Checkstop in cycles 158 to 216, FIR bit 12
     - Pass, buffer full at 4 to 36 write edges after the drop
   * - ``masked_write`` case 2, seeds 1 to 20
     - Checkstop in cycles 75 to 89, FIR bits 11 and 5
     - Pass
   * - ``masked_write`` case 5 (trace A), seeds 1 to 20
     - Checkstop in cycle 62, FIR bit 12
     - Pass, the drop's edge wrote the twelfth entry
   * - ``masked_write`` case 6 (trace B), seeds 1 to 20
     - Checkstop in cycle 54, FIR bits 11 and 3
     - Pass
   * - ``masked_write`` cases 3 and 4, seeds 1 to 20
     - Pass
     - Pass
   * - The twelve sign-off runs of release 1.3
     - Pass with release 1.3's bench
     - Pass, with the same cycle counts
   * - Upset bench, the six sign-off runs
     - Case 17 fails twice (the write run)
     - Pass

The FIR bits on release 1.3 were read from the unit's register in a separate run, because the bench
stops comparing at the first unexpected checkstop. In case 5 on release 1.4 the unit's buffer held
12 entries, the leaked one included, in the drop's C2, and took the vector result's write there
without an overflow. In 3 of the 20 seeds of case 1 the drop's own edge wrote the freed entry into
an otherwise full buffer. ``make check-masked-write-on-1.3`` repeats the refusal of cases 1, 2, 5
and 6 on release 1.3's RTL, and ``make check-unit-update-buffer-metal-eco-selftest`` shows the unit
bench failing on a copy of the buffer whose dropped retire frees its entries under the hold. That
copy also fails case 3 of ``masked_write`` in all 20 seeds (no checkstop). The bench builds in
Verilator 5.046, where all thirteen runs of the release's design.json pass.

What is not checked
~~~~~~~~~~~~~~~~~~~

* A drop with two entries of bad control parity in the buffer. Both are freed, and the retire of the
  second then matches no entry, which the unit stops as an unknown retire. No run has it, and the
  model would report a retire that finds no entry.
* A recovery while the buffer is full. The core model sends discarded work again one item at a time
  and would wait for a free that only a later replayed retire gives, so case 1 lets the traffic drain
  before the injected error.
* A change of CHECK_MASK between a dropped retire's C1 and its C2.

Releases 1.0.1 and 1.5: the repairs
-----------------------------------

Release 1.0.1's bench is release 1.0's with ``reset_eco/tb.patch``, and release 1.5's gains
``compact/tb_repairs.patch`` after its campaign patch. Both new tests drive the ports cycle by cycle
with the bench's engine stopped and check against the cycles of the interface specification. Each
takes the place of a second seed in the sign-off's list of twelve runs.

``+test=reset_in_checkstop`` (both releases) loads 3.0 to FPR 3 of thread 0 and retires it, sends a
retire that matches no entry (checkstop, FIR bit 12), then holds ``rst_n`` low for one cycle r and an
FADD of FPR 3 and FPR 3 valid from X = r+1. Every ready must be low from r+1 to X+32, the FADD must
be taken in X+33 and give +0, and twelve loads after its retire must fill the buffer with no
checkstop. The case is repeated with a reset of two cycles.

``+test=inject_west`` (release 1.5), each case after a reset:

* (a) a load alone and (b) a vector result alone after INJECT = 0x1A: the write stage takes the
  injection, recovery from a+4 with the rollback of the transfer's thread, the FIR's bits 10 and 15
  with its thread and tag, INJECT 0x0A afterwards, and the transfer sent again commits;
* (c) the same load with checker 10 masked: MASKED counts 1, no recovery, and the entry, written as
  received, commits on its retire;
* (d) a retire in C1 and a transfer in its write stage meet a one-shot injection in one cycle: the
  retire takes it, and the transfer is written and committed as usual.

The bench's unit model injects checker 10 at both points, the retire in C1 first, so that the random
``inject`` and ``checkstop`` runs follow the repaired RTL. ``make check-repairs-on-1.0`` and ``make
check-repairs-on-1.4`` run the tests on the RTL before the repairs, where each must fail with its
fault's line, and fail themselves when given the repaired RTL (run 026). Case (d) passes on the RTL
before the repair, which injects only at the retire; two broken copies of the repaired RTL, one that
lets the transfer take the shared one-shot and one that spoils the injected entry's parity, were
caught by (d) and (c).

Not checked: a write stage in E, a transfer whose write stage is exactly t+8 of the CFGW, the FIR's tag
when a sticky injection meets a retire and a transfer in one cycle, and the cycle in which
``checkstop`` falls after the reset.

``+test=inject_on_error`` (both releases, ``reset_eco/tb_inject.patch`` and
``compact/tb_repairs_inject.patch``) holds an injection of checker 4 to a packet that carries a real
error of the same checker. With checkers 2 and 10 masked, a load of 0x3FF0000000001234 to FPR 5 of
thread 0 with bit 0 of ``load_parity`` inverted leaves the FPR copy with a bad parity byte. After
its retire, MASKED is cleared, CHECK_MASK written and INJECT = 0x14 armed, and an FADD of FPR 5 and
FPR 0 to FPR 9 (tag 0x3B) is issued after the CFGW's WB in cycle t.

* Unmasked: recovery from t+8 to t+23 with no rollback, the readies low through it, FIR 0x3B008010
  (checker 4 and the first-error bit, thread 0, tag 0x3B), INJECT 0x04, RECOVERIES 1, and the FADD
  sent again in t+24 answers from the restored FPR 5: +0 in release 1.5, whose masked checker 2
  dropped the load's retire, and 0x3FF0000000001234 in release 1.0.1, whose retire committed it.
* Masked (CHECK_MASK = 0x10): no recovery, MASKED 1, INJECT 0x04, and the FADD answers
  0x3FF0000000001234.

Each case then reads FPR 9, retires the FADD and reads the checkpoint. Before the injection the test
also reads MASKED, FIR and RECOVERIES, to show that FPR 5 holds the bad byte. The test takes the
place of the injection test's second seed in both sign-off lists. ``make
check-inject-before-mend-1.5`` and ``make check-inject-before-mend-1.0.1`` run it on each release's
sources with the injection patch taken back out, where it must fail with "INJECT of checker 4 on a
bad operand: status_recovery 0 in 112, want 1 from 112 to 127" (run 027). The check fails when given
the mended RTL, and the test fails when it expects a MASKED of 2. The random ``inject`` test never puts an injection on an item
that already carries a real error of the same checker, which is how the fault went unseen.
