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
commit register's load enable changes no output (doc/testbench.rst).

The selftest lets a retire accepted in E reach C1 (``c1_valid`` without the hold) in a
copy of the port control, and the proof must fail on ``a_no_retire_rollback``.

Upsets
------

The sign-off testbench sees the unit only at its ports, so upsets of stored state are
checked by ``tb/upset_tb.sv``. It runs the RTL with the behavioural macro model and flips
stored bits through hierarchical references: the tag or thread flop of an update-buffer
entry, found by its valid bit, thread and tag, and a word of a checkpoint macro model. A
flop is forced and released at once, so it keeps the upset until the entry is written
again. Everything else happens at the ports. Expected values are computed in the bench from
the interface specification, and the bench checks the cycles of ``status_recovery``,
``status_rollback``, ``status_thread``, ``checkstop`` and the four readies, the FIR,
RECOVERIES and CORRECTED read with CFGR, FPRs read with FPRRD and checkpoint words read
with CKRD. The unit is reset before each case.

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
     - The thread bit of such an entry, for each thread
     - As case 1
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

The bench prints a PASS or FAIL line for each case and ``UPSET DONE`` with the number of
failed cases, and exits with an error on any mismatch. A watchdog ends it after 40,000
cycles. When a case meets a checkstop it did not expect, the bench reads the FIR with CFGR
and prints it. The whole run takes about 5,000 cycles and less than 2 s.

The selftest copies the RTL to the build folder and ties the port control's
``c1_entry_bad`` input to zero in the copy of the top module, which brings back the
behaviour before the update-buffer parity rule for retires that match no entry. It fails
if the substitution changes nothing. The check must then refuse the copy, with cases 1
and 2 ending in a checkstop in E and the FIR read as 0x00001000 (bit 12 alone).

We ran the check on the RTL before and after the update-buffer parity rule for retires
that match no entry. Before it, cases 1 and 2 failed with a checkstop in E, and the FIR
held bit 12 alone (seen inside the design, because that RTL never raises ``issue_ready``
after a checkstop). Case 3 passed, and case 4 failed because ``issue_ready`` stayed low
from S+1 on. After it, cases 1 to 3 passed. Case 4 still failed, because CORRECTED read 2:
the word at address 10, corrected in S+2, was counted although the unit was in checkstop.
With the count blocked in checkstop, all twelve runs of the four cases pass (``UPSET DONE
12 cases, 0 failed``). The selftest refused its copy with every expected message.

SLVT share
----------

``scripts/check_slvt.py`` counts the placed cells of the DEF by the suffix of their master
and prints the share of each threshold flavour. Macros, tap, filler and decap cells are
not counted, which can only raise the SLVT share. The selftest DEF has four SLVT cells
among ten.

Error to hold
-------------

``scripts/error_to_hold.tcl`` times the layout in the place-and-route tool, one session for
each corner, with the functional constraints and the SS or FF libraries. Parasitics are
read from ``OWN_SPEF`` if given, else extracted from a routed DEF, else estimated from
placement, and clocks are propagated when the clock port drives a tree. The check takes
every endpoint in the fan-out of ``error_hold`` and requires one timed path to each, for
setup and for hold. It fails on negative slack, on an endpoint with no timed path (a false
path or disabled arc), and on a path that is a path delay or not captured exactly one
period after launch for setup and at the launch edge for hold (a multicycle path). The
ten worst paths of each check go to ``build/floralarch_fpu/reports/error_to_hold_ss.rpt``
and ``error_to_hold_ff.rpt``, with the worst path of each in full. These reports go with
the hand-off.

The selftest is a netlist of two flag flops, the hold gate and three gated valid flops, with a
40 ps clock, a multicycle path to one valid and a false path to another.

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
