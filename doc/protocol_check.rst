Protocol check
==============

The commit, retire and recovery protocol of the unit is checked with two Murphi models
in ``murphi/``. Both are explored exhaustively by rumur. ``messages.m`` follows the
transfers between the core and the unit without cycle timing. ``pipeline.m`` steps the
unit cycle by cycle with its tables, as laid down in the interface specification
(sections Update buffer and commit, Checkpoint reads, Recovery, Requests that meet), and
adds only the stalls and bypasses stated there. In both, the core keeps the duties of the
section The core's duties, and anything the unit receives that its state does not allow
(a retire with no matching entry, a write with no free entry, a write-order violation, a
transfer while the readies are low) fails the run. Both models also take a single upset
of an update-buffer entry or of the write-order mask (see Upsets).

Running the check
-----------------

``make -C murphi model`` generates the verifiers, compiles them with ``-O2 -mcx16`` and runs
both. The build goes to ``BUILD`` (default ``../build/murphi``), the thread count is
``THREADS`` (default 4). A run fails unless rumur reports no error.

``make -C murphi variants`` builds eleven copies with one rule broken on purpose (the
switches in the models' first lines) and fails unless every copy gives a counterexample.
This shows that the properties below can fail. Three switches in each model bring back
the update-buffer and write-order rules that held before the upset rules, and
``SINGLE_FAULT`` keeps a run to one fault or upset.

Properties
----------

Both models check the following.

* Ownership: a thread's tag is held by at most one entry, and every written and unretired
  item has exactly one entry. A retire matches exactly that entry, or none when an upset
  has made the entry bad. A retire that matches nothing otherwise is a protocol error.
* Data: outside a checkstop the FPR copy equals the architected state (with one exception
  after two events, see Upsets), and the checkpoint
  overlaid with the valid entries in age order, per register and slice, gives the same
  state. This holds in every state, so in particular right after a restore. The
  checkpoint always equals the retired part of the program, so it equals the program's
  result once everything has retired.
* Order: every FPR write comes from an item younger in program order than the value it
  replaces, and every commit is the oldest unretired item of its thread.
* Deadlock: no state is left without a move, and from every state a state is reachable in
  which every item has retired or the unit has checkstopped (``liveness`` property, in the
  pipeline model only, see below).
* Checkstop: a single fault or upset never ends in a checkstop. After two, a checkstop is
  allowed only for a fault that hit while recovery was armed, or for a restore that uses an
  entry with bad control parity while the other thread is being rolled back for bit 10. A
  protocol error fails the run in every case.
* Replay: after a recovery, the first item of the failed class (the first packet, the first
  retire, the first transfer on the failing west port, or the first retire of the
  rolled-back thread) is the failed item itself, so a stuck fault is caught as a second
  failure. When a recovery also rolls back the thread of a bad entry, the first retire of
  that thread is its oldest item not yet committed. If that thread is the failed item's
  own, the failed class is completed by its first item, whichever it is.

The pipeline model adds these.

* An FPRRD reads FPR 0 of its thread in RF and must get the value that the program gives
  at its place, that is the value written by the youngest older writer of its thread. A
  younger load or vector result that was written before a recovery and kept through it
  fails this check when the FPRRD is sent again.
* An entry is never freed while its retire can still be discarded. With the entry freed at
  the end of C2, a retire accepted in E-2 to E always finds its entry when sent again.
* A checkpoint read in AD never meets a C2 write to the same thread's macros.
* A fault on a packet may also hit later packets until the hold (a bad FPR read by
  several operations). Flags of packets cleared by the hold never register, so such a
  fault ends in one recovery, not a checkstop.
* Recovery stays armed until the failed item has completed, and one more fault while it
  is armed ends in a checkstop.

Models
------

Sizes are the smallest at which the requests still meet.

.. list-table::
   :header-rows: 1

   * - Item
     - ``messages.m``
     - ``pipeline.m``
   * - Threads
     - 2 (symmetric)
     - 2
   * - Items per thread
     - 3
     - 2 for thread 0, 1 for thread 1
   * - Tags per thread
     - 2
     - 1, so the second item of thread 0 takes the tag of the first
   * - Update-buffer entries
     - 2
     - 2, with slots and age
   * - Registers
     - FPR 0 (VR0) and VR16
     - FPR 0 (VR0)
   * - Slices
     - high word and the rest
     - high word and the rest
   * - Writers
     - binary64 and binary32 operations, loads and vector results to VR16
     - binary64 operations, loads and vector results to VR0
   * - Readers
     - none
     - an FPRRD of FPR 0, as the first item of thread 0 only
   * - Faults
     - one, plus one more while armed
     - one (on several packets for a bad FPR), plus one more while armed
   * - Upsets
     - one, in place of the first fault, on any valid entry or on the oldest west transfer
       to FPR 0 of a port
     - one, in place of the first fault, on the entry written in that cycle or on the west
       transfer to FPR 0 accepted in that cycle
   * - Checkpoint reads
     - none
     - one

In ``messages.m`` an item of a thread is sent in program order, and its kind is chosen when
it is first sent. The unit holds the accepted writers in acceptance order. Operations
finish in issue order, west transfers in acceptance order, and an operation never finishes
before a west transfer accepted ahead of it. A fault hits the oldest accepted item of its
class, because every older one has been written by the time its flag could rise. In a
recovery every accepted and unwritten writer and retire is discarded and the restore is one
step.

``pipeline.m`` has the stages RF to WB, the west port stages W1 and W2 with the shared ready,
the commit register C1 and C2, the update buffer with slot and age, the FPR copy, the
checkpoint, the registered flag, the restore counter, the armed state and the replay that
runs alone. Every cycle the core first decides its issue, load, vector and completion
valids and any fault on this cycle's transfers, then the clock moves everything one
cycle. The core counts entries at each future edge from the writes and frees already
scheduled, and reuses a tag once the retire of its earlier holder has been accepted. It
cannot see the flag in E, so it goes on driving the ports in that cycle. The
target-in-flight mask is the OR over the valid stages RF to WB with that thread and
target.

An FPRRD reads FPR 0 in RF, takes no entry and no retire, and completes in WB. The core
accepts a load or vector result to FPR 0 only after every older FPRRD of the thread has
left AD, and the write-order check at the west ports flags a valid FPRRD of that thread in
RF to AD as it does an operation to FPR 0 in RF to WB. The core retires in program order,
so a writer is retired only after every older FPRRD of its thread has given its result.

Upsets
~~~~~~

Each entry keeps its fields as written and the field that an upset has flipped since.
The unit's retire match, overlay and commit use the stored fields, and the properties use
the written ones, so a lost entry fails the ownership property and a wrong commit fails the
commit check. A flipped tag or register field makes the control parity bad. The register
field stands for both the VR and the slice mask, because either upset keeps the entry out
of the overlay of its FPR. In ``messages.m`` a flipped tag takes the other tag value, which
can be that of another live entry of the thread. In ``pipeline.m``, with one tag per thread,
it matches no retire. The thread of an entry is held three times and voted, so one flipped
copy changes nothing, and only the variants with the old rule flip an entry's thread.

An upset of the write-order mask, or of a pipeline field it is built from, shows a
conflict to a load or vector result to FPR 0. With the mask in doubt the transfer's own port
checker rises in the cycle after the handshake, which is the same recovery as a port
parity fault. Any later transfer is accepted in E-1 or E and discarded, or after the
restore, when the upset state is gone.

The upset takes the place of the first fault. One fault may follow it while an entry is
bad, which gives the rollback of a bad entry's thread in a recovery for another cause, or
while recovery is armed. A bit-10 rollback of the other thread leaves a bad entry in place.
If the restore uses it, the unit checkstops, which the checkstop property allows. If the
entry's flipped register hides it from the overlay, the restore writes the thread's FPR 0
from the checkpoint, and the FPR copy property is held off for that thread until the
entry's own retire rolls the thread back. A separate invariant checks that this happens
only after two events.

What is left out
~~~~~~~~~~~~~~~~

The first ``messages.m`` run had three update-buffer entries, vector results to VR0 as well
and no symmetry. With its liveness property it explored 65,083,239 states without an
error in 33 minutes, so it was cut to the sizes above. A vector result to VR0 behaves as a load in this model, and the
pipeline model covers it. The ``messages.m`` state graph has no cycle apart from the final
idle state, because every move advances an item and the faults are bounded, so the check
for states without a move also proves that every item retires. Its ``liveness`` property
was dropped for time.

``pipeline.m`` at two items per thread, with binary32 operations and vector results to VR16,
ran past ten minutes and 50 million states. With an FPRRD allowed as any item of either
thread it explored 26.5 million states in 307 s and was stopped in its liveness proof after
seven minutes. An FPRRD older than a writer of its operand is the smallest case of the
reader rule, and the run keeps only that. The fault class is also cleared when the recovery
starts, because it only matters while the first fault can still spread, and this took the
run from 15,433,281 to 12,731,572 states. The run leaves out:

* binary32 operations, VR16 results and an FPRRD after the first item of thread 0 (switch
  ``FULL_KINDS``), so the read-after-write duties (an FPRRD issued seven cycles after an
  operation to its operand and two cycles after a west transfer to it) are not exercised,
* a second item of thread 1 and a second tag per thread,
* cycles E+3 to E+16, folded into one step because every stage is empty and every ready is
  low in them,
* operand reads of the arithmetic operations, configuration packets, mask and injection
  timing, reset and the FIR,
* a fault on a checkpoint read, and the replay of a discarded checkpoint read,
* the exemption of a packet with bad issue parity from the write-order check, which matters
  only when the core breaks its duties.

An operation that reads FPR 0 and writes another FPR meets the reader rule exactly as an
FPRRD does. With one tag per thread, however, the younger load could not take its tag
until that operation had been retired, long after its AD cycle, so the FPRRD stands for
every reader.

For the upsets both models leave out:

* a flipped thread copy, which the vote hides, and two flips in one entry,
* a flip of a slice-mask bit on its own, which the register flip stands for,
* checker masks, so the cases of a masked checker 2, 3 or 10 are not covered,
* an upset that is not the first event, and a second fault after an upset once no entry is
  bad and recovery is disarmed,
* in ``pipeline.m``, an entry upset later than the cycle in which the entry is written, and
  an upset of a pipeline field that raises checker 9 in CK as well as the doubt,
* upsets of the WB and west write registers after their checks, of the valid, age and commit
  registers of the update buffer, and of the registered write-order violation.

In ``pipeline.m`` the upset counts as a first fault of no class, so that the states after
its recovery are those after a port or update-buffer fault. With the upset counted apart,
as first written, the run explored 24,929,993 states in 972 s with 2 threads.

Neither model sends two items of one thread out of program order, and neither has two
faults in one cycle. ``UB_DEPTH`` is 2 in both, against 11 in the design.

Results
-------

Runs of ``make -C murphi model THREADS=2`` (rumur 2025.02.02). The run took 1,071 s in
all. Before the upset rules the same command gave 2,408,942 states in 94 s and 12,731,572
states in 396 s, and with 4 threads 45 s and 238 s.

.. list-table::
   :header-rows: 1

   * - Model
     - States
     - Rules fired
     - Time
     - Result
   * - ``messages.m``
     - 5,406,484
     - 11,404,778
     - 260 s
     - no error
   * - ``pipeline.m``
     - 17,925,580
     - 21,189,589
     - 758 s, liveness included
     - no error

``make -C murphi variants THREADS=2`` (408 s) gave these counterexamples.

.. list-table::
   :header-rows: 1

   * - Switch
     - Broken rule
     - Failure
   * - ``ROLLBACK_KEEPS_ENTRIES`` (messages)
     - Rollback leaves the thread's entries valid
     - Ownership, the re-issued item's tag is held twice
   * - ``FREE_AT_C1`` (pipeline)
     - Entry freed when the retire enters C2
     - Ownership, an accepted retire has no entry
   * - ``HOLD_THROUGH_RECOVERY`` (pipeline)
     - Core keeps a valid that was not accepted by E
     - The core's entry count goes out of range: a retire held through the recovery names
       a load that the recovery discarded
   * - ``FLAGS_IN_HOLD`` (pipeline)
     - The CK stage registers its flag in E
     - Checkstop on a single fault
   * - ``READERS_UNCOUNTED`` (pipeline)
     - A load or vector result to FPR n waits only for older operations that target n, not
       for older packets that read it
     - Data, the FPRRD sent again reads the younger load's value
   * - ``OLD_ORDER_CHECK`` (both)
     - A conflict with the write-order mask in doubt is a write-order violation
     - Checkstop on a single upset, the load with the false conflict stops the unit
   * - ``OLD_ENTRY_MATCH`` and ``SINGLE_FAULT`` (both)
     - The thread is one bit under the entry parity, a bad entry takes a retire, a miss with
       any bad entry rolls back the retire's thread, and a rollback drops every bad entry
     - Ownership after a single upset: a flipped thread bit puts one thread's entry on the
       other thread's live tag, and the rollback that the next retire of that tag starts
       drops it
   * - ``OLD_RESTORE`` (both)
     - A recovery for another cause does not roll back the thread of a bad entry
     - Checkstop: a tag upset, then a packet error (messages) or a completion parity error
       (pipeline) whose restore uses the bad entry

Counterexamples and tests
-------------------------

Each counterexample is a directed test of the testbench. Cycles count from the first
handshake of the test, all tags are thread-local, and ``INJECT`` is written by a CFGW at
least eight cycles ahead.

Retire discarded in C2
~~~~~~~~~~~~~~~~~~~~~~

With the entry freed as the retire enters C2, a retire whose C2 falls in E loses its entry
and its checkpoint write, and the retire sent again after the recovery matches nothing.

* Cycle 0: load to thread 0, FPR 0, tag 0.
* Cycle 2: retire thread 0, tag 0, with a one-shot injection of checker 1 (completion
  parity). E is cycle 4.
* Expected: ``status_recovery`` in cycles 5 to 20, no checkstop, the entry still valid, FPR 0
  of thread 0 restored to the load data. The retire is sent again in cycle 21 and completes.
  A CKRD of thread 0, slice 0, VR0 after that returns the codeword of the high word of the
  load data.

Valid held through a recovery
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A transfer presented in E and not accepted, if kept valid, is accepted as soon as the
readies return, ahead of the discarded work that the core must send first. Nothing checks
the order of two west writes to one FPR, so the FPR copy and later the checkpoint end with
the older value.

* Cycle 0: load X of thread 1 to FPR 0, tag 0, with a wrong ``load_data`` parity bit. It is
  found in cycle 1, so E is cycle 2.
* Cycle 1: load A of thread 0 to FPR 0, tag 0. It is discarded.
* Cycle 2: the core presents vector result B of thread 0 to VR0, tag 1, younger than A. The
  ready is at the load port in cycle 2, so B is not accepted.
* Kept valid, B is accepted in cycle 19 or 20, ahead of A, which follows X. FPR 0 of thread
  0 then holds A.
* Expected, with the core lowering ``vec_valid`` from cycle 3: ``status_recovery`` in cycles
  3 to 18 with FIR bit 2, X and A sent again from cycle 19 in that order, B presented only
  after A has been accepted. No checkstop, and FPR 0 and, after the retires, VR0 of thread
  0 hold B.

The same holds for tags. A writer presented in E may take the tag of an item whose retire
was accepted in E-2 to E, which is legal before E. That retire is discarded and its entry
stays valid, so a held writer accepted ahead of the retire sent again writes a second
entry with the same tag, and the retire can match both (the ownership failure the model
reports).

Flag of discarded work
~~~~~~~~~~~~~~~~~~~~~~

* Cycle 0: FMADD of thread 0 with a wrong ``issue_parity`` bit. Cycle 1: FMADD of thread 1,
  also with a wrong parity bit. The first flag makes E in cycle 7, when the second packet is
  in CK.
* Expected: the second packet's flag never registers. ``status_recovery`` in cycles 8 to 23,
  FIR bit 0 with thread 0 and the first tag, RECOVERIES 1. The first packet is issued again
  with good parity in cycle 24 and runs alone (``issue_ready`` low in 25 to 31), the second
  follows in cycle 32. No checkstop.

Load ahead of an older reader
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With readers not counted, a load to FPR 0 is accepted two cycles after an older FPRRD of FPR
0 and written two cycles later. The FPRRD fails in CK, so E is t+7. The load was accepted
before E-2 and is kept, the restore overlays its entry on FPR 0, and the FPRRD sent again
reads the load's value. The trace found also has a checkpoint read ahead of the FPRRD and a
load and retire of thread 1, which play no part. As a test:

* Cycle 0: FPRRD of thread 0 of FPR 0, which holds its reset value, with a one-shot
  injection of checker 4 (operand parity). E is cycle 7.
* Cycle 2: load of thread 0 to FPR 0, tag 0, which the old rule allowed. It is written to FPR
  0 and an entry at the end of cycle 4, and E does not discard it.
* Expected: the load is a write-order violation, found in cycle 4, and ``checkstop`` rises in
  cycle 5 with FIR bit 12.
* With the load in cycle 5, the first cycle the rule allows, E discards it with the FPRRD.
  No checkstop, RECOVERIES 1, the FPRRD is sent again in cycle 24 and returns the reset
  value, and the load is sent again from cycle 29.

Rollback leaves entries behind
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* Cycle 0: vector result of thread 1 to VR16, tag 0. Cycle 2: retire thread 1, tag 0, with a
  one-shot injection of checker 10. E is cycle 4.
* Expected: ``status_rollback`` and ``status_thread`` 1 in cycles 5 to 20, the entry
  invalidated. The core sends the vector result again with tag 0 in cycle 21 and retires it
  in cycle 23. No checkstop, and a CKRD of thread 1, slice 0, VR16 returns word 0 of the
  vector data.

Conflict with the mask in doubt
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The old rule stops the unit on a conflict that only an upset of the write-order mask
shows.

* Cycle 0: load of thread 1 to FPR 0, tag 0, with no packet of thread 1 in flight. Flip
  bit 16 of ``order_busy`` (thread 1, FPR 0) at the start of cycle 1, when the port
  register checks the load against it.
* Expected: FIR bit 2 with thread 1 and tag 0, E in cycle 2, ``status_recovery`` in cycles
  3 to 18, RECOVERIES 1, no checkstop. The load is sent again from cycle 19 and written.
* With bit 2 masked: the load is written in cycle 2, MASKED 1, no recovery.
* Old rule: a write-order violation found in cycle 2, ``checkstop`` from cycle 3 with FIR
  bit 12.

Thread bit flipped onto a live tag
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* Cycle 0: vector result of thread 0 to VR0, tag 0, written at the end of cycle 2. Cycle
  2: load of thread 1 to FPR 0, tag 0, written at the end of cycle 4. Flip one copy of the
  thread of the load's entry (the only one under the old rule) in cycle 5.
* Cycle 4: retire of thread 0, tag 0, in C1 in cycle 5. Cycle 5: retire of thread 1, tag 0.
* Expected: both retires commit, no recovery. A CKRD of VR0, slice 0, of each thread returns
  the codeword of its own data.
* Old rule: in cycle 5 the retire of thread 0 matches both entries, one with bad control
  parity, so E is cycle 6 and thread 0 is rolled back. That rollback also drops the load's
  entry, and the retire of thread 1, discarded and sent again, matches nothing: checkstop
  with FIR bit 12.

Bad entry met by a restore
~~~~~~~~~~~~~~~~~~~~~~~~~~

* Cycle 0: load of thread 1 to FPR 0, tag 0, written at the end of cycle 2. Flip bit 0 of
  its entry's tag in cycle 3.
* Cycle 3: retire of thread 1, tag 0, with a wrong ``compl_parity`` bit. E is cycle 5.
* Expected: FIR bits 1 and 10 with thread 1 and tag 0, ``status_recovery`` and
  ``status_rollback`` with ``status_thread`` 1 in cycles 6 to 21, the entry dropped in
  cycle 6, FPR 0 of thread 1 restored to zero. The core restarts thread 1 at the load from
  cycle 22, and its retire disarms bits 1 and 10. No checkstop.
* Old rule: the restore uses the bad entry for FPR 0 in cycle 7, ``checkstop`` from cycle 8
  with FIR bit 11.

With the completion parity error on a retire of thread 0 instead, the record names thread 0
and ``status_thread`` is 1.

Recovery during a replay
~~~~~~~~~~~~~~~~~~~~~~~~

The first pipeline model put the work discarded by a second recovery behind what remained of
the first replay, and the failed packet was then not the first one sent.

* Cycle h: retire of thread 0 with a wrong ``compl_parity`` bit, so E1 is h+2. Packet P of
  thread 1 is issued in h+1 and packet Q of thread 0 in h+2, and both are discarded.
* Cycle h+19: the retire is sent again and completes in h+21, which disarms the recovery.
* Cycle h+20: P is sent again with a wrong ``issue_parity`` bit. It runs alone and makes E2
  in h+27. Q has not been sent again yet.
* Expected: a second recovery, not a checkstop, RECOVERIES 2. The core sends P in h+44 and
  Q after the WB of P, and both complete.

Decisions
---------

The models needed these rules, which the interface specification does not state. They
belong in it.

* A packet whose ``result_valid`` is in E (WB in E-1) has completed. Its entry was written at
  the end of E-1, and it must not be sent again.
* Transfers accepted in E are discarded, so the port registers do not load at the end of E.
* A valid that has not been accepted by E counts as not presented. The core lowers it from
  E+1 and presents it again only after all discarded work, checking its duties again. This
  is a change to the rule that a valid is held until the transfer (see Valid held through a
  recovery).
* The core sends discarded work again in the order of its first handshakes across all
  ports. Within one cycle a retire goes first, then a west transfer, then a packet.
* Work discarded by a recovery while the replay of an earlier one is still going goes ahead
  of what remains of that replay.
* After a rollback the rolled-back thread's discarded work leaves the replay list. The
  thread is issued again in program order from the failed item, and the other thread's
  discarded work, retires included, is sent again as usual.
* Operations that target one FPR are issued in program order, and west writes to one FPR are
  accepted in program order. The duties cover only the order between the two kinds.
* An operation may be issued in the cycle in which an older load or vector result to its
  target is accepted. That load writes first, so the unit does not flag it.
* A writer may take the tag of an item whose retire was accepted in the same cycle or
  earlier. The entry is freed at the end of h+2 and the new entry is written at a+2 or
  t+7, never earlier. If that retire is discarded, so is the writer, because both edges are
  at or after E.
* At one edge a C2 free comes before the writes, and the WB write is older than the west
  write in age.
* The target-in-flight mask is the OR over the valid stages RF to WB with that thread and
  target. A set-and-clear bit per target would drop the second of two operations in flight
  to one FPR.
* Interface protocol errors follow the flags and are not raised for work that the hold
  clears in E.
* A fault that hits while recovery is armed but whose flag rises after the failed item has
  completed starts a new recovery, not a checkstop.
* Through a recovery the west ready stays at the port that held it in E.
* A recovery that rolls back the thread of a bad entry for another cause restarts that
  thread at its oldest item whose retire has not been written, that is, not accepted
  before E-2. The rule for bit 10 names the oldest retire accepted and not written, which
  need not exist in this case.
* If that thread is the failed item's own, the failed item is no longer the first of its
  class to be sent again. The cause stays armed until the first item of its class
  completes, as the arming rules say, and the model does not require that item to be the
  failed one.

Release 1.1
-----------

Release 1.1 (specification, Release 1.1) carries check bits from the last check of each
datum to its write, which changes the commit and recovery protocol. Both models hold a
constant ``RELEASE_1_1``. It is false in the files as they stand, which then give the
release 1.0 models described above with the same state and rule counts.
``make -C murphi model-1.1`` copies both models to ``BUILD_1_1`` (default
``../build/murphi_1_1``) with the constant set and runs them. ``make -C murphi variants-1.1``
builds there the eleven variants above and nine of release 1.1, all with the constant set, and
fails unless every copy gives a counterexample.

Changes
~~~~~~~

With the constant set the models change as follows.

* Write-back check (``pipeline.m``). The packet in WB may fail its check, which stands for
  an upset of the CK result register or of the WB register. It still writes its FPR copy,
  with a wrong value, and takes a slot at that edge, but it writes no entry, gives no result
  and does not complete. Its flag is registered at the end of WB, so E is ``t+8``. The packet
  is the oldest of the discarded work, and recovery stays armed until it has passed WB.
* Readers (``pipeline.m``). The core accepts a load or vector result to FPR 0 only after every
  older FPRRD of its thread has left NR, and the write-order check flags an FPRRD of that
  thread in RF to NR.
* West write stage (both). A west write may fail its check with a flipped data bit, which
  puts a wrong value into its own thread's FPR copy, or with a flipped first thread copy,
  which puts it into the other thread's. The entry is written with bad control parity.
  Checker 10 rises in ``a+3``, and the recovery rolls back the transfer's thread from its
  oldest item that is not committed. This drops the failing entry. Recovery stays armed until
  the first retire of that thread has passed C2. In ``messages.m`` the write and its recovery
  are one step.
* Checker 10 masked (both). As the only event of a run, a west write may fail with a flipped
  data bit and raise no flag. When its retire reaches the match it must find no entry to take.
  The retire is dropped there and the run ends.
* Commit register (both). As the only event of a run, the retire in C2 may take an upset.
  Its check bits make the word correctable at the restore, and thread, register and mask are
  voted, so the word is written as it should be.

The FPR property is held off from a write that failed its check until the restore has
rewritten FPR 0 of both threads, and for good in the thread of a masked failure. A packet in
RF in E is discarded, so no operand read is checked there. A new assertion requires that an
entry which failed its write-stage check is never committed.

In ``messages.m`` the work discarded by a recovery during the replay of an earlier one now
goes ahead of what is left of that replay, as in ``pipeline.m``. A west transfer sent again
after a port error disarms its port's checker when it is written, and it can then fail its
write stage, which starts a new recovery in the middle of the replay. The release 1.0 run
gives the same counts with this change.

Variants
~~~~~~~~

The eleven variants of release 1.0 still give their counterexamples with the constant set.
These variants break the rules of release 1.1.

.. list-table::
   :header-rows: 1

   * - Switch
     - Broken rule
     - Failure
   * - ``NO_WRITE_BACK_CHECK`` (pipeline)
     - An upset of the WB register is written with parity made from it, as in release 1.0
     - Data, the FPR copy holds the wrong value after the WB write
   * - ``READERS_AT_AD`` (pipeline)
     - The readers' duty and their write-order check end at AD, as in release 1.0
     - Data, an FPRRD fails its write-back check in ``t+7`` and, sent again, reads a
       younger west transfer of its thread that was accepted in ``t+5`` and written in
       ``t+7``
   * - ``WRITE_STAGE_NO_ROLLBACK`` (both)
     - A write-stage failure starts a recovery that rolls back no thread
     - Checkstop, the restore meets the failing entry
   * - ``WRITE_STAGE_FROM_TRANSFER`` (messages)
     - The write-stage rollback restarts the thread at the failing transfer
     - An older operation of the thread, discarded by the same recovery, is never sent
       again (the rolled-back thread keeps an older item that is not committed)
   * - ``WRITE_STAGE_GOOD_PARITY`` (both)
     - The failing entry is written with good control parity
     - With checker 10 masked the retire commits the failing entry
   * - ``OLD_COMMIT_REGISTER`` (both)
     - The commit register has no check bits, so an upset word is written as it is
     - Data, the checkpoint holds the upset word

With four threads the first counterexample that rumur reports can differ from run to run,
so the table gives the kind of failure. ``HOLD_THROUGH_RECOVERY``, for example, stops in
either release on the entry count out of range or on a retire out of order, whichever a
thread meets first, and with one thread on the entry count after 713,412 states.

The testbench of release 1.1 drives both sides of the ``READERS_AT_AD`` case. Its checkstop
run expects a write-order violation for a load five cycles behind its reader, and its inject
run replays a reader whose operand is loaded six cycles after it (top-level testbench,
Release 1.1).

``WRITE_STAGE_FROM_TRANSFER`` has no counterpart in ``pipeline.m``. With one tag per thread
an older item of the thread has always committed before the transfer can take the tag, so
the rollback restarts at the transfer either way. A copy of the 1.1 ``pipeline.m`` whose
write-stage rollback starts at the transfer explored the same 20,820,178 states without an
error.

Results
~~~~~~~

We ran ``make -C murphi model``, ``model-1.1``, ``variants`` and ``variants-1.1`` one after
the other with ``THREADS=4`` (rumur 2025.02.02), on a machine shared with layout and
simulation jobs. The release 1.0 counts are those of the table above.

.. list-table::
   :header-rows: 1

   * - Model
     - Release
     - States
     - Rules fired
     - Time
     - Result
   * - ``messages.m``
     - 1.0
     - 5,406,484
     - 11,404,778
     - 126 s
     - no error
   * - ``pipeline.m``
     - 1.0
     - 17,925,580
     - 21,189,589
     - 482 s, liveness included
     - no error
   * - ``messages.m``
     - 1.1
     - 5,777,355
     - 12,504,680
     - 137 s
     - no error
   * - ``pipeline.m``
     - 1.1
     - 20,820,178
     - 24,768,611
     - 533 s, liveness included
     - no error

With generation and compilation the four commands took 650 s, 710 s, 213 s and 374 s.
Every variant gave a counterexample.

What is left out
~~~~~~~~~~~~~~~~

Beyond the points listed for release 1.0, the 1.1 models leave out:

* the write-back check of checkpoint reads and configuration packets, and a flipped thread
  field of the WB register, which writes the other thread's FPR copy,
* a flipped VR number or tag in the west write stage, for which the data case stands,
* under a masked checker 10, a failure with a flipped thread copy or after another event, and
  everything after the dropped retire (the core counts the item as committed while its entry
  stays valid, until a later recovery with checker 10 on rolls the thread back). The 1.4 runs
  take this up (Release 1.4),
* a second upset of a C2 word before it is written again, which is uncorrectable, the
  CORRECTED count, and the raw word that a checkpoint read returns,
* the copies of the load-or-vector bit in the west port register, because a first copy that
  differs from the vote is a port error of the transfer, which the port faults give already,
* flags of two items in one cycle arming two causes. The models arm one, and the
  write-stage failure takes the rollback.

Decisions
~~~~~~~~~

The 1.1 models follow these readings, which the interface specification does not state.

* A west transfer that fails its write-stage check has been written, so it completes the
  armed class of its port (bit 2 or 3). Its checker 10 in ``a+3`` then starts a new recovery.
* A write-stage failure raises checker 10 itself, so the rollback of the one thread with bad
  entries for another cause does not apply to it. A bad entry of the other thread that the
  restore uses stops the unit, as in a rollback by a retire.
* The packet that fails its write-back check still takes a slot at its WB edge, so a west
  write at the same edge needs a second free entry. The core's count already includes it.

Release 1.4
-----------

Release 1.4 frees the entry that a dropped retire used to leave behind (specification, Release
1.1, What stays open). With checker 10 masked, a retire in C1 with good port parity that matches
no entry while its thread holds an entry with bad control parity is dropped as before, and the
drop is now registered into C2 (``retire_drop``). Unless the hold is up in that cycle, every valid
entry with bad control parity then reads as free to every reader of the valid bits and is cleared
at the end of C2, the edge at which a committed retire frees its entry. If the hold is up,
nothing is freed, and the retire sent again after the recovery is dropped again.

Both models hold a constant ``RELEASE_1_4``, false in the files as they stand, so the release 1.0
and 1.1 runs give the counts above. ``make -C murphi model-1.4`` copies both models to
``BUILD_1_4`` (default ``../build/murphi_1_4``) with ``RELEASE_1_1`` and ``RELEASE_1_4`` set and
runs them. ``make -C murphi variants-1.4`` builds there the variant ``DROP_LEAKS`` of each model
and fails unless both give a counterexample.

Changes
~~~~~~~

The 1.4 run keeps checker 10 masked from reset. With checker 10 unmasked no retire is dropped,
so release 1.4 behaves as 1.1 and the 1.1 run covers it. With the constant set the models change
as follows.

* Events. The first event is a west write that fails its write-stage check with a flipped data
  bit, or an upset of the tag or register field of an entry. One fault of another checker may
  follow at any time, before or after the retire: a packet, port or completion parity error, or
  in ``pipeline.m`` a write-back check. Update-buffer parity faults are masked, and upsets of the
  write-order mask and of the commit register make no bad entry, so the run leaves them out.
* Dropped retire. In ``pipeline.m`` the drop travels with the retire into C2. There the bad
  entries are freed ahead of the C1 match and the writes of the cycle, which therefore see them
  free. The core counts the item as committed. In cycle E the retire is discarded with the rest
  and sent again. In ``messages.m`` the drop and the free are one step.
* Restore. A recovery for another cause rolls no thread back for a bad entry, since checker 10 is
  masked. A restore that meets a bad entry before its retire stops the unit with FIR bit 11.
  This is the weakness that release 1.4 keeps, and it needs the second fault.
* Entry count. In ``pipeline.m`` the core counts its entries from the items written and not
  committed, not from the unit's valid bits. The two differ only while an entry has leaked.
  ``messages.m`` counted this way already.

The properties are those of release 1.1 with three changes. A thread whose write never reached
the checkpoint (a masked write-stage failure, or a bad entry whose retire was dropped) is left
out of the data properties, because masking checker 10 gives up that data. The ownership check
skips an entry whose item the core counts as committed, so that a leaked entry, which only the
variant has, runs on to what the unit does with it. A checkstop is allowed for a restore that
meets a bad entry before its retire. Overflow, protocol errors, a checkstop after one event and
the liveness property are checked as before.

``cover`` properties added to copies of the 1.4 ``pipeline.m`` were each reached: a hold in the
C2 of a dropped retire (in 69,876 states), a restore after a drop had freed the entry (73,020), a
full buffer after a drop (389,104), every item retired after a drop (48,768), and a drop in C2
after a restore that left the bad entry out of the overlay (161,021).

Variant
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Switch
     - Broken rule
     - Failure
   * - ``DROP_LEAKS`` (pipeline)
     - A dropped retire frees nothing, as in releases 1.1 to 1.3
     - Update-buffer overflow after a masked write-stage failure, with no other fault
   * - ``DROP_LEAKS`` (messages)
     - As above
     - Checkstop on a restore that meets the leaked entry: a load fails its write stage, its
       retire is dropped, and a packet error follows. With four threads rumur may report a tag
       upset of an entry in place of the load

Results
~~~~~~~

We ran ``make -C murphi model-1.4`` and ``variants-1.4`` with ``THREADS=4`` (rumur
2025.02.02), on a machine shared with other jobs. After the change ``make -C murphi model`` and
``model-1.1`` gave the counts of the tables above, state for state (637 s and 680 s), and
``variants`` and ``variants-1.1`` a counterexample for every variant (278 s and 604 s).

.. list-table::
   :header-rows: 1

   * - Model
     - Release
     - States
     - Rules fired
     - Time
     - Result
   * - ``messages.m``
     - 1.4
     - 5,610,292
     - 10,425,721
     - 103 s
     - no error
   * - ``pipeline.m``
     - 1.4
     - 7,170,380
     - 8,472,576
     - 180 s, liveness included
     - no error

With generation and compilation ``model-1.4`` took 331 s and ``variants-1.4`` 44 s. Both variants
gave a counterexample. The pipeline one came after 12,287 states in that run, and after 449,519
states when built with one thread, which gives the trace below.

Counterexample
~~~~~~~~~~~~~~

The pipeline variant built with one thread reports the trace below, and
``tests/cases/formal/masked_write_leak.txt`` holds it cycle by cycle as trace A. With more
threads rumur may report another trace of the same failure. Cycles count from the first
handshake, CHECK_MASK has bit 10 set, and the model has two entries.

* Cycle 0: CKRD of thread 0, and load L0 of thread 0 to FPR 0, tag 0, accepted. A vector result
  V1 of thread 1 to VR0, tag 0, is accepted in cycle 1.
* Cycle 2: L0 fails its write-stage check on a data bit. It is written to FPR 0 and to an entry
  with inverted control parity, with no flag. Its retire R0 is held off by the CKRD and accepted
  in cycle 3, together with a vector result V0 of thread 0 to VR0 that takes tag 0 again.
* Cycle 4: R0 matches nothing in C1 and is dropped. The retire of V1 is accepted.
* Cycle 5: R0 is in C2, and the core counts L0's entry free at the end of the cycle. V0 is
  written at that edge.
* Releases 1.1 to 1.3: L0's entry and V1's fill the buffer, so V0 overflows it. Checkstop from
  cycle 6 with FIR bit 12 and no record.
* Release 1.4: L0's entry is cleared at the end of cycle 5 and V0 takes it. Both retires commit,
  with no checkstop and no recovery.

With the unit's 12 entries the overflow needs twelve live entries besides the leaked one. The
case file also gives trace B, from a copy of the variant with three entries, where no overflow
can happen. There the dropped retire is followed by a load parity error, and the restore meets
L0's entry (FIR bits 2 and 11) in releases 1.1 to 1.3 and finds it freed in 1.4. With the parity
error one cycle earlier, E falls in the C2 of the dropped retire, nothing is freed, and 1.4 stops
with bit 11 as well.

What is left out
~~~~~~~~~~~~~~~~

Beyond the points listed for releases 1.0 and 1.1, the 1.4 models leave out:

* release 1.4 with checker 10 unmasked as a run of its own, and a CFGW that changes CHECK_MASK
  during a run,
* a masked write-stage failure with a flipped thread copy or after another event, and two bad
  entries at once. The free of a bad entry of the other thread is tested on the reference model
  only,
* update-buffer data parity faults under the mask, and the MASKED count,
* in ``pipeline.m``, a failing west write whose retire meets the hold in C2 and is freed after
  the recovery. Every writer there targets FPR 0, so the restore always meets that entry. An
  entry with a register upset stays out of the overlay, and its retire is dropped and frees it
  after the restore (the last cover above). In ``messages.m`` a vector result to VR16 does the
  same.
