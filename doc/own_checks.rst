Own checks
==========

Sign-off judges Floralarch-FPU's function, timing, layout and decks. A few targets are left
to short scripts of our own, which run beside sign-off on the final layout with
``make own-checks``. Each script fails when it cannot run (a missing netlist, DEF, log line
or verdict), and each has been seen to fail on a planted fault in ``tests/cases/``, which
``make own-checks-selftest`` repeats in a few seconds.

.. list-table::
   :header-rows: 1
   :widths: 22 44 34

   * - Make target
     - What it measures
     - Limit
   * - ``check-scan-shift``
     - Every scan chain of the netlist, traced and then shifted in the simulator
     - 8 chains hold every flop, every pattern comes out
   * - ``check-four-state``
     - Control outputs of the RTL, from X through reset and a few packets
     - None unknown from the second reset edge on
   * - ``check-upset``
     - Recovery of the RTL from upsets planted in update-buffer entries and checkpoint words
     - Every case as the interface specification states
   * - ``check-retire-in-rollback``
     - Proof that no retire is in C1 while a rollback acts
     - Proved by induction
   * - ``check-slvt``
     - Share of SLVT cells among the placed logic cells
     - At most 32%
   * - ``check-error-to-hold``
     - Paths from the flag registers through ``error_hold``, at SS and FF
     - Positive slack in one cycle, with no exception
   * - ``check-clock-transition``
     - Transition at every pin that the clock reaches, macros included, at SS on extracted wires
     - At most 70 ps, and every macro's clock pin reached by the clock

The layout defaults to ``build/floralarch_fpu/final.def`` and ``final.v``. Another one is
named with ``OWN_DEF`` and ``OWN_NETLIST``, and an extracted SPEF with ``OWN_SPEF``.

Scan shift
----------

``scripts/scan_chains.py`` follows each chain in the flat netlist from ``scan_in[i]``
through buffers and inverters to a scan flop's SI pin, then from its QN to the next flop,
until it reaches ``scan_out[i]``. It fails on a chain that forks, stops or ends at another
chain's output, and on any flop that no chain reaches. It writes each chain's length and
the number of inversions on it (one for each QN-only flop, one for each inverter).

The testbench ``tb/scan_shift_tb.sv`` then runs the netlist with the kit's cell models and
no timing, with ``scan_en`` high and a 10 ns clock. Each chain gets its own pattern (0011
repeated for 16 bits, then random bits) for its length plus 256 cycles, and every bit that
leaves ``scan_out[i]`` after the chain's length is compared with the bit sent, inverted
once for each inversion. The kit provides models of its RVT cells only, so copies under
the LVT and SLVT names are made in the build folder when the check runs.

The selftest has two netlists of eight two-flop chains. In ``cut_link.v`` the SI of one flop
is tied low, which the tracing finds. In ``gate_held.v`` one chain is clocked through a
clock gate whose test enable is tied low. The tracing passes it and the simulation finds
that the chain does not shift.

Four-state reset
----------------

``tb/four_state_tb.sv`` runs the RTL from X with the behavioural macro and clock-gate
models. ``rst_n`` is low for four cycles, then the bench waits for the readies after the
32-cycle initialization, idles, sends six packets (CFGW, CFGR, FADD, FMUL, FCMP, FPRRD), a
load and a vector result, retires the four update-buffer entries and sends a CKRD. Every
data input is unknown whenever its valid is low. At each falling edge from the second
rising edge with ``rst_n`` low, when the registered reset has acted, the check fails if any
of these outputs is X or Z: the four readies, ``result_valid``, ``status_recovery``,
``status_rollback``, ``status_thread`` and ``checkstop``. It also fails if seven results do
not arrive or ``checkstop`` is set.

The selftest replaces the unit with a small stand-in whose ``status_thread`` comes from a
flop without reset.

Retire during a rollback
------------------------

``scripts/retire_in_rollback.sby`` proves the RTL assertion ``a_no_retire_rollback``: the
rollback signal and a valid retire in C1 are never high together. Both are registered from
the same cycle's ``error_hold``, the rollback only when it is high and the C1 valid only
when it is low, so the property holds whatever the rest of the state is. The proof reads
the top with the port, flag and recovery control, cuts out the datapath, FPR copy, update
buffer, checkpoint, configuration registers and pipeline control (their outputs become free
inputs), replaces the clock-gate wrapper with an ungated stand-in
(``tests/cases/formal/clk_gate_ungated.sv``, sound here because no gated register is in the
property's cone), removes every other assertion, starts from zero and proves the property
by k-induction in about two seconds. It shows that a mutant of the rollback term in the
commit register's load enable changes no output (Top-level testbench, What is not checked).

The selftest lets a retire accepted in E reach C1 (``c1_valid`` without the hold) in a
copy of the port control, and the proof must fail on ``a_no_retire_rollback``.

Upsets
------

The sign-off testbench sees the unit only at its ports, so upsets of stored state are
checked by ``tb/upset_tb.sv``. It runs the RTL with the behavioural macro model. Most cases
flip stored bits through hierarchical references, all of which are defined in one block at
the top of the file:

* the tag, any of the three thread copies, the VR or the mask of an update-buffer entry,
  found by its valid bit, thread and tag,
* the target, thread, order-write flag or read mask of a packet in one pipeline stage, after
  the bench has checked that the packet is valid there,
* one bit of the registered write-order mask,
* a word of a checkpoint macro model.

A flop is forced and released at once. An entry keeps the upset until it is written again,
a stage register carries it with its packet to WB, and the write-order mask keeps it for
one cycle. Everything else happens at the ports. The bench acts as the core: it sends the
discarded work again in the order of its first handshakes, restarts a rolled-back thread at
its failed retire, and at the end of each case retires every item and reads the FPRs with
FPRRD and the checkpoint words with CKRD. Expected values are computed in the bench from the
interface specification. It checks the cycles of ``status_recovery``, ``status_rollback``,
``status_thread``, ``checkstop`` and the four readies, every result that a packet owes, and
the FIR, RECOVERIES, MASKED and CORRECTED read with CFGR. The unit is reset before each case.

Upsets are planted through these references only when ``UPSET_PLANT`` is defined, which
``check-upset`` does. Without it the bench reaches nothing inside the design, runs the same
traffic and expects the outcome without upsets, and prints ``UPSET DONE 50 cases without
upsets``. ``UPSET_ONE_THREAD_FLOP`` lets the bench compile against RTL that holds an
entry's thread in one flop.

The plusarg ``+test`` chooses the cases: ``upset`` (the default) runs cases 1 to 12,
``rollback`` case 15 and ``ecc`` case 13 or 14. Cases 13 to 15 are the same in both forms.
Case 15 needs no upset. Cases 13 and 14 take theirs from the macro model
``tb/models/fakeram_32x46.sv``, which flips stored bits when it is given the plusargs
below and behaves exactly as before without them. The bench reads the same plusargs to
know when and where each flip lands. A mask of one bit gives case 13 and a mask of two
codeword bits case 14.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Plusarg
     - Meaning
   * - ``+fakeram_flip_bits=MASK``
     - Bits to flip, in hex. Without it the model flips nothing.
   * - ``+fakeram_flip_addr=A``
     - Word address, the same in all eight macros (default 0)
   * - ``+fakeram_flip_cycle=N``
     - Rising clock edge, counted from 1, after whose access the first flip acts (default 1)
   * - ``+fakeram_flip_every=P``
     - Edges between flips. Without it there is one flip.
   * - ``+fakeram_flip_count=K``
     - Number of flips (default 1). Each flip moves the mask up one bit, rotating within the
       46-bit word.

Sign-off runs the bench in its port-only form as an extra bench of five runs, for its
coverage and mutants:

* ``+test=upset``,
* ``+test=rollback``,
* ``+test=ecc`` with one bit at address 0, starting at bit 0, 46 flips 160 edges apart from
  edge 120,
* the same at address 15, starting at bit 20,
* ``+test=ecc`` with bits 4 and 35 at address 11, one flip at edge 120.

In the table, ``a`` is the handshake of a load or vector result and ``t`` that of a packet.
Operations read FPR 1 (1.5) and FPR 2 (2.0), which are loaded and retired in both threads
first, and a writing operation targets FPR 4. Cases 2 and 5 to 12 run in both threads.
In cases 13 and 14, A is the address of the model's flips.

.. list-table::
   :header-rows: 1
   :widths: 6 40 54

   * - Case
     - Upset
     - Expected
   * - 1
     - One tag bit of a load's entry for FPR 3, each of the eight bits, with threads 0 and
       1 in turn. The other thread holds a load entry for FPR 5.
     - The retire of the true tag (handshake ``h``) is an update-buffer parity error, with
       FIR bit 10 and the retire's thread and tag. ``status_recovery`` and
       ``status_rollback`` are high in E+1 to E+16 with E = ``h+2``, ``status_thread`` names
       the retire's thread, every ready is low there and returns in E+17, and ``checkstop``
       stays low. FPR 3 of both threads reads zero, FPR 5 of the other thread reads its
       load, and RECOVERIES is 1. The load is then sent again and retired, the other entry
       is retired, and CKRD and FPRRD return both values.
   * - 2
     - One of the three thread copies of a load's entry for FPR 3, each in turn, while the
       other thread holds an entry with the same tag for FPR 5
     - Nothing. The other thread's retire and then the entry's own retire commit their own
       entries, no recovery starts, and the FIR and RECOVERIES read zero.
   * - 3
     - Codeword bit b (0 to 38) of a committed word, in thread b[0] and slice b[1] of FPR 7
       (thread 0) or FPR 12 (thread 1). A one-shot injection at the load port and a load
       start each recovery, and the load is sent again and retired.
     - No rollback. The FPR reads the committed value, CORRECTED and RECOVERIES rise by one
       in each recovery, the FIR keeps the first record, and CKRD returns the upset word.
       The upset is then removed before the next bit.
   * - 4
     - Two bits (3 and 36) of the word at address 7, thread 0, slice 1, and one bit of
       the words at addresses 2 and 10. Checker 0 is masked, and a load with a one-shot
       injection starts the restore.
     - ``checkstop`` rises in S = E+10, because the uncorrectable word is found in E+9.
       ``result_valid`` is low in S, ``issue_ready`` is low in S+1 and high from S+2 on,
       and the other readies stay low. CFGR reads the FIR with bits 2 and 11 set and the
       load's thread and tag, RECOVERIES as 1 and CORRECTED as 1, because the word at
       address 10 is restored after S. A CFGW to the FIR, an FPRRD and a CKRD give no
       result, and the FIR reads the same afterwards. A CFGR with bad issue parity answers,
       and MASKED still reads 0.
   * - 5
     - A packet field that makes the write-order mask hold the FPR of a transfer accepted
       in ``a``, with the packet in the named stage in ``a``: target bit 3 of an FMUL in M2
       (load and vector result to FPR 12), the thread of an FMUL of the other thread in M1
       (load to FPR 4), target bit 0 of an FMUL in NR (load to FPR 5), and the order-write
       flag of an FCMP in CK (vector result) and in WB (load).
     - Recovery with E = ``a+2``, no rollback, no checkstop. The FIR holds bit 2 for a load
       or bit 3 for a vector result, with the transfer's thread and tag. The NR upset also
       raises checker 9 in E, so that FIR holds bits 2 and 9 with the FMUL's thread and
       tag. The FMUL, whose result was not out by E, and the transfer are sent again. The
       FCMP gives its result in ``t+8``. After the retires FPR 4 and the transfer's FPR
       read the FMUL's result and the transfer's data, the checkpoint holds both (four
       slices for a vector result), and RECOVERIES is 1.
   * - 6
     - One bit of an FADD's read mask: FPR 13 in M1 (load), FPR 14 in M2 (vector result)
       and FPR 0 in AD (load)
     - As case 5, with FIR bit 2 or 3 and the transfer's thread and tag
   * - 7
     - The write-order mask bit of the transfer's FPR, set in ``a+1`` with no packet in
       flight (load to FPR 9, vector result to FPR 10)
     - As case 6
   * - 8
     - As case 6 in M2 with a load to FPR 13, with checker 2 masked
     - No recovery and no checkstop. The FADD gives its result in ``t+8``, the load is
       written, MASKED reads 1 and the FIR zero, and both commit.
   * - 9
     - The tag of the younger of two loads of one thread (FPR 6, tag 0x31) made equal to
       the older one's (FPR 4, tag 0x30). The other thread holds an entry for FPR 5.
     - The retire of tag 0x30 commits FPR 4 with no recovery. The retire of tag 0x31 is an
       update-buffer parity error that rolls its thread back (as case 1), FPR 6 reads
       zero and FPR 4 its committed value. The load is sent again and every entry commits.
   * - 10
     - VR bit 2 (3 to 7) or mask bit 2 of a load's entry for FPR 3, while the other thread
       holds an entry for FPR 5, then an FMUL of the other thread with a one-shot
       multiplier residue injection (checker 5)
     - Recovery with E = ``t+7`` that also rolls the entry's thread back. The FIR holds bits
       5 and 10 with the FMUL's thread and tag, ``status_rollback`` is high and
       ``status_thread`` names the entry's thread. The upset entry is invalid after the
       recovery and the other thread's is valid, FPR 3 reads zero and FPR 5 its load. The
       FMUL is sent again, the load is sent again, and all three commit.
   * - 11
     - As case 10 with checker 10 masked, VR bit in thread 0 and mask bit in thread 1
     - The overlay meets the entry, and ``checkstop`` rises in E+10 (VR 7) or E+6 (VR 3),
       with ``status_rollback`` low and ``status_thread`` naming the FMUL's thread. The FIR
       holds bits 5 and 11, RECOVERIES reads 1.
   * - 12
     - As case 10 with the mask bit, then after the recovery a load of the other thread
       with a one-shot injection at the load port, before the rolled-back thread retires
     - The recovery stays armed for bit 10, so the load's error is a second failure:
       ``checkstop`` rises in ``a+3`` with no new recovery, and the FIR adds bit 13 to the
       first record.
   * - 13
     - One bit of the words at address A of all eight macros, flipped by the model. Before
       each flip FPR A of both threads is loaded with a new value and retired, which also
       removes the previous flip. After it, a one-shot injection at the load port and a
       load (to FPR 9, or 8 when A is 9) start a recovery, and the load is sent again and
       retired.
     - CKRD returns the four restored words (slices 0 and 1 of both threads) with the flip.
       After the recovery FPR A of both threads reads its value exactly, CORRECTED rises by
       four for a codeword bit (0 to 38) and stays for a spare bit (39 to 45), RECOVERIES
       rises by one, and the FIR keeps the first record.
   * - 14
     - Two codeword bits of the words at address A, flipped by the model once, then a
       recovery as in case 13
     - ``checkstop`` rises in E+3+A with ``status_recovery`` high up to it and
       ``status_rollback`` low. The west and completion readies stay low. The FIR holds
       bits 2 and 11 with the load's thread and tag, RECOVERIES reads 1 and CORRECTED 0.
   * - 15
     - No upset. After the operands are loaded, INJECT is armed for checker 10, and an
       FADD, FMUL, FADD and FMUL of alternating threads (FPRs 4 to 7) take update-buffer
       entries 0 to 3 in WB. Either thread starts, and either thread's first retire
       takes the injection, so entry 3 belongs to the rolled-back thread in two variants
       and to the other thread in the other two.
     - Rollback of the retire's thread with E = ``h+2`` and the FIR bit 10 record of that
       retire. The rolled-back thread's two FPRs read zero and the other thread's two read
       their results, so the other thread's entries stayed for the overlay. The rolled-back
       thread's two operations are issued again, all four are retired in program order,
       and CKRD and FPRRD return every result in its own thread only. RECOVERIES reads 1.

The bench prints a PASS or FAIL line for each case and ``UPSET DONE`` with the numbers of
cases, failed cases and cycles, then ``BENCH PASS`` or ``BENCH FAIL``, and exits with an
error on any mismatch. A watchdog ends it after 60,000 cycles. When a case meets a
checkstop it did not expect, the bench reads the FIR with CFGR and prints it. The run of
cases 1 to 12 takes 12,156 cycles and about 4 s in the simulator. Every case is listed
first and run from one call, because Verilator inlines tasks and took more than 5 minutes
to read the bench when each case had a call of its own.

The selftest runs the check on five copies of the RTL, each with one change, and fails if
a change matches nothing or if a copy passes. Each copy must be refused with the cases
that its change breaks named in the log:

* the port control's ``c1_entry_bad`` input tied to zero, so a retire that misses an upset
  entry is an unknown retire again (case 1 ends in a checkstop in E with the FIR read as
  0x00001000),
* ``order_doubt`` tied to zero, so every conflict with the write-order mask is a violation
  (cases 5 to 8 checkstop),
* an entry's thread read from ``entry_thread_q`` alone (case 2, copy 0),
* the C1 match without its good-parity term (case 9),
* ``restore_rollback`` tied to zero, so the overlay meets the bad entry (case 10 checkstops
  with FIR bit 11).

An earlier form of the bench, with twelve runs of cases 1 to 4 and case 2 flipping the
single thread flop, found the unknown-retire checkstop before the update-buffer parity rule
for retires that match no entry, and a count of CORRECTED in checkstop. Both were mended,
and all twelve runs passed.

We ran cases 1 to 12 on the RTL of commit 1aafd0a, before the write-order doubt, the
voted entry thread and the rollback of a bad entry's thread in a restore, with
``UPSET_ONE_THREAD_FLOP`` defined. Cases 1, 3, 4 and 11 passed, and 38 of the 50 runs
failed as follows.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Case
     - Failure before the new rules
   * - 2, copy 0
     - The other thread's retire matched both entries and raised bit 10, rolling that
       thread back (``status_recovery`` high in ``h+3``). The entry's own retire then
       matched nothing and checkstopped, FIR 0x44019400 (thread 0 case) and 0x44009400
       (thread 1 case): bits 10 and 12, tag 0x44.
   * - 2, copies 1, 2
     - Not planted, because that RTL has no thread copies
   * - 5, 6, 7
     - ``checkstop`` in ``a+3`` = E+1 for a write-order violation, FIR 0x00001000, in all
       20 runs, except the NR upset
   * - 5, NR
     - Recovery for checker 9 alone, FIR 0x50008200 and 0x50018200 in place of
       0x50008204 and 0x50018204, because the load was discarded in E and raised no flag
   * - 8
     - ``checkstop`` in ``a+3``, FIR 0x00001000, MASKED 0, and the FADD gave no result
   * - 9
     - The retire of tag 0x30 matched both entries and rolled the thread back, so FPR 4
       was not committed. The retire of tag 0x31 then matched nothing and checkstopped,
       FIR 0x30009400 and 0x30019400.
   * - 10
     - ``checkstop`` in E+10 (VR upset) or E+6 (mask upset) from the overlay, FIR
       0x50018820 (thread 0 entry) and 0x50008820 (thread 1 entry): bits 5 and 11
   * - 12
     - As case 10, the checkstop of the first recovery in E+6

On the RTL with the new rules all 50 runs pass (``UPSET DONE 50 cases, 0 failed, 12156
cycles``), the bench without ``UPSET_PLANT`` passes all 50 on both RTLs in the simulator and
on the new RTL in Verilator (0.15 s), and the selftest refused its five copies with every
expected message.

Cases 13 to 15 were added for two mutants that survived sign-off's mutant runs with cases
1 to 12 in port-only form, where nothing upsets a checkpoint word and no thread is rolled
back. The first inverts syndrome bit 1 in the compare of one data bit in the restore
decoder of thread 1, slice 1. The second inverts bit 3 of the thread match of the
rollback, so entry 3 is dropped when it belongs to the other thread and kept when it
belongs to the rolled-back one. We built a copy of the RTL with both changes behind
plusargs, the decoder change at each of the 32 data bits in turn. With the decoder change
the first ``ecc`` run failed at every bit, with a checkstop (FIR bit 11 added to the first
record) at the flip of that bit. With the rollback change all four variants of case 15
failed.

With the RTL unchanged, cases 13 to 15 pass in both forms in the simulator and in
Verilator. The two single-bit ``ecc`` runs take 7,435 cycles each, the two-bit run 214
and the ``rollback`` run 1,264. All five sign-off runs of the upset bench together take
about 0.4 s in Verilator. A plan whose flips come 120 edges apart or closer is refused,
because FPR A cannot be committed between them (``flip 1 is planned in cycle 400``).
``check-upset`` still runs 50 cases (12,156 cycles) and its selftest still refuses its
five copies.

We then ran sign-off's design, bench, coverage and mutants checks with the five runs as an
extra bench. Every check passed. The mutants check caught 28 of the 30 mutants of the
whole draw (93.3%, one more proved equivalent) and 20 of the 20 of the control draw, where
the top-level testbench alone catches 26 and 20. The decoder mutant was caught by the first
``ecc`` run, which checkstopped with FIR 0x40008804 at the flip of bit 23, and the
rollback mutant by the ``rollback`` run, which failed all four cases. The two survivors
left are the datapath mutants that change no output (Top-level testbench, What is not
checked). Coverage stayed at 854 of 856 lines and 311 of 312 branches.

The hook leaves the model as it was when its plusargs are absent. Sign-off's bench check of
the top-level testbench passed with the changed model (15 of 15 items), and the 96 netlist
simulations of a full sign-off run with it (48 runs each on the synthesized and the final
netlist) all ended with ``BENCH PASS``.

One weakness was found beside the bench, with a copy of it that is not kept. Target bit 2
of an FMUL to FPR 4 was flipped in WB. FPRRD then read the result in FPR 0, FPR 4 read zero,
the retire committed VR 0, and no checker fired, because checker 9 checks the target in CK
and nothing checks it in WB. A single upset of the WB target therefore corrupts an FPR and
the checkpoint without a flag. The WB thread and format were not tried.

SLVT share
----------

``scripts/check_slvt.py`` counts the placed cells of the DEF by the suffix of their master
and prints the share of each threshold flavour. Macros, tap, filler and decap cells are
not counted, which can only raise the SLVT share. The selftest DEF has four SLVT cells
among ten.

Error to hold
-------------

``scripts/error_to_hold.tcl`` times the layout in the place-and-route tool, one session for
each corner, with the functional constraints and the SS, TT or FF libraries. Parasitics are
read from ``OWN_SPEF`` if given, else extracted from a routed DEF, else estimated from
placement, and clocks are propagated when the clock port drives a tree. The check takes
every endpoint in the fan-out of ``error_hold`` and requires one timed path to each, for
setup and for hold. It fails on negative slack, on an endpoint with no timed path (a false
path or disabled arc), and on a path that is a path delay or not captured exactly one
period after launch for setup and at the launch edge for hold (a multicycle path). The
ten worst paths of each check go to ``build/floralarch_fpu/reports/error_to_hold_ss.rpt``,
``error_to_hold_tt.rpt`` and ``error_to_hold_ff.rpt``, with the worst path of each in full.
These reports go with the hand-off.

The endpoints that the hold must stop in cycle E are also sorted into 30 groups, which follow
the specification (Checking and recovery) and the interface specification (Recovery). A group
names its pins by regular expressions over the full pin names. The check fails when an
expression matches no pin, or when a pin that it matches lies outside the fan-out of the flags,
so a state element that lost the hold is named even though the rest of the fan-out is complete.
Each group then gets its own worst setup and hold paths. The enables of integrated clock gates
are not data pins of a register, so the script adds the inputs of every other cell on the clock
network that the clock does not reach.

.. list-table::
   :header-rows: 1
   :widths: 26 52 22

   * - Groups
     - Pins
     - Count
   * - ``ub_commit``
     - Valid bit of the commit register (C2), which carries the retire
     - 1
   * - ``ub_free``
     - Valid bits of the UB entries, which the frees clear
     - 12
   * - ``ub_write``
     - Enables of the UB entry clock gates (``u_ub.g_entry[*].u_gate``)
     - 12
   * - ``ub_age``
     - Age-order flops of the UB, written with the entries
     - 66
   * - ``fpr_gates``
     - Enables of the FPR register clock gates, high and low half of each register
     - 64
   * - ``ram_t0_s0`` to ``ram_t1_s3``
     - ``ce_in`` and ``we_in`` of each checkpoint macro
     - 2 each
   * - ``rf_valid`` to ``wb_valid``, ``result_valid``
     - Pipeline valid bits
     - 1 each
   * - ``result_gate``
     - Enable of the result register's clock gate
     - 1
   * - ``cfg_write``
     - CHECK_MASK and INJECT registers, which a CFGW in E must not change
     - 17 (18 in release 1.1)
   * - ``c1_valid``, ``port_valid``, ``write_valid``
     - Valid bits of the completion stage and the two west port stages
     - 1 each
   * - ``issue_ready`` to ``vec_ready``
     - The four ready flops
     - 1 each

The FIR, the RECOVERIES counter and the restore state are started by the hold rather than
stopped by it, and are not grouped.

The selftest has two netlists. The first has two flag flops, the hold gate and three gated
valid flops, with a 40 ps clock, a multicycle path to one valid and a false path to another. The
second has pins of every group at the block's period, with four of them fed around the flags:
the vector ready, one entry valid bit, one entry clock gate and one FPR clock gate. The check
must name each of them and report no other fault, which gives six FAIL lines because the empty
vector ready group also fails its setup and hold sections.

Skew at the port registers is not among these checks, because sign-off's clocks check
measures it at every corner.

Results
-------

``make own-checks`` passed on the final layout (``final.def`` and ``final.v`` after fill) in
32 s with four threads. The error-to-hold reports were extracted from the routed wires of
50,336 nets, with the clock propagated through the tree.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Check
     - Result on the final layout
   * - Scan shift
     - 7,898 flops in chains of 988, 988 and six of 987, with no inverter on a chain. 257 or
       258 bits checked at each output, none wrong
   * - Four-state reset
     - No unknown control output in cycles 2 to 93. The readies rose in cycle 37, and all 7
       results arrived
   * - SLVT share
     - 48,259 logic cells: RVT 86.1%, LVT 13.9%, SLVT 0%
   * - Error to hold
     - All 2,639 endpoints timed, none under an exception. Worst setup slack 156.9 ps at SS
       and 649.7 ps at FF, both at ``u_ckpt.u_ram_t1_s3.u_macro/ce_in``. Worst hold slack
       182.5 ps at SS and 82.1 ps at FF, both at ``u_recovery.alone_busy``

Before the final layout existed, the same checks passed on the stitched netlist and the
detail-placed DEF (SLVT 0% of 45,255 cells, error-to-hold setup slack 136.0 ps at SS with
placement parasitics and an ideal clock). Every selftest refused its case and named each
planted fault, and the five cases took 4 s together.

The 1 GHz grade
---------------

The grade of release 1.2 is a new layout of the release 1.1 sources, clocked at 1.0 ns with
SLVT cells beside the RVT and LVT ones. ``make own-checks-1ghz`` runs its own checks on
``build/floralarch_fpu_1ghz`` and the grade's copy of the sources in its ``src`` folder.
Every check runs even when one fails, and the target then names the ones that failed.

.. list-table::
   :header-rows: 1
   :widths: 32 42 26

   * - Make target
     - What it checks
     - Limit
   * - ``grade-check-scan-shift``
     - Scan chains of the grade's routed netlist, with cell models for all three thresholds
     - As for release 1.0
   * - ``grade-check-slvt``
     - Threshold shares of the placed logic cells
     - SLVT at most 32%
   * - ``grade-check-error-to-hold``
     - Paths from the flags at SS, TT and FF, with the grade's functional constraints
       (1,000 ps)
     - One cycle, no exception
   * - ``grade-check-dead-outputs``
     - Cells of the routed netlist that drive nothing
     - None
   * - ``check-four-state-eco``, ``check-upset-eco``
     - The release 1.1 four-state reset and upset bench, on the grade's sources
       (``ECO_WORK``)
     - As for release 1.1
   * - ``check-retire-in-rollback-1ghz``
     - The retire-in-rollback proof on the grade's RTL
     - Proved by induction
   * - ``campaign-gates-1ghz``
     - The campaign's 13 injections on the grade's routed netlist, with the grade's bench
     - Every injection recovered
   * - ``grade-handoff-read-back``
     - Each hand-off view read back against the layout
     - As for release 1.0
   * - ``check-grade-lef``
     - Outline, pins (direction, layer and shape) and pin order of the grade's abstract
       against release 1.0's
     - Equal

The read-back reads the hand-off as it was built by ``make grade-handoff`` and fails when
there is none. It never rebuilds the routed database or the GDS for it. It lists the pins over
a transition, capacitance or fanout limit of each mode's SDC and leaves their verdict to
sign-off's electrical check. The other checks use the scripts of releases 1.0 and 1.1, whose
selftests stay as they are. The dead-cell and abstract checks are new, and ``make ci`` runs
their selftests.

Dead cells
~~~~~~~~~~

``scripts/dead_outputs.py`` reads a flat netlist and the LEF files of its cells. An output
pin of a standard cell is dead when it is left unconnected, or when its net has no other
pin and is no port. Nets joined by ``assign`` count as one. A cell all of whose outputs are
dead is a dead cell. The check counts dead cells by cell type, lists the first 20 in the log
and all of them in ``own_checks/dead_outputs.txt``, and fails when there are more than
``--max`` (``DEAD_OUTPUTS_MAX``, 0 by default). A cell that no LEF file defines, or a line
that the reader cannot parse, fails the check.

Three kinds of pin are listed apart and not counted: unused outputs of cells whose other
outputs are used (a full adder whose carry is left open still drives its sum), macro outputs
that drive nothing, and scan flops whose output reaches nothing but the scan chain (scan
inputs, through buffers and inverters, or ``scan_out``). The kit's scan flops have the single
output QN, which the chain always loads.

The selftest netlist ``tests/cases/dead_outputs/dead_gates.v`` has an OR gate whose net has
no load, a buffer with no load and a full adder whose carry is left unconnected, beside gates
that drive a port directly or through ``assign``, and two scan flops that only feed the
chain. The check must fail on the two dead cells, with the adder's carry and the two flops
listed apart. A second netlist has a cell that no LEF file defines.

On the final netlists, release 1.0 has no dead cell and 993 unused full-adder carries, and
the ECO of release 1.1 has 2,779 dead cells, all of them 1.0 cells that the ECO cut off (the
error-to-hold report counts 2,585 of their outputs in the fan-out of the flags). The layout
of the grade removes cells that drive nothing after repair, at placement and at global route.

Abstract of the grade
~~~~~~~~~~~~~~~~~~~~~

``scripts/lef_pins.py`` compares the outline (``SIZE``) and every pin of an abstract, with its
direction, layers and rectangles, against a reference abstract, and then the order of the
pins. ``check-grade-lef`` holds the grade's hand-off abstract to release 1.0's committed one.
Its selftest moves the first pin of the committed grade abstract by 0.1 um, and the check must
fail with that pin named.

Results on the grade
~~~~~~~~~~~~~~~~~~~~

``make own-checks-1ghz`` on the grade's final layout (run 013, commit 054f88d) passed every
check. The abstract check was added after that run and passed on the same hand-off.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Check
     - Result
   * - Scan shift
     - 8,131 flops in 8 chains, none wrong
   * - SLVT share
     - 58,924 logic cells: RVT 77.5%, LVT 16.4%, SLVT 6.1%
   * - Error to hold
     - All 2,669 endpoints in 30 groups timed at a period of 1,000 ps, none under an
       exception. Worst setup slack +135.8 ps at SS, +368.1 ps at TT and +500.0 ps at FF
       (``u_ckpt.u_ram_t0_s3.u_macro/ce_in``), worst hold +23.7 ps at FF
   * - Dead cells
     - None (997 unused full-adder carries of used cells listed apart)
   * - Four-state reset, upsets
     - No unknown control output after reset. 50 planted upsets, then 16 write-back cases
       with and 16 without upsets, none failed
   * - Retire in rollback
     - Proved
   * - Gate-level campaign
     - 13 injections at checkers 0 to 10 and 14, all recovered
   * - Hand-off read-back
     - Passed: 435 pins of the abstract, the three Liberty views within 0.80 ps, both SDC
       modes clean with no pin over a limit
   * - Abstract
     - Outline, 435 pins and pin order equal to release 1.0's

Error to hold with 30 groups
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The results of releases 1.0 and 1.1 in the Results section were made with 25 groups. With the
five groups added (``ub_write``, ``ub_age``, ``fpr_gates``, ``result_gate`` and ``cfg_write``),
the check was run again on the final layouts of release 1.0 (run 006) and release 1.1 (run 009)
through ``make check-error-to-hold``, and on the grade's layout of run 012 through the script
with the grade's settings, as ``grade-check-error-to-hold`` calls it. Every corner
passed, with every pin of the 30 groups in the fan-out of the flags and no exception. The
endpoint counts are those of the 25 groups, because the new pins were already in the fan-out.

.. list-table:: Worst slack of the five new groups, setup at SS and hold at FF (ps)
   :header-rows: 1
   :widths: 22 13 13 13 13 13 13

   * - Layout, endpoints
     - Worst setup at SS, TT, FF
     - ``fpr_gates``
     - ``ub_write``
     - ``ub_age``
     - ``result_gate``
     - ``cfg_write``
   * - 1.0, 2,661 from 11 flags
     - 141.7, 466.0, 646.5
     - 141.7 / 175.6
     - 303.8 / 201.8
     - 338.8 / 132.5
     - 482.6 / 181.2
     - 452.6 / 139.7
   * - 1.1, 2,669 from 14 flags
     - 121.9, 445.1, 623.7
     - 159.0 / 224.6
     - 300.1 / 240.3
     - 273.3 / 171.4
     - 345.7 / 225.3
     - 334.6 / 185.8
   * - Grade at 1,000 ps, 2,669 from 14 flags
     - 114.5, 373.5, 513.6
     - 119.7 / 177.8
     - 235.5 / 197.6
     - 242.6 / 126.9
     - 336.1 / 202.0
     - 363.6 / 138.2

In release 1.0 the worst setup path of the whole fan-out at every corner ends at an FPR gate
(``u_fpr.g_bank[1].g_register[9].u_low_gate``). The selftest refused both of its netlists and
named every planted fault.

Clock transition
~~~~~~~~~~~~~~~~

``scripts/clock_transition.tcl`` reads the final DEF with the SS Liberty and the functional
constraints, extracts the routed wires (or reads ``OWN_SPEF``) and takes the worst transition at
every input pin that a clock reaches: tree buffers, clock gates, registers and macros. Sign-off's
electrical check holds every pin to the 120 ps data limit, so the specification's 70 ps clock
limit (Budgets) rests on this check. It fails on any pin over 70 ps, on a macro whose clock pin no
clock reaches, and when it finds no clock pin. The selftest netlist
``tests/cases/clock_transition/weak_macro_clock.v`` clocks one macro through a ``BUFx2``
(136.4 ps, unrouted) and ties another macro's clock pin low, and the check must name both.

On the layouts of this machine's rebuilds the check passed on release 1.0 (worst 56.1 ps at a
tree buffer, macros 45.9 ps), release 1.1 (60.8 ps at a register, macros 46.1 ps), release 1.2
(60.4 ps at a tree buffer, macros 48.1 ps) and release 1.3 (run 017: 58.3 ps at a tree buffer,
macros 32.7 ps). The layout of run 012, whose macro clock pin had 75.8 ps, was not rebuilt.

Checks of the low-power build
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make own-checks-1ghz-lp`` runs the grade's checks on the build's layout, sources and views, with
the eight macro clock gate enables as groups of the error-to-hold check
(``ERROR_HOLD_MACRO_GATES=1``), and two more:

- ``check-macro-model-lp`` runs the upset bench's checkpoint flips (46 flips at address 0 from
  cycle 120, every 160 cycles) on the build's RTL with the build's macro model, whose upset hook
  counts the core's cycles. Every flip must be corrected. Its selftest runs release 1.1's model,
  which counts the gated clock's edges, and must see case 13 fail.
- ``check-leakage-lp`` reads ``leakage_power_mw`` from the report of the build's whole sign-off
  run and fails above release 1.2's 1.094 mW, or when the report or the figure is missing. Its
  selftest reports are ``tests/cases/leakage/over.json`` (1.127 mW) and ``no_power.json``.

The floorplan check of CI holds each macro clock gate of the build, fixed and of the named cell,
within 4 um of its macro's pin edge, and refuses ``tests/cases/floorplan/gates_placed.def``, whose
gate of thread 0 slice 2 stands 13.42 um away. The error-to-hold check's groups netlist plants a
macro address bit outside the flags' fan-out, and ``macro_gates.v`` a macro gate enable.

On run 017, ``make own-checks-1ghz-lp`` passed every check: scan shift through 8 chains of 8,131
flops; SLVT 4.2% of 57,434 cells; error to hold +134.6, +388.9 and +524.8 ps at SS, TT and FF
over 2,677 endpoints in 38 groups with no exception; 0 dead cells; clock transition worst 58.3
ps; four-state reset; upsets; retire in rollback; 13 gate-level injections recovered; the
hand-off read-back; the abstract; the macro model's flips; and leakage 1.0796 mW. The address
pins joined the macro groups after release 1.2, and the check with them passed on the rebuilt
layouts of releases 1.0, 1.1 and 1.2 at every corner.
