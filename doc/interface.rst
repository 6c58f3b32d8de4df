Interface specification
=======================

Floralarch-FPU takes decoded operations from the core's issue queue, loads and vector
results on its west edge, and retires finished results into its checkpoint when the core's
completion port says so. This note gives everything that can be seen at the ports and
through the configuration registers. A testbench written from it alone must be able to
predict every output bit in every cycle.

Cycles are counted from the rising edge at which a handshake happens. Cycle ``t`` is the
cycle in which ``issue_valid`` and ``issue_ready`` are both high, and the operation's stages
are IS (``t``), RF (``t+1``), M1, M2, AD, NR, CK (``t+6``) and WB (``t+7``).

Ports
-----

Every port is synchronous to ``clk``. Every ready output comes straight from a flop.

.. list-table::
   :header-rows: 1
   :widths: 22 6 8 64

   * - Port
     - Dir
     - Width
     - Use
   * - ``clk``
     - in
     - 1
     - Clock, 1176 ps in functional mode, 10 ns in scan shift
   * - ``rst_n``
     - in
     - 1
     - Reset, active low, synchronous
   * - ``issue_valid``, ``issue_ready``
     - in, out
     - 1, 1
     - Issue handshake
   * - ``issue_data``
     - in
     - 48
     - Operation or configuration packet (layout below)
   * - ``issue_parity``
     - in
     - 6
     - Odd parity of each byte of ``issue_data``
   * - ``compl_valid``, ``compl_ready``
     - in, out
     - 1, 1
     - Retire one update-buffer entry
   * - ``compl_thread``, ``compl_tag``
     - in
     - 1, 8
     - The entry to retire
   * - ``compl_parity``
     - in
     - 2
     - Bit 0 over ``compl_tag``, bit 1 over ``compl_thread``
   * - ``result_valid``
     - out
     - 1
     - One result, compare outcome or configuration answer
   * - ``result_thread``, ``result_tag``
     - out
     - 1, 8
     - Taken from the packet
   * - ``result_data``, ``result_parity``
     - out
     - 64, 8
     - Result and the odd parity of each of its bytes
   * - ``result_flags``
     - out
     - 4
     - IEEE flags: bit 3 invalid, bit 2 overflow, bit 1 underflow, bit 0 inexact
   * - ``result_cc``
     - out
     - 2
     - Condition code
   * - ``result_ctl_parity``
     - out
     - 2
     - Bit 0 over ``result_tag``, bit 1 over {``result_thread``, ``result_flags``, ``result_cc``}
   * - ``status_recovery``
     - out
     - 1
     - Recovery in progress
   * - ``status_rollback``, ``status_thread``
     - out
     - 1, 1
     - The recovery rolls back a thread, and which one
   * - ``checkstop``
     - out
     - 1
     - Unrecoverable error, held until reset
   * - ``load_valid``, ``load_ready``
     - in, out
     - 1, 1
     - Load data to an FPR
   * - ``load_thread``, ``load_reg``, ``load_tag``
     - in
     - 1, 4, 8
     - Thread, FPR number and tag of the load
   * - ``load_data``
     - in
     - 72
     - Bits 63:0 data, bit 64+i the odd parity of data byte i
   * - ``load_ctl_parity``
     - in
     - 2
     - Bit 0 over ``load_tag``, bit 1 over {``load_thread``, ``load_reg``}
   * - ``vec_valid``, ``vec_ready``
     - in, out
     - 1, 1
     - Result of the vector unit
   * - ``vec_thread``, ``vec_reg``, ``vec_tag``
     - in
     - 1, 5, 8
     - Thread, vector register number and tag
   * - ``vec_data``, ``vec_parity``
     - in
     - 128, 16
     - Data, and the odd parity of each byte (bit i over bits 8i+7:8i)
   * - ``vec_ctl_parity``
     - in
     - 2
     - Bit 0 over ``vec_tag``, bit 1 over {``vec_thread``, ``vec_reg``}
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 8, 8
     - Eight scan chains; ``scan_out`` is low until scan is inserted

Parity is odd everywhere: a parity bit is the complement of the XOR of the bits it covers.
Byte i of a word is bits 8i+7 to 8i.

Handshakes
----------

A transfer happens in a cycle in which valid and ready are both high. The core may raise
valid at any time and must hold it and the data until the transfer. Outside reset,
recovery and checkstop the readies behave as follows.

* ``issue_ready`` is high in every cycle, except during the replay of a recovery (see
  Recovery).
* ``load_ready`` and ``vec_ready`` share one write path, so at most one of them is high in a
  cycle. If ``load_valid`` and ``vec_valid`` are both high in a cycle, the ready goes in the
  next cycle to the port that did not hold it. If only one of them is high, the ready goes
  to that port. If neither is, the ready stays where it is. After reset the ready is at the
  load port. The place of the west ready follows this rule in every cycle outside the reset
  sequence, also while the readies are low.
* ``compl_ready`` is high in every cycle except the one that a checkpoint read reserves
  (see Checkpoint reads).

Every ready is low from the cycle after ``rst_n`` is first sampled low until the reset
sequence ends, and from the cycle after an error until the restore ends. After a checkstop
only ``issue_ready`` returns, for reading the configuration registers (see Checkstop).

Issue packets
-------------

.. list-table::
   :header-rows: 1
   :widths: 14 20 66

   * - Bits
     - Field
     - Use
   * - 47:44
     - opcode
     - 0 to 7 arithmetic, 8 to 11 configuration, 12 to 15 reserved
   * - 43
     - format
     - 0 binary64, 1 binary32
   * - 42:41
     - rounding mode
     - 0 nearest even, 1 toward zero, 2 toward +inf, 3 toward -inf
   * - 40
     - thread
     - 0 or 1
   * - 39:36
     - A
     - First source FPR
   * - 35:32
     - B
     - Second source FPR
   * - 31:28
     - C
     - Third source FPR
   * - 27:24
     - T
     - Target FPR
   * - 23:16
     - tag
     - Returned with the result, and names the update-buffer entry
   * - 15:0
     - data
     - Write data of a configuration write, ignored otherwise

.. list-table:: Opcodes
   :header-rows: 1
   :widths: 8 12 40 40

   * - Code
     - Name
     - Result
     - Writes
   * - 0
     - FMADD
     - A x B + C
     - FPR T, one update-buffer entry
   * - 1
     - FMSUB
     - A x B - C
     - FPR T, one entry
   * - 2
     - FNMADD
     - (-A) x B - C
     - FPR T, one entry
   * - 3
     - FNMSUB
     - (-A) x B + C
     - FPR T, one entry
   * - 4
     - FADD
     - A + B
     - FPR T, one entry
   * - 5
     - FSUB
     - A - B
     - FPR T, one entry
   * - 6
     - FMUL
     - A x B
     - FPR T, one entry
   * - 7
     - FCMP
     - Condition code of A against B, data 0
     - Nothing
   * - 8
     - CFGW
     - Writes configuration register ``issue_data[39:32]`` with ``issue_data[15:0]``, answers with data 0
     - The register
   * - 9
     - CFGR
     - Reads configuration register ``issue_data[39:32]``
     - Nothing
   * - 10
     - CKRD
     - Reads the checkpoint word of this thread, slice ``issue_data[38:37]``, vector register ``issue_data[36:32]``
     - Nothing
   * - 11
     - FPRRD
     - Reads all 64 bits of FPR A of this thread, whatever the format bit
     - Nothing
   * - 12 to 15
     - reserved
     - Data 0, flags 0, code 0
     - Nothing

The arithmetic operations follow IEEE 754-2019. FMADD to FNMSUB are single fused
multiply-adds with the signs applied to the operands and one rounding. FMUL has no addend.
Subnormal operands and results are handled in full. The remaining choices that the
standard leaves open are these.

* Every NaN result is the default quiet NaN, 0x7FF8000000000000 in binary64 and 0x7FC00000
  in binary32. Payloads are not propagated.
* Tininess is detected after rounding. Underflow is raised only when the result is tiny and
  inexact.
* Invalid is raised for a signaling NaN among the used operands, for infinity times zero
  (also when the addend is a quiet NaN) and for the effective subtraction of infinities.
* An exact zero sum is +0, or -0 when rounding toward -inf, unless both addends are zeros
  of one sign, which gives that zero.

A binary32 operand is the high word (bits 63:32) of its FPR, and the low word is ignored. A
binary32 result is written to the high word of the target, and the target's low word keeps
its value. On the result port a binary32 result stands in bits 63:32 with bits 31:0 zero.
FMADD to FNMSUB read A, B and C. FADD, FSUB, FMUL, FCMP and FPRRD read only the operands
that they use, and only these are checked for parity.

The condition code of an arithmetic result is 0 for zero, 1 for negative, 2 for positive
and 3 for NaN. FCMP is a quiet comparison: 0 equal, 1 A less than B, 2 A greater than B,
3 unordered. It raises invalid only for a signaling NaN and writes no FPR.

Results
-------

Every packet accepted gives exactly one result, eight cycles after its handshake
(``result_valid`` in ``t+8``), in issue order. ``result_thread`` and ``result_tag`` are the
packet's. ``result_parity`` is computed from ``result_data``. Configuration answers,
checkpoint reads and FPRRD have flags 0 and code 0. An operation in flight when an error
is found is discarded and gives no result (see Recovery).

Update buffer and commit
------------------------

Every arithmetic result other than FCMP, every load and every vector result writes one
update-buffer entry, which waits for the core to retire it. An entry holds the thread, the
tag, the vector register number, a mask of the 32-bit word slices written, the data and its
parity. Slice s of a vector register is bits 127-32s to 96-32s, so an FPR is slices 0 and 1
of the vector register with its number.

.. list-table::
   :header-rows: 1

   * - Writer
     - Register
     - Slices
     - FPR copy
     - Entry written at the end of
   * - Operation, binary64
     - T
     - 0, 1
     - FPR T
     - ``t+7`` (WB)
   * - Operation, binary32
     - T
     - 0
     - High word of FPR T
     - ``t+7``
   * - Load accepted in cycle ``a``
     - ``load_reg``
     - 0, 1
     - ``load_reg``
     - ``a+2``
   * - Vector result accepted in ``a``
     - ``vec_reg``
     - 0 to 3
     - Slices 0 and 1 when ``vec_reg`` is below 16
     - ``a+2``

The FPR copy is written at the same edge as the entry. The core retires an entry by its
thread and tag on the completion port. A retire accepted in cycle ``h`` is matched in
``h+1`` (C1), where the entry's parity and the port's parity are checked, and in ``h+2`` (C2)
the slices in its mask are encoded (39,32) SEC-DED and written to the thread's checkpoint
macros at the entry's register number. The entry is freed at the end of ``h+2`` and can be
written again at that same edge. In release 1.0 an entry's control parity is made at the
write from the fields as received.

An item can be retired from its result cycle on, which is ``t+8`` for an operation and
``a+2`` for a load or vector result. The trail of an item is the number of cycles from its
result cycle to its retire handshake. An entry is therefore busy for the trail plus three
cycles, and ``UB_DEPTH`` entries carry one item per cycle at a trail of at most
``UB_DEPTH`` minus 3. The depth of 12 carries one operation per cycle at a trail of up to
nine.

Checkpoint array
----------------

The checkpoint holds both threads' 32 vector registers of 128 bits in eight 32-word by
46-bit macros, one for each thread and word slice, addressed by the register number. Bits
38:0 of a word hold the codeword, data in bits 31:0 and check bits in 38:32. Bits 45:39 are
written as zero and are not read by the restore. The code is a Hsiao (39,32) code: check bit
i (word bit 32+i) is the XOR of the data bits selected by mask i below, so every data bit is
covered by exactly three check bits. An all-zero word is the codeword of zero.

.. list-table::
   :header-rows: 1

   * - Check bit
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
   * - Data mask
     - 0x00003FFF
     - 0x007FC01F
     - 0x0F83C1E1
     - 0x719C4E22
     - 0xB664B244
     - 0xDAA91488
     - 0xED522910

The restore corrects a word with one bit in error and does not write the corrected word
back, so the same upset is corrected again at the next restore.

Checkpoint reads
----------------

CKRD reads the word of its thread and slice at its register number in its AD cycle
(``t+4``) and answers with the raw 46-bit word in ``result_data[45:0]`` (bits 63:46 zero). It
sees every commit whose C2 came before ``t+4``. Because the macros are single-ported, the
retire handshake whose C2 would fall in ``t+4`` is not offered: ``compl_ready`` is low in
``t+2``, the M1 cycle of the read. A retire is never deferred once accepted.
A packet whose opcode, format, thread and target fail their parity in AD reads no macro,
so that an upset opcode never takes the macros from a commit. Checker 9 flags it in CK.

Configuration registers
-----------------------

CFGW acts in its WB cycle ``t+7``. CFGR reads in its WB cycle and answers with the register
in ``result_data[31:0]``, bits 63:32 zero. Addresses not listed read as zero and ignore
writes. Counters saturate at 0xFFFF and are cleared by any write. Bits that a register's row
does not list are not stored and read as zero. A write clears a counter even in a cycle in
which it counts.

.. list-table::
   :header-rows: 1
   :widths: 10 18 72

   * - Address
     - Name
     - Contents
   * - 0x00
     - CHECK_MASK
     - Bits 10:0: a one masks the recoverable checker of that number
   * - 0x01
     - INJECT
     - Bits 3:0 checker number (0 to 10), bit 4 armed, bit 5 sticky
   * - 0x02
     - FIR
     - Fault-isolation register, set by the checkers; a write of any value clears it
   * - 0x03
     - RECOVERIES
     - Number of recoveries started
   * - 0x04
     - MASKED
     - Number of cycles in which a masked checker fired on valid work
   * - 0x05
     - CORRECTED
     - Number of checkpoint words corrected during a restore (up to four in each restore
       cycle)

.. list-table:: FIR as read
   :header-rows: 1

   * - Bits
     - Contents
   * - 13:0
     - Checker bits (table below). Bits 0 to 10 record the checkers of the first error since
       reset or clear, all that fired in that cycle. Bits 11 to 13 are set by each checkstop
       cause.
   * - 15
     - A record is held
   * - 16
     - Thread of the first error
   * - 31:24
     - Tag of the first error

A mask written by CFGW in ``t+7`` applies to flags registered from the end of ``t+8``. The
packet issued right after the CFGW is therefore still checked under the old mask in its CK
cycle, and the second one after it under the new mask. A masked checker raises no flag and
counts in MASKED. MASKED counts a cycle once, however many masked checkers fired in it.

Injection
~~~~~~~~~

An armed INJECT makes its checker fire on the next item that reaches the checker's
injection point from ``t+8`` of the CFGW on. It never changes data, only the check. A
one-shot injection clears bit 4 when it has acted. A sticky one acts on every such item
until it is written again. Only an item that is valid and not being discarded in that cycle
takes an injection. An injection at a masked checker still acts (and a one-shot one clears)
but raises no flag, and counts in MASKED. Checker numbers 11 to 15 inject nothing. A CFGW
to INJECT in the cycle in which a one-shot injection acts writes its value, and the clear is
lost.

Checkers
--------

.. list-table::
   :header-rows: 1
   :widths: 6 24 34 18 18

   * - Bit
     - Checker
     - Items and injection point
     - Found in
     - Flag high in (E)
   * - 0
     - Issue parity
     - Every packet, in RF
     - ``t+1``
     - ``t+7``
   * - 1
     - Completion parity
     - Every retire, in C1
     - ``h+1``
     - ``h+2``
   * - 2
     - Load parity (data and control), and the write-order mask in doubt
     - Every load, in its port register
     - ``a+1``
     - ``a+2``
   * - 3
     - Vector parity (data and control), and the write-order mask in doubt
     - Every vector result, in its port register
     - ``a+1``
     - ``a+2``
   * - 4
     - Operand parity
     - Every arithmetic operation and FPRRD, on its used operands, in M1
     - ``t+2``
     - ``t+7``
   * - 5
     - Multiplier residue
     - Arithmetic operations other than FCMP, injected in M1
     - ``t+6``
     - ``t+7``
   * - 6
     - Adder residue
     - As bit 5
     - ``t+6``
     - ``t+7``
   * - 7
     - Normalize predicted parity
     - As bit 5
     - ``t+6``
     - ``t+7``
   * - 8
     - Round predicted parity
     - As bit 5
     - ``t+6``
     - ``t+7``
   * - 9
     - Pipeline control parity (opcode, thread, target, tag)
     - Every packet, injected in CK
     - ``t+6``
     - ``t+7``
   * - 10
     - Update-buffer parity, data and control
     - Every retire, in C1
     - ``h+1``
     - ``h+2``
   * - 11
     - Uncorrectable checkpoint word in a restore
     - Checkstop
     -
     -
   * - 12
     - Interface protocol error
     - Checkstop
     -
     -
   * - 13
     - Second failure
     - Checkstop
     -
     -

The checks of a packet travel with it and are registered together at the end of CK, so the
item whose flag rises is the oldest one in flight. A flag registers only for work that is
valid and is not being discarded in that cycle, so work discarded by one error cannot raise
a second. Checker 9 also covers the format bit, which selects the FPR word enables and the
entry's slice mask. Operand parity checks all eight bytes of each used operand, binary32
included.

When flags of several items rise in one cycle, the FIR's thread and tag and
``status_thread`` name the retire (bits 1 and 10) first, then the packet (bits 0 and 4 to 9),
then the load or vector result (bits 2 and 3).

Interface protocol errors are these, and each stops the unit at once. An overflow is found
in the write cycle (WB or the west write cycle ``a+2``), an unknown retire in C1 and a
write-order violation in ``a+2``, where the load or vector data is still written.

* an update-buffer write for which no entry is free,
* a retire with good port parity whose thread and tag match no entry while every valid
  entry of its thread has good control parity (a retire with bad port parity is a
  completion parity error instead, and if that checker is masked the retire is used as
  received and one that matches no entry is dropped; with an entry of its thread with bad
  control parity the retire is an update-buffer parity error, see Recovery, or is dropped
  if checker 10 is masked),
* a load, or a vector result to a register below 16, accepted in cycle ``a`` for FPR n of
  thread h while a packet of thread h accepted before ``a`` either targets n and writes an
  FPR (FCMP and the configuration packets do not) and has not finished its WB cycle by
  ``a-1``, or reads n and has not finished its AD cycle by ``a-1`` (a write-order
  violation).

The unit builds the write-order check from a registered mask of the targets and read
operands of the packets in flight. Each packet carries parity over its thread, target and
write flag, and over its read operands, from RF to the last stage that the mask takes them
from, and the mask register has a parity bit of its own. A conflict that the west port
register finds in ``a+1`` while the mask or a field it was built from has bad parity is not
a write-order violation: it raises the transfer's own checker (bit 2 for a load, bit 3 for a
vector result) in ``a+1``, so that the transfer is discarded with the rest of the work in
flight and sent again, and the upset field goes with the discarded packets. If that checker
is masked, the conflict is ignored and the transfer is written. A single upset in the mask
or in a packet's fields therefore never stops the unit, and a violation by the core that
coincides with such an upset can go unseen.

A packet reads the FPRs that its opcode uses: A, B and C for FMADD to FNMSUB, A and B for
FADD, FSUB, FMUL and FCMP, and A for FPRRD. A packet with bad issue parity
(``issue_parity`` wrong for its ``issue_data``) is left out of the write-order check in
every stage, also when checker 0 is masked, because its fields cannot be trusted. A single
wrong bit on the issue port therefore never stops the unit. Leaving the packet out can only
hide a violation by the core. With checker 0 unmasked the packet is discarded by its own
error and sent again.

Recovery
--------

Cycle E is the first cycle in which a registered flag is high. In E every valid bit in the
pipeline, the west port stages and the commit stages is cleared, update-buffer writes and
frees are blocked, the macro write enables are held low and the restore reads start.

Discarded work is every packet whose result had not appeared by E (a result in E
counts as complete), every load and vector result accepted in E-2, E-1 or E, and every
retire accepted in E-2, E-1 or E. Its effects are undone: it wrote no FPR, no entry and no
checkpoint word, and a configuration write did not act. The core must send all discarded
work again, in its original order, once the readies return.

A transfer that was presented but not accepted by E counts as not presented. The core must
drop such a valid from E+1 at the latest and present it again only after all discarded work
that is older than it. Otherwise a younger load held through the recovery would be accepted
ahead of the discarded older one, and the FPR would end with the older value.

``status_recovery`` is high in E+1 to E+16 and every ready is low in those cycles.
``status_thread`` gives the thread recorded for the error, and ``status_rollback`` is high
with ``status_recovery`` when a thread is rolled back. While ``status_rollback`` is high,
``status_thread`` names the rolled-back thread. Both are low whenever
``status_recovery`` is low. RECOVERIES counts each recovery in E.

The restore reads address k of slices 0 and 1 of both threads in E+k (k from 0 to 15),
corrects each word, overlays the valid update-buffer entries of its thread for that
register and slice from oldest to youngest, and writes FPR k of both threads at the end of
E+2+k. The overlay checks the parity of the slices it uses, 0 and 1. The readies return in E+17, and the first
packet accepted then reads the restored FPRs.

The first packet accepted after any recovery runs alone: ``issue_ready`` is low from the
cycle after its handshake until its WB cycle, and high again in the cycle after its WB.
The west ports and the completion port are not held during the replay. Which of
``load_ready`` and ``vec_ready`` is high in E+17 follows the arbitration rule from the
valids of E+16.

An entry holds its thread three times and uses the majority, so a single upset never moves
an entry to the other thread. Its control parity covers the tag, the register number and
the slice mask. A retire matches only valid entries with good control parity, so an entry
whose tag was flipped can neither take another entry's retire nor be committed.

An update-buffer parity error (bit 10) rolls back the thread of the failing retire. Bit
10 is raised by a retire whose entry has bad data parity, by a retire that matches two or
more entries, and by a retire with good port parity that matches no entry while a valid
entry of its thread has bad control parity, because a flipped tag or register bit makes
the entry's own retire miss it. The rolled-back thread's entries, bad ones included, are
invalidated in E+1, before the restore overlays the rest, so the thread's FPRs come back
equal to its checkpoint. The thread is taken from the retire's own C2 stage, so a retire
of the other thread accepted right behind it is discarded and sent again, not rolled back.
The core restarts that thread at its oldest retire that was accepted and not written, by
issuing again every item of the thread from that one on.

A recovery for any other cause that finds, in E, valid entries with bad control parity,
all of one thread, rolls that thread back as well, because the overlay cannot use them.
FIR bit 10 is recorded with the cause's bit (the FIR's thread and tag still name the item of
the cause), ``status_rollback`` is high and ``status_thread`` names that thread, and the
recovery stays armed for bit 10 as below. With bad entries in both threads, or with
checker 10 masked, the restore meets the bad entry and the unit checkstops (bit 11).

Recovery stays armed until the failed item has completed, that is:

* for bits 0 and 4 to 9, the first packet accepted after the recovery has passed its WB,
* for bit 1, the first retire accepted after the recovery has passed C2,
* for bits 2 and 3, the first load or vector result on that port after the recovery has
  been written,
* for bit 10, the first retire of the rolled-back thread after the recovery has passed C2.

Several checkers can be armed at once, each until its own item completes. Bit 1 is
completed by the first retire of either thread. A flag that rises while recovery is armed
is a second failure: no recovery starts, and the unit checkstops. Recovery errors are found
in the restore cycle E+2+k that uses the word. An uncorrectable word checkstops even where an
entry would overlay it.

.. list-table:: Checkstop causes
   :header-rows: 1

   * - FIR bit
     - Cause
   * - 11
     - An uncorrectable checkpoint word, or an update-buffer entry with bad parity, used by
       the restore
   * - 12
     - An interface protocol error
   * - 13
     - A second failure

Each cause sets ``checkstop`` one cycle after it is found, together with its FIR bit. The
FIR's bits 0 to 10, thread and tag are recorded only if no record is held. Only a reset
clears ``checkstop``. A cause sets only its own bit. A flag found in S-1, bit 14 included,
is recorded as a first error, with its thread and tag, only if no record is held.

Checkstop
~~~~~~~~~

Let S be the first cycle with ``checkstop`` high. A packet whose WB cycle was S-1 and was
not discarded by a hold in that cycle (as it is when S-1 is the E of a second failure) has
made its writes and gives its result in S as usual. A CFGW to the FIR in that WB clears the
record, and the cause's bit is set at the same edge and kept. Every other packet, and every
transfer and retire, in flight in S is dropped. From S+1 on ``compl_ready``,
``load_ready`` and ``vec_ready`` stay low, and no FPR, entry, configuration or checkpoint
write happens. ``issue_ready`` is low in S+1 and high in every cycle from S+2 on, so that
the FIR and the counters can be read before the reset that clears them. Of the packets
accepted from S+2 on only CFGR is executed, and it answers in ``t+8`` as usual. Every other
packet is dropped and gives no result. No checker raises a flag, no injection acts and no
counter counts in checkstop, so the registers read the same as in S. A CFGR with bad issue
parity is executed as received, and its answer does not show the bad parity. A checkstop
found during a restore leaves ``status_recovery``, ``status_rollback`` and ``status_thread``
as they are until E+16.

The figures of a recovery are measured as follows. Error to replay counts from the cycle
after the failing item's handshake to the first cycle with ``issue_ready`` high after the
restore. It is E+17 minus (``t+1``), or 23 cycles, for the checkers of a packet, and 18 for a
retire, a load or a vector result. The limit is 24.

The core's duties
-----------------

* An operation that reads an FPR written by an older operation is issued at least seven
  cycles after it. An operation that reads an FPR written by a load or vector result is
  issued at least two cycles after that transfer's handshake. Only the operands that the
  opcode uses count as reads.
* A load or vector result to FPR n is accepted only after the WB cycle of every older
  operation that targets n, and only after the AD cycle of every older packet that reads n
  (at least five cycles after its handshake). An operation that targets n is issued only
  after every older load or vector result to n has been accepted. The bound for readers
  holds because a packet is discarded by any error up to ``t+7`` and a west transfer by
  any error up to ``a+2``. A younger load written earlier would survive the recovery and
  be read by the older packet when it is sent again.
* Tags are unique among a thread's update-buffer entries.
* The core retires in program order per thread and keeps the update buffer from
  overflowing. It knows every write and every free, so it can count.
* Operations that target one FPR are issued in program order, and loads and vector results
  to one FPR are presented in program order.
* After a recovery it sends the discarded work again in the order of its first handshakes
  (within one cycle a retire first, then a west transfer, then a packet), with work
  discarded by a recovery during a replay ahead of what is left of that replay. An item that
  a rollback restarted is ordered by its handshake after the restart. A valid not
  accepted by E is withdrawn, as stated under Recovery. After a rollback the rolled-back
  thread's discarded work is not sent again. The thread restarts from the failed item as
  stated above, and the other thread's discarded work is sent again as usual.
* A tag may be given to a new item from the cycle in which the retire of its last holder is
  accepted. If that retire is discarded, the new item must be discarded too, which holds
  because it is younger.

Requests that meet
------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - WB and a load or vector result write one FPR in one cycle
     - Only a write-order violation can cause it. The load or vector data is written and the
       unit checkstops.
   * - Load and vector result presented in one cycle
     - Only one ready is high, so one transfer happens. The ready then moves to the other port.
   * - Checkpoint read against a commit
     - The retire that would commit in the read's AD cycle is held off by ``compl_ready``.
       Reads and writes never share a macro cycle.
   * - Retire accepted in E-2 to E
     - Discarded. Its entry stays valid, and the core sends the retire again.
   * - Load or vector result accepted in E-2 to E
     - Discarded, with no FPR or entry write. The core sends it again.
   * - Operation caught by the hold
     - Discarded if its result did not appear by E. The core issues it again.
   * - Mask change against an operation in flight
     - Applies from the second packet issued after the CFGW.
   * - Injection against an item in flight
     - Applies to the first item that reaches the injection point from ``t+8`` of the CFGW on.
   * - Two retires of one entry
     - The second matches no entry, an interface protocol error.
   * - Load or vector result to FPR n while an older packet that reads n is in RF to AD
     - A write-order violation. The unit checkstops.
   * - Retire that matches no entry while an entry of its thread has bad control parity
     - An update-buffer parity error. The retire's thread is rolled back.
   * - Retire that matches two entries
     - An update-buffer parity error. The retire's thread is rolled back.
   * - Recovery for another cause while an entry has bad control parity
     - The entry's thread is rolled back as well, FIR bit 10 is added.
   * - Load or vector result against a write-order mask in doubt
     - A conflict is a load or vector parity error of the transfer, not a violation.
   * - Packets after a checkstop
     - CFGR answers, every other packet is dropped without a result.
   * - Packets, west transfers and retires relative to each other
     - Their order is free. Only the duties above bind it.
   * - A transfer accepted in the cycle in which ``rst_n`` falls
     - Discarded by the reset.

Reset
-----

``rst_n`` is registered once. The ready flops take ``rst_n`` directly, so every ready is low
from the cycle after ``rst_n`` is first sampled low. Let X be the first cycle with ``rst_n``
high after a reset. The reset sequence writes address k of all eight macros with a zero
word in X+1+k (k from 0 to 31), and zeros FPR k of both threads with good parity in X+1+k
(k from 0 to 15). The readies rise in X+33, with the west ready at the load port. Reset
clears the update buffer, the masks, INJECT, the counters, the FIR, the recovery state and
``checkstop``. Only control flops take the reset, so the result outputs other than
``result_valid`` are unknown until the first result, and hold their last value whenever
``result_valid`` is low. A packet in WB in the cycle in which ``rst_n`` falls still gives its
result in the next cycle.

Scan
----

In shift mode (``scan_en`` high, 10 ns clock) every flop is in one of eight chains from
``scan_in[i]`` to ``scan_out[i]``. The chains use QN-only scan flops, so data inverts along
a chain. The macros are not in chains. The clock gates pass the clock while ``scan_en`` is
high.

Release 1.1
-----------

Release 1.1 (the patched RTL, see the specification, Release 1.1) adds a checker and changes
three others. Everything above holds for it except as stated here.

.. list-table:: Checkers added or changed
   :header-rows: 1
   :widths: 6 24 34 18 18

   * - Bit
     - Checker
     - Items and injection point
     - Found in
     - Flag high in (E)
   * - 2, 3
     - Load and vector parity, as in 1.0, and the three copies of the load-or-vector bit in
       the port register. The checker that the vote names fires, also when the first copy
       alone differs from the vote.
     - Every load and vector result, in its port register
     - ``a+1``
     - ``a+2``
   * - 10
     - Update-buffer parity, as in 1.0, and the west write-stage check (data parity,
       control parity, kind copies, thread copies)
     - Every retire, in C1; every load and vector result, in its write stage
     - ``h+1``; ``a+2``
     - ``h+2``; ``a+3``
   * - 14
     - Write-back check (the WB register's data, control fields, flags and code against
       the parity carried from CK)
     - Every packet, in WB
     - ``t+7``
     - ``t+8``

Configuration registers. CHECK_MASK bit 14 masks checker 14. MASKED counts a masked fire one
cycle later than in 1.0, for every checker, because its strobe is now registered. INJECT takes checker number 14,
which injects into the next packet in WB. Checker numbers 11 to 13 and 15 inject nothing. An
injection changes only the check: a transfer that takes it is written as received. A one-shot
injection that a retire in C1 and a transfer in its write stage reach in one cycle is taken by
the retire. FIR
bit 14 records checker 14 like bits 0 to 10. CHECK_MASK reads ``0x47FF`` with every checker
masked.

Results. ``result_parity`` is the parity carried from NR (arithmetic) or CK (other packets).
It equals the parity of ``result_data`` unless an upset has changed the result since its
check. A packet that fails the write-back check gives no result, and the result outputs keep
their last value.

Recovery. A packet that fails the write-back check writes no entry and no configuration
register, and it counts as discarded: its result has not appeared by E = ``t+8``. Its FPR
copy write still happens, and the restore overwrites it. Checker 14 stays armed as bits 0 and
4 to 9 do, and a packet that fails its write-back check has not passed its WB. Error to replay
for checker 14 is 24 cycles. When flags of several items rise in one cycle, the record names
the retire first, then the packet that failed the write-back check, then the packet of bits 0
and 4 to 9, then the load or vector result. The exception is a retire that raises bit 10 in the
cycle in which a transfer fails its write-stage check: both the record and the rollback then
name the transfer's thread. The thread and tag of a write-back failure are read from the WB
register, and those of a write-stage failure from the write stage, so an upset thread or tag
is recorded as it was upset.

A load or vector result that fails its write-stage check raises bit 10 in ``a+3``, and the
recovery rolls back its thread, named by ``status_thread`` and the FIR record. Its entry is
never committed. With checker 10 masked the entry is still never committed, and its retire is
dropped. The entry then keeps its slot while the core counts the item as committed, so the
core's count of free entries is one too high until a recovery. From release 1.4 the dropped retire
frees the entry at the end of its C2, unless the hold is up then, so the core's count stays right.
The transfer's value then lives only in its FPR copy, and a later recovery restores the FPR's older
value from the checkpoint with no flag (integration notes, Release 1.4). Release 1.5 behaves as release
1.4 at every port, in a smaller outline (integration notes, Release 1.5). A transfer that fails its write
stage counts as written for the arming of bits 2 and 3, so its bit-10 flag starts a new
recovery and is not a second failure. The rollback of a thread whose entry has bad control
parity applies to causes other than bit 10: after a write-stage rollback, a bad entry of the
other thread is met by the restore and stops the unit with bit 11.

A packet that fails the write-back check still takes an entry slot at the WB edge, so a west
transfer written at the same edge needs a second free entry, and the overflow check counts
both.

After any rollback the core restarts the rolled-back thread at its oldest item that is not
committed: every item of the thread whose retire has not passed C2, retires discarded in E-2
to E included. For a rollback by a retire this is the item of the failing retire, as in 1.0.
After a write-stage rollback it can be an older item whose result has appeared and whose
retire has not been sent, and the failing transfer is sent again as part of the thread.

A CFGW to CHECK_MASK applies to checker 14 from the first packet issued after it, because the
write-back check reads the mask in WB. A packet that fails its write-back check in S-1 gives
no result in S, unlike other packets whose WB was S-1. FIR bit 14 found in S-1 is recorded
as Checkstop causes states.

The core's duties. A load or vector result to FPR n is accepted only after the NR cycle of
every older packet that reads n, at least six cycles after its handshake (five in 1.0),
because a packet is now replayed for an error found in its ``t+7``. The write-order
violation accordingly reads "reads n and has not finished its NR cycle by ``a-1``", and in
Requests that meet the row for readers reads "while an older packet that reads n is in RF to
NR". A core built to the 1.0 rule must wait one cycle more, or a transfer five cycles behind
its reader stops the unit with bit 12.
