Reference model
===============

The reference model is a Python description of the unit, written from the interface
specification before the RTL. It predicts what the testbenches compare: the result data,
flags and condition code of every packet, and the FPR copy and checkpoint that a sequence of
packets, loads, vector results and retires leaves behind. It runs on the project's Python
(3.11) with NumPy and pytest.

Arithmetic
----------

``model/fp.py`` implements FMADD, FMSUB, FNMADD, FNMSUB, FADD, FSUB, FMUL and FCMP in
binary64 and binary32, in all four rounding modes, with the IEEE rules that the interface
specification fixes (tininess after rounding, default NaN, signed zeros, condition code).
The computation uses integers only:

* An operand is unpacked into a class, a sign, an integer significand and a power-of-two
  exponent. A binary32 operand is the high word of its register.
* The product of the significands is exact, with up to 106 bits.
* The product and the addend are aligned to a window of 3p + 4 bits below the higher of
  the two, where p is the precision. Bits of the lower term that fall below the window are
  replaced by a sticky half-unit. Both terms have their LSB inside the window whenever
  cancellation can be large, so the sticky never changes the rounded result.
* The sum is rounded once with an unbounded exponent, which decides overflow and
  tininess, and once more at the fixed subnormal position when it is tiny.

The entry point is ``fp.execute(op, fmt, rm, a, b, c)``, which takes 64-bit register values
and returns the result port's data, flags and condition code.

Unit state
----------

``model/unit.py`` holds both threads' FPR copies, the update buffer in age order, the
checkpoint (2 threads x 32 VRs x 128 bits), the configuration registers and the recovery
state. Its calls are ``issue``, ``load``, ``vector`` and ``retire``, each with optional
port parity. A packet reads its operands and writes its target and entry in the same call.
A binary32 result writes only slice 0 of the entry and the high word of the FPR.

The model is transaction level. Each call acts at once, and a retire frees its entry at
once. The testbench therefore makes the calls in the order in which the items take effect
and leaves out discarded work until the core sends it again. On an error the model
records the FIR, rolls back a thread where the error calls for it (see Update-buffer
entries), and rebuilds every FPR from the checkpoint overlaid with the valid entries. A
rollback drops every entry of the rolled-back thread. The model also covers masks,
one-shot and sticky injection, the counters, the checkstop causes, checkpoint reads with
the Hsiao check bits of the RTL's encoder, and single and double upsets of checkpoint
words.

After a checkstop ``issue`` executes only CFGR, which answers as usual, and drops every
other packet without a result (it returns ``None``). No checker, injection or counter acts
in checkstop, so the registers read as they were when the unit stopped. ``load``,
``vector`` and ``retire`` raise ``Checkstop`` once the unit has stopped, as for a port whose
ready is low, and the call that causes a checkstop raises it too.

The following depend on cycles and are left to the testbench: which items an error
discards, the first item that a mask or an injection applies to, the ``compl_ready`` gap
of a checkpoint read, the items in flight that a checkstop drops and the cycle in which
``issue_ready`` returns after it, which transfers meet the write-order mask and when the
mask is in doubt (the testbench passes both, see Write-order check), and an update-buffer
overflow caused by the two cycles that an entry stays busy after its retire handshake.

Update-buffer entries
---------------------

An entry holds its thread three times, and the model uses the majority. Its control
parity is one odd parity over the tag, the VR and the slice mask as written. Two calls
upset an entry. ``upset_entry`` spoils its data parity, and ``upset_entry_control`` flips
one bit of its tag, VR or mask, or one copy of its thread (``bit`` selects the copy). A
flipped tag, VR or mask bit makes the control parity bad, and from then on the entry
overlays and commits under the flipped fields. A flipped thread copy is outvoted and
changes nothing.

A retire looks only at valid entries of its thread and tag with good control parity.

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - Retire
     - Outcome
   * - One match with good data parity
     - Commit
   * - One match with bad data parity, or two or more matches
     - Update-buffer parity error (bit 10), rollback of the retire's thread
   * - No match, good port parity, a valid entry of the retire's thread with bad control
       parity
     - Bit 10, rollback of the retire's thread
   * - No match, good port parity, no such entry
     - Interface protocol error (checkstop, bit 12)
   * - No match, bad port parity
     - Completion parity error (bit 1)

With the checker that the retire raises masked, a retire that matches nothing is dropped.
Two matches under a masked checker 10 commit the OR of their VRs, masks and data and free
both entries, as the RTL does. The check that a thread's tags are unique skips entries with
bad control parity, because the core cannot know their stored tag.

A recovery for any cause other than bit 10 that finds entries with bad control parity,
all of one thread T, also rolls back T when checker 10 is not masked. The record holds bit
10 together with the cause's bits, and the thread and tag of the cause's item. The
``Recovery`` entry has ``rollback`` set and ``status_thread`` T. The unit is then armed for
the cause as usual and, on its own, for bit 10 until the next retire of T. With bad entries
of both threads, with checker 10 masked, or in a bit-10 rollback of the other thread, the
bad entries stay. The restore checks the parity of the entries it uses, which are the
youngest of each thread for each FPR and slice, and a bad one checkstops with bit 11. A bad
entry whose flipped VR or mask keeps it out of the overlay is not met. No checkstop follows
then, and its thread's FPR lacks that entry's value until the entry's own retire rolls the
thread back.

Write-order check
-----------------

A write-order violation is a load or vector result to an FPR that an older packet of its
thread has still to write in WB or to read in AD. ``load`` and ``vector`` take two
arguments for it, because both depend on cycles. ``order_conflict`` says that the
write-order mask holds the transfer's FPR in the cycle after its handshake, and
``order_doubt`` that the mask, or a pipeline field it is built from, has bad parity then.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Conflict
     - Outcome
   * - With the mask in doubt
     - Error of the port's own checker (2 for a load, 3 for a vector result), with the
       transfer's thread and tag. The transfer is discarded and the usual recovery follows.
   * - With the mask in doubt and that checker masked
     - Ignored, the transfer is written
   * - With the mask not in doubt
     - The transfer is written and the unit checkstops with bit 12

Release 1.1
-----------

``Unit(release="1.1")`` models the patched RTL of release 1.1 (specification, Release 1.1:
check bits carried to the writes). The default, ``Unit()`` or ``release="1.0"``, behaves
exactly as described above. The release is fixed when the object is made.

In 1.1 the model adds the following.

* The write-back check, checker 14. A packet carries the parity of its result, flags and
  condition code from NR (of its answer from CK for other packets) and of its control fields
  from RF, and WB checks its register against them. A packet that fails gives no result,
  writes no entry and no configuration register, and starts a recovery with FIR bit 14 and
  the thread and tag that its WB register holds. It is armed like the packet checkers and
  has not completed. If the update buffer is full, the failing packet still overflows it,
  and the unit checkstops with bits 12 and 14.
* CHECK_MASK keeps bit 14 (``0x47FF`` with every checker masked), and INJECT with checker
  14 acts on the next packet that passes its CK checks. With bit 14 masked the packet writes
  the carried parity, so its FPR, its entry and its result (``PortResult.parity_good``)
  hold bad parity. A packet that reads that FPR then raises operand parity, and the retire
  of the entry raises bit 10.
* The load-or-vector bit of the west port register in three copies. The port's checker
  follows the vote, and a first copy that differs from the vote is an error of that checker.
* The west write-stage check. The data is checked against its parity as received, tag, VR
  and voted thread against the control parity, and the two kind bits and the first thread
  copy against the vote. A transfer that fails is written, its entry with inverted control
  parity and its FPR to the first thread copy, and then raises bit 10 with a rollback of the
  voted thread, so ``load`` and ``vector`` return False. With checker 10 masked the entry
  stays valid, is never committed, and its retire is dropped. A transfer accepted with bad
  parity under a masked checker 2 or 3 is caught here as well.
* Check bits in the commit register. C2 writes the check bits made in C1, so an upset of
  its data or check bits leaves a correctable word: ``checkpoint`` holds the corrected data
  and ``flipped`` the bit in error, the restore counts it in CORRECTED, and CKRD returns the
  raw word. Thread, VR and mask are voted from three copies.
* The reader duty of six cycles. ``transfer_in_order(cycles, writes)`` says whether a
  transfer accepted that many cycles after the handshake of an older packet of its thread
  keeps the write order: eight cycles behind a packet that targets its FPR, five (1.0) or
  six (1.1) behind one that reads it. The testbench can take ``order_conflict`` from it.

The model also tracks FPR words written with bad byte parity (``fpr_bad``). They come from
the upset calls below and, in 1.1, from a transfer with bad parity that masks let through
both its port checker and checker 10. A restore clears them. In 1.0 a transfer accepted under
a masked port checker is written with good parity, as before.

Three calls plant an upset of one bit in a register past the last check of its data. Each
acts on the next item that reaches the register and is then used up. The same calls work in
1.0, where the register has one copy and no check bits, and show the outcome of 1.0: a wrong
value written with good parity, or a protocol checkstop when the item's retire finds no
entry.

.. list-table::
   :header-rows: 1
   :widths: 30 22 48

   * - Call
     - Register
     - Fields
   * - ``upset_packet(register, field, bit)``
     - ``"ck"``, next packet that passes its CK checks
     - ``result``, ``flags``, ``cc`` of an arithmetic packet, ``answer`` of another
   * -
     - ``"wb"``, the same packet
     - ``opcode``, ``fmt``, ``thread``, ``target``, ``tag``, ``data``, ``flags``, ``cc``
   * - ``upset_transfer(register, field, bit)``
     - ``"port"``, next load or vector result
     - ``kind``, with ``bit`` the copy (0 only in 1.0)
   * -
     - ``"write"``, next transfer that passes the port
     - ``kind`` (copy 0, or copy 1 that holds the port's vote), ``thread`` (copy 0 to 2),
       ``vr``, ``tag``, ``data``
   * - ``upset_commit(field, bit, copy=0)``
     - C2, next retire that commits
     - ``data``, ``check`` (1.1, slice 0 in bits 27:21), ``thread``, ``vr``, ``mask``

The WB stage decodes the opcode as it stands in the WB register, so an upset opcode in 1.0
can turn a result into a configuration write or drop its entry, as the RTL does. The answer
of CKRD, FPRRD and the configuration packets takes its parity in CK from the CK register
itself, so an ``answer`` upset is not seen in either release.

The cycles stay with the testbench, as for 1.0: E is ``t+8`` for checker 14 and ``a+3``
for the write stage, error to replay for checker 14 is 24 cycles, and so the testbench
decides which items the later E discards, which record wins when flags of several items
meet in one cycle, and when MASKED counts.

Release 1.4
-----------

``Unit(release="1.4")`` is release 1.1 with one change. Under a masked checker 10, a retire with
good port parity that matches no entry while its thread holds an entry with bad control parity is
dropped, as in 1.1, and in 1.4 every entry with bad control parity, of either thread, is freed
with it. In 1.1 such an entry stays valid while the core counts it free, so a later write can
overflow the buffer (bit 12) and a later restore can meet the entry (bit 11). CHECK_MASK, the
reader duty of six cycles and everything else are those of 1.1.

The RTL frees the entries at the end of the retire's C2, and frees nothing when that C2 is the E
of a recovery. That retire is discarded and sent again, so the testbench leaves it out until
then, as for any discarded work. A recovery between the failing write and its retire still meets
the entry, in 1.4 as in 1.1.

Test inputs
-----------

``model/gen_vectors.py`` writes the datapath vectors and ``model/gen_programs.py`` the
programs of the top-level testbench. Both use fixed seeds, so the files are the same on
every run. Each file starts with a ``//`` line that names its generator.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - File
     - Contents
   * - ``fp_b64.hex``, ``fp_b32.hex``
     - 4,000 records each. More than half are directed cases, for every operation and
       rounding mode: signed zeros, infinities, quiet and signaling NaNs, the extreme
       subnormal and normal values, exact and massive cancellation, exponent differences
       around 0, 1, p, p + 1, 2p and beyond, ties, results just inside and outside overflow
       and the underflow threshold, results that are tiny before rounding only, products
       below half the smallest subnormal with a zero addend, compares decided below each
       16-bit slice, every alignment shift near the window edges, and cancellation down to
       every product bit. The rest are random bit patterns and random values with biased
       exponents.
   * - ``prog_workload.hex``
     - Loads of all 32 FPRs, then 3,000 operations of both threads, formats and modes.
       Operands are chosen so that the values stay finite and lively.
   * - ``prog_ieee.hex``
     - Every record of both vector files (8,000 cases) through the whole unit. Each loads
       its operands and then issues the operation, so unit results can be compared with the
       datapath vectors.
       A few compares fill the tail, where no loads are left to space the last operations.
   * - ``prog_west.hex``
     - Vector results to every VR and loads to every FPR of both threads, interleaved with
       operations that read them, including binary32 results into registers whose low word
       came from a load or vector result.
   * - ``prog_NAME_ckpt.hex``
     - The checkpoint after every item has been retired: 64 lines of 32 hex digits, thread
       0 VR0 to VR31, then thread 1.
   * - ``prog_NAME_fpr.hex``
     - The final FPR copy: 32 lines of 16 hex digits, thread 0 F0 to F15, then thread 1.

A vector record is one line of 80 hex digits, read into ``logic [319:0]``. The last record
is all zero with bits 39:0 set, and ends the file. In binary32 records every operand has a
random low word, and unused operands are random, because the datapath must ignore them.

.. list-table:: Vector record
   :header-rows: 1

   * - Bits
     - Field
   * - 319:316
     - Operation (0 to 7)
   * - 315:312
     - Format
   * - 311:308
     - Rounding mode
   * - 303:240, 239:176, 175:112
     - Registers A, B and C
   * - 111:48
     - Expected result data
   * - 47:44
     - Expected flags {invalid, overflow, underflow, inexact}
   * - 43:40
     - Expected condition code

A program record is one line of 64 hex digits, read into ``logic [255:0]``. Bits 255:252
give the kind, and an all-zero record ends the program.

.. list-table:: Program record
   :header-rows: 1
   :widths: 12 88

   * - Kind
     - Fields
   * - 1, packet
     - 247:200 ``issue_data``, 199:136 expected ``result_data``, 135:132 expected flags,
       131:130 expected condition code, 129 set when the operation writes an FPR and an
       update-buffer entry
   * - 2, load
     - 248 thread, 247:244 FPR, 243:236 tag, 199:128 ``load_data`` with its byte parity
   * - 3, vector result
     - 248 thread, 247:243 VR, 242:235 tag, 127:0 data (the testbench adds the parity)

The records of a program are in program order. Tags come from one 8-bit counter per
thread that counts every item of that thread, compares included. Where an item of a thread
writes a register (FPR n and VR n are one register for n below 16), every later item of
that thread that reads or writes it is at least eight records later. Every source and
target field counts, also the unused ones and the target of a compare. The spacing does not
cover a load or vector result behind an older packet that only reads its register, and in
``prog_west.hex`` such a transfer can follow its reader by a single record. A testbench that
presents one record per cycle therefore holds these transfers back to meet the reader duty
(five cycles in release 1.0, six in 1.1). Programs hold no configuration packets.

Cross-checks
------------

``tests/test_model_fp.py`` checks the arithmetic against a reference written apart from
it. The reference computes the exact result with ``fractions.Fraction`` and rounds by a
binary search over the ordered bit patterns of the format, with tininess worked out
directly at the smallest normal. It is run on 12,000 random cases per format (bit patterns,
wide exponents, near cancellation, the subnormal range, near overflow, and values within a
few units of the smallest normal), on every pair of 13 special values in every mode and
the triples of these pairs with seven of them as addend, on the directed cases, and on every record of both vector files. Binary64 FMADD in
round to nearest is also compared with ``math.fma`` on 30,000 cases and the vector file's
cases. ``math.fma`` needs Python 3.13, so the test runs it in ``/usr/bin/python3`` when the
running Python lacks it, and fails when neither has it. FADD, FSUB and FMUL are compared with
Python floats in binary64 and with NumPy ``float32`` in binary32. These two comparisons check
the data only.

``tests/test_model_unit.py`` replays every program with a separate, minimal FPR and
checkpoint model and compares the expected results and final state, checks the IEEE
program's results against the exact reference, checks the spacing and tag rules, and tests
the unit model's recovery, rollback, injection, masks, counters, ECC, protocol errors and
the read-out after each checkstop cause. The update-buffer and write-order rules are tested
in both threads: upsets of the tag, VR and mask and of each thread copy, a younger entry
whose flipped tag equals an older live one, two flips that give a live tag with good
parity, a retire that misses while only the other thread has a bad entry, a rollback that
leaves the other thread's bad entry to the restore, the rollback of a bad entry's thread
in recoveries for issue, load and completion parity errors of either thread, a second
error before that thread's next retire, bad entries of both threads or with checker 10
masked, and a write-order conflict with and without doubt and under a mask.

Every check was seen to fail on a bad input. The suite itself flips single bits of
expected data, flags, condition codes, checkpoint and FPR lines, breaks the rounding of the
model, breaks a program's spacing and a load's parity, and hides ``math.fma``, and asserts
that each is caught. The tests of control upsets and of the checkstop read-out fail on a
model with the earlier rules, in which an unmatched retire always checkstops and no call is
accepted in checkstop. We also ran the suite on the model of the rules before thread voting
and the write-order doubt. 46 of the 93 unit tests failed there. For 27 the outcome was wrong:
a flipped thread bit rolled its thread back, an entry with a flipped tag took the retire of
an older live entry, a double match committed, a miss with a bad entry of the other thread
only rolled back the retire's thread, a rollback dropped the other thread's bad entry, and a
recovery that met a bad entry checkstopped with bit 11. The other 19 failed because that
model has one thread bit and no write-order arguments. Outside the suite, we ran the model checks against seven broken
copies of ``model/fp.py`` (tininess before rounding, no sticky, a window of p + 1 bits, +0 for an
exact zero in round toward -inf, underflow without inexact, no invalid for infinity times
zero with a quiet NaN addend, infinity on overflow in round toward zero). Each was caught.

``tests/test_model_unit_1_1.py`` tests release 1.1. It runs the three programs through the
1.1 model and compares every result and the final checkpoint and FPRs with the committed
files. It then plants each upset of the specification's table for release 1.1 in both
releases and checks the outcome.

* CK and WB registers, 11 fields: in 1.0 a wrong value with good parity, or a protocol
  checkstop at the retire for an upset opcode, thread or tag. In 1.1 a recovery with FIR bit
  14, the state as before the packet, and a replay that gives the result of a clean run.
* Port register kind bit: in 1.0 a vector result to VR 20 written as a load into F4 and two
  slices. In 1.1 an error of the port that the vote names, and copies 1 and 2 outvoted.
* Write stage, 11 cases over both ports: in 1.0 a wrong value, a protocol checkstop at the
  retire (thread, tag), a bit-11 checkstop when a restore meets the entry (data in slices 0
  and 1), or a bit-10 rollback at the retire. In 1.1 a bit-10 rollback of the thread, a
  restart from its oldest item that is not committed, and the state of a clean run.
* Commit register: in 1.0 wrong data in the checkpoint, or a word at the wrong VR, thread or
  slice. In 1.1 a corrected word (CORRECTED, and the raw word from CKRD) for a data or
  check-bit upset, bit 11 for a second upset before the word is written again, and each
  copy of thread, VR and mask outvoted.

Further tests cover CHECK_MASK bit 14, injection at checker 14 into every kind of packet,
masked and sticky, an injection that waits behind a discarded packet, a failing packet that
overflows the buffer, a failure while armed, a masked write-back check whose bad parity
reaches a reader and a retire, a masked write-stage failure, parity as received checked in
the write stage, a write-stage failure together with a write-order violation, the reader and
writer distances, and a replayed reader that shows why the reader duty is six cycles.

Each new check was seen to fail. The suite switches off in turn the write-back check, the
write-stage check, the vote of the port register, the check bits from C1, the vote of C2
and the reader duty of six cycles, and asserts that the tests then fail. Outside the suite,
we ran the two unit test files against 22 altered copies of the new model code (among them
an entry not poisoned, CHECK_MASK without bit 14, a failing packet that takes no place in
the buffer, the answer's parity made before its upset, the FPR written to the voted thread
and C2 control not voted). Each was caught. In a first round one of them, a flag not
recorded when the same transfer also checkstops, was not caught, and a test was added for
it.

``tests/test_model_unit_1_4.py`` tests release 1.4 on the two traces of the protocol check
(Protocol check, Release 1.4). With two entries, the write that follows the dropped retire
overflows the buffer in 1.1 (FIR bit 12 and no record) and is written in 1.4, where both later
retires commit. A load parity error after the dropped retire stops 1.1 with bits 2 and 11, while
1.4 recovers and commits the load sent again. For the hold in C2, a vector result to VR20 fails
its write stage, a load parity error of the other thread discards its retire, and the restore
leaves the entry alone. The retire sent again is dropped, which frees the entry in 1.4 and leaves
the next write to overflow in 1.1. Further tests cover the mask and reader rule of 1.4, a
recovery before the retire, which still stops 1.4 with bit 11, a write-stage failure with
checker 10 unmasked, the free of a bad entry of the other thread, and a retire with bad port
parity under masked checkers 1 and 10, which frees nothing. With the free switched off the tests
of 1.4 fail, which the suite asserts.

Result of the last run (Python 3.11.7, pytest 9.2.0, NumPy 2.4.6, ``math.fma`` from Python
3.13.5)::

    $ python3 -m pytest -q tests
    239 passed in 70.01s (0:01:10)

Not run: the datapath and top-level testbenches against these files, which is the job of
the simulator runs, and any comparison of the update-buffer and write-order rules of the
model, or of its release 1.1 and 1.4 checks, with the RTL in simulation. ``math.fma`` does not cover flags, the directed modes or binary32, which
rest on the exact reference alone.

Regenerating
------------

::

    python3 model/gen_vectors.py
    python3 model/gen_programs.py

Both write into ``tests/cases/`` (``--out DIR`` writes elsewhere). The tests fail when a
committed file differs from what its generator writes now, so a change to the model or a
generator is committed with the files it changes.
