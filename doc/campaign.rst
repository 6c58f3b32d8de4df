Error-injection campaign
========================

The campaign drives Floralarch-FPU into every recovery and checkstop that the interface
specification describes, and plants single upsets in the state that each checker protects. A
reference model predicts every output and the architected state, so each recovery is checked
bit-exactly and each upset ends in one of four outcomes: a checker fires and the unit recovers or
stops as specified, nothing fires and nothing changes, a wrong value leaves the unit without a flag
(an escape), or the unit departs from the model after a flag (a failure).

Bench
-----

The bench is ``tb/campaign_tb.sv`` with the package ``tb/campaign/campaign_pkg.sv``. It reuses the
core and unit model of the top-level testbench and extends them in three places.

* The recovery start follows the single-upset rules: a recovery for another cause that finds
  entries with bad control parity, all of one thread, rolls that thread back and adds checker 10 to
  the record, and upset checkpoint words are corrected or stop the restore as the decoder would.
* While discarded work is sent again, the oldest entry of a thread that was not discarded may retire,
  and a discarded retire may go ahead of a replayed item that waits for the entry it frees. The
  model's core holds both back, which deadlocks dense traffic.
* An item is offered only while the entries held or on their way stay within ``UB_DEPTH``, since a
  retire can go a cycle or two after its plan once a replay is over.

A probe module reads and upsets the RTL's internal state by hierarchical reference. For the netlist
a second probe reads nothing, and every check goes through the ports.

Injections
~~~~~~~~~~

Each case loads operands for both threads, arms INJECT, lets the CFGW settle and then sends the
failing item first among the items its checker sees, inside traffic of both threads. The order of
packets, loads, vector results and retires is chosen per checker group so that in E:

* packets of both threads are in flight (``both``),
* another retire is in C1 and one in C2 (``c1``, ``c2``),
* another load or vector result is in the west port register and one in the west write stage
  (``port``, ``write``).

C2 holds the failing retire itself for checkers 1 and 10, and the write stage the failing transfer
for checkers 2 and 3. A sticky injection makes the replayed item fail again while recovery is armed,
a second failure (FIR bit 13). Five more cases reach FIR bits 11 and 12 as the top-level testbench's
checkstop run does. After each checkstop the core writes the FIR, sends packets that must be
dropped and reads FIR, RECOVERIES, MASKED and INJECT with CFGR from S+2.

After every recovery the bench compares both FPR banks (data and byte parity) and all 256
checkpoint words (the raw 46-bit word in the macro model) with the model in E+18, after the last
restore write. The comparison also runs in every other cycle outside reset and the restore, and a
one-shot case reads back all 32 FPRs, all 256 words and the FIR with FPRRD, CKRD and CFGR before
the discarded work is sent again. Results, flags, condition codes, status and readies are compared
in every cycle by the model. On the RTL the unit's registered flags in E must equal the model's.

Error to replay is measured as the interface specification defines it (Recovery): from the cycle
after the failing item's handshake to the first cycle with ``issue_ready`` high after the restore.
E to replay is measured from E.

Upsets
~~~~~~

An upset flips one bit of a flop for the rest of the cycle in which the target item is in that
stage, by a force released at once, so the flop keeps the value until it is next written. The
normalizer output, the rounding increment and the rounded significand are nets: they are forced to
the flipped value until just after the next rising edge. Each case starts from reset, loads and
retires operands for both threads, runs three groups of operations, loads and vector results of
both threads with a trail of one cycle, plants the upset on the k-th suitable item and ends with the
full read-back.

Some sites need a scenario of their own.

* Write-order fields: a packet, and a load or vector result behind it in the cycle in which the
  packet is in the named stage, to the FPR that the upset bit names (target bit, thread, write flag
  of an FCMP, read mask bit). The mask register is upset in the transfer's port-register cycle.
* Entry identity: two live entries with one tag, one per thread, and the thread of the later one
  upset; two entries of one thread whose tags differ in bit 0, with the older or younger one's tag
  made equal to the other's.
* An entry with an upset tag, register number, mask or control parity whose retire waits eight
  cycles, and an injected error on the next packet, so the restore meets the entry.
* A checkpoint word with one or two bits flipped (three times in four a word that the restore reads),
  then an injected error whose restore reads it.
* An FNMADD whose opcode bit 3 is flipped in M2, which makes it a CKRD.

The unit's flags are read in every cycle. A flag that the model did not predict names its item from
the stage that reports it (the retire in C2, the packet in WB, the transfer in its write stage), and
the model then recovers as the specification says. A checkstop that the model did not predict is
taken over with the causes that the FIR shows. The FIR and ``status_thread`` after E are compared
with the model, and may differ only in the tag or thread of the upset item when that field was the
one upset.

An upset case counts as an escape when the first difference from the model comes before any flag
or checkstop: a result, an FPR whose parity still matches its data, or a checkpoint word. An FPR
with bad parity is not yet wrong, because its first reader finds it. A difference after a flag fails
the case. ``tests/cases/campaign/upset_outcomes.txt`` lists the outcomes accepted at each site.
Escapes are accepted only where the table lists them as a weakness, with the reason.

Running
-------

.. list-table::
   :header-rows: 1
   :widths: 22 48 30

   * - Target
     - Runs
     - Output
   * - ``campaign``
     - Seeds ``CAMPAIGN_SEEDS`` (1 to 6), two one-shot injections at each checker in each thread,
       one sticky injection and the five checkstop cases a seed, two cases at each upset site. Needs
       20 injections a checker, six cases a site, every meeting case, both threads and a second
       failure at every checker.
     - ``$(CAMPAIGN_DIR)/full/summary.rst`` and one log a seed
   * - ``campaign-short``
     - Seeds 1 and 2, one injection a checker and thread, one case a site
     - ``$(CAMPAIGN_DIR)/short``
   * - ``campaign-gates``
     - One one-shot injection at every checker and one sticky injection on ``CAMPAIGN_NETLIST``
       (``final.v`` by default), with the cell models of the scan shift check
     - ``$(CAMPAIGN_DIR)/gates``
   * - ``campaign-selftest``
     - ``campaign-short`` on a copy of the RTL whose normalize checker raises no flag and whose
       restore writes thread 1's value into F5 of thread 0. It must fail and name both.
     - ``$(CAMPAIGN_DIR)/selftest``

``CAMPAIGN_SOURCES`` names the RTL. A target fails when a seed does not finish, a case fails, a
comparison differs, an error to replay exceeds 24 cycles, a coverage count is short, or an outcome is
not in the table. An RTL assertion that fails inside an upset case is listed with the case, because
the upset can break what the assertion assumes. Any other simulator error fails the target.

Results
-------

The figures below are from ``make campaign``, ``make campaign-gates`` and ``make campaign-selftest``
on the RTL of commit fb13d1b, which has the single-upset rules. The full run takes 49 s, the short
one 12 s.

Injections
~~~~~~~~~~

Every checker had 30 injections (24 one-shot, 12 in each thread, and six sticky). All fired, all
recovered, every state comparison after E+18 and every read-back matched the model, and all six
sticky injections ended in checkstop with FIR bit 13.

.. list-table::
   :header-rows: 1

   * - Checker
     - Injections
     - Fired
     - Recovered
     - State equal
     - Second failures
     - Worst error to replay
     - Worst E to replay
   * - 0
     - 30
     - 30
     - 30
     - 30
     - 6
     - 23
     - 17
   * - 1
     - 30
     - 30
     - 30
     - 30
     - 6
     - 18
     - 17
   * - 2, 3
     - 30 each
     - 30
     - 30
     - 30
     - 6
     - 18
     - 17
   * - 4 to 9
     - 30 each
     - 30
     - 30
     - 30
     - 6
     - 23
     - 17
   * - 10
     - 30
     - 30
     - 30
     - 30
     - 6
     - 18
     - 17

Each of the 30 injections at a checker met in E every case listed above that its group allows.

.. list-table:: Checkstops, FIR read with CFGR from S+2
   :header-rows: 1

   * - FIR bit
     - Case
     - Runs, passed
   * - 11
     - Entry with bad parity (load taken under a mask) met by the restore of an injected error
     - 6, 6
   * - 12
     - Retire of an unknown tag; load behind a writer; load behind a reader; update-buffer overflow
     - 24, 24
   * - 13
     - Second failure under a sticky injection, at every checker
     - 66, 66

Upsets
~~~~~~

There were 1,368 upset cases at 114 sites, twelve at each site: 1,069 detected, 115 with no effect
and 184 escapes. None failed, hung or missed its target. The table groups the sites, the summary
lists each one.

.. list-table::
   :header-rows: 1
   :widths: 34 8 58

   * - Location
     - Cases
     - Outcome
   * - Issue register, data and parity
     - 24
     - Checker 0, recovered
   * - Completion register, tag, thread, parity
     - 36
     - Checker 1, recovered
   * - West port register, data, parity, tag, thread, register, control parity
     - 96
     - Checker 2 for a load, 3 for a vector result, recovered
   * - West write stage, data and parity
     - 24
     - Checker 10 at the entry's retire, thread rolled back
   * - FPR copy, a bit of an operand
     - 12
     - Checker 4 at the reader, recovered
   * - Partial products, tree sum and carry
     - 36
     - Checkers 5 and 6 (once also 7); one flip outside the window had no effect
   * - Adder sum, residue registers
     - 36
     - Checker 6 (sometimes with 7), or 5 for the product residue
   * - Normalizer output, normalize and round parity pairs, rounded significand
     - 48
     - Checker 7 or 8; four flips of unused rounded bits had no effect
   * - Pipeline control M1 to CK (opcode, thread, target, tag, format, control parity)
     - 360
     - Checker 9; a thread or target flip that names a west transfer's FPR is found first as that
       transfer's port error (2 or 3)
   * - Write-order fields M1 to AD, mask register, write flags M1 to WB
     - 192
     - Checker 2 or 3, no write-order checkstop
   * - Write-order target and thread in NR, CK
     - 48
     - Checkers 2 or 3 with 9 in NR, 9 in CK
   * - Write-order parity bits
     - 36
     - No effect
   * - Entry data, parity, tag, register, mask, control parity; tag equal to another entry
     - 96
     - Checker 10 at the retire, thread rolled back
   * - Entry thread (one of three copies); thread equal to the other thread's entry
     - 36
     - No effect, the vote keeps the thread
   * - Entry control field met by another error's restore
     - 12
     - The thread is rolled back with the recovery, bit 10 in the record, no checkstop
   * - Checkpoint word, one bit
     - 12
     - Corrected in the restore and counted in CORRECTED (7), or not read by a restore (5)
   * - Checkpoint word, two bits
     - 12
     - Checkstop with FIR bit 11 (8), or not read by a restore (4)

Escapes and other weaknesses
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each row is a single upset that committed or returned a wrong value with no flag. The counts are
cases of the full run.

.. list-table::
   :header-rows: 1
   :widths: 30 10 60

   * - Site
     - Escapes
     - Cause
   * - WB opcode, thread, target, tag, format, result data
     - 58 of 72
     - The WB fields steer the FPR, entry and result writes after the CK check, and the entry's
       control parity and the result's parity are made from them. The rest wrote the value already
       there.
   * - Write-order target and thread in WB
     - 24 of 24
     - The same WB write goes to the upset FPR before the transfer's port error recovers.
   * - Result register in CK
     - 12 of 12
     - Neither the round parity nor any later check covers it.
   * - Commit register (C2): data, register number, mask, thread
     - 43 of 48
     - The entry is checked in C1; C2 is encoded and written unchecked, and the entry is freed.
   * - West write stage: thread, register number, load or vector bit
     - 29 of 36
     - The stage is past the port check, and the entry's control parity is made from the upset
       fields. Three thread upsets ended in a checkstop (bit 12) at the entry's retire instead.
   * - West port register: load or vector bit
     - 4 of 12
     - The bit is outside the control parity. A vector taken for a load loses slices 2 and 3 or
       writes an FPR for a register of 16 or above; once it stopped the unit as a write-order
       violation.
   * - Normalize shift amount
     - 6 of 12
     - A shift that loses no ones leaves both normalize parities equal.
   * - Rounding increment, one cycle
     - 4 of 12
     - The predicted and the actual round parity take the same increment.
   * - Opcode of an FNMADD made CKRD in M2
     - 4 of 12
     - The false checkpoint read takes the macros in AD over a commit in that cycle (the RTL
       assertion ``a_no_commit_in_ckrd`` fails). The commit is lost, and the checker-9 recovery
       that follows restores from the damaged checkpoint.

An upset of the west write stage's tag ends in checkstop (bit 12) in ten of twelve cases: the
entry's control parity is made from the upset tag, so its retire matches nothing while every entry
is good. In the other two the upset tag equalled another live entry's and checker 10 recovered.

Gate level
~~~~~~~~~~

On ``build/floralarch_fpu/final.v`` of the same RTL, each checker 0 to 10 took one one-shot injection
and checker 2 a sticky one. All fired, recovered with error to replay of 23 cycles (packet checkers)
or 18 (the others) and E to replay of 17, the read-back of every FPR and checkpoint word matched,
and the sticky injection ended in checkstop with bit 13 and the registers read from S+2.

Selftest
~~~~~~~~

On the planted copy, ``campaign-short`` failed: all six injections at checker 7 raised no flag,
both normalize parity upsets found no flag, and the state comparison after the restore named F5 of
thread 0 in 52 of the other 60 injections and in 94 upset cases.

RTL before the single-upset rules
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The full campaign on the RTL of commit 2bc7182 failed at the sites that the rules changed, with
267 failures. Every write-order case with the packet in M1 to AD, and every write flag, read mask
and mask register case, checkstopped with bit 12 (in NR checker 9 came first). Five plain thread and
target upsets in M1 and M2 did the same where a west transfer happened to name the upset FPR. The
entry thread flip rolled its thread back, the thread made equal to the other thread's entry ended
in checkstop bit 12 at the later retire, and the entry met by another error's restore ended in
checkstop bit 11. The four sites of the new parity and vote registers do not exist there. All its
injections and checkstop cases passed.

A flag and a checkstop cause found in the same cycle (seen there on write-order cases in AD) raise
checkstop and the flag together. The unit records the flag in the FIR, because no record is held.
The interface specification does not say whether such a flag is recorded, and the top-level
testbench's model does not record it. The campaign reads the FIR as the unit does.

What is not checked
-------------------

* Upsets are single bits for one cycle in the registers listed above. Valid bits, the age matrix,
  counters, the configuration registers, the flag and recovery registers, the ready flops and the
  clock gates are not upset.
* An FPR-copy upset is planted just before a packet reads the register. An upset that lies there
  until a restore rewrites it is not planted.
* The gate-level run has no upsets, and checks the state through the ports only.
* The campaign runs in the simulator only, not in Verilator.
* The simulator's own build threads are not limited by the make function; a run uses about three
  cores while it compiles.


Release 1.1
-----------

Upsets
~~~~~~

* A load whose retire waits eight cycles, accepted two cycles behind an FMADD with an injected
  error, with its data upset in the write stage. In release 1.0 the FMADD's restore meets the load's
  entry and stops the unit with FIR bit 11. In release 1.1 the write stage raises checker 10 in a+3,
  before the FMADD's flag, and the recovery discards the FMADD after the injection has acted, so the
  only outcome is ``10r``.
* A load with bad data parity taken under a masked load port, whose write-stage error record is
  upset in E: the tag (``u_ports.west_record_tag``) or one of the three copies of the thread
  (``u_ports.west_record_copies``).

A flag that the model did not predict names the transfer in its write stage when the unit's
``west_flag`` is set, and that transfer's thread is rolled back. In the E of such a flag the FPR
copy may hold the transfer's data in the wrong register or thread, and the restore rewrites every
FPR before anything reads it, so only the checkpoint is compared in that cycle (as in the E of a
write-back error).

Release 1.1 sites and outcome table
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The patched RTL is run with ``tests/cases/campaign/upset_outcomes_eco.txt``, which lists 136 sites.
Against release 1.0 it adds the parity and copy registers of the change (CK result and status
parity, the WB carried parity and record, the C2 check bits and control copies, the west kind copy,
the write stage's thread copies and control parity), the west write stage's error record with its
three thread copies, and the read mask of a packet in NR with its parity. The CK parity sites upset the registered pair parity
(``u_fma.ck_pair_parity``, 32 bits, and ``ck_status_pairs``, 3 bits), from which the byte and status
parity are made. The load or vector bit of the west port register is held three times and voted, so
an upset of the first copy fires the checker of the voted port alone (``2`` or ``3``) and an upset of
another copy changes nothing (``none``). Every write-stage site gives ``10r``, except the second
and third thread copies, which the vote hides (``none``). The record thread that the rollback uses
is voted from three copies too, so an upset of one copy in E still rolls back the transfer's own
thread, and the site gives ``10r``. The WB sites give ``14``. Escapes are accepted only at the normalize
shift and the rounding increment, for the reasons that the 1.0 table gives.

The matched-entry register of C2 (``u_ub.c2_entry_q``), which names the entry that a commit frees,
is still a single register as in release 1.0. It is listed as a known weakness, and the campaign
has no site for it.

Running
~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 24 52 24

   * - Target
     - Runs
     - Output
   * - ``campaign-eco``
     - As ``campaign`` on the patched RTL, with checkers 0 to 10 and 14
     - ``build/floralarch_fpu_eco/checks/campaign/full``
   * - ``campaign-eco-short``
     - As ``campaign-short`` on the patched RTL
     - ``.../campaign/short``
   * - ``campaign-eco-on-1.0``
     - The upset part of the patched bench on the 1.0 RTL, with the release 1.1 table. It must
       fail at every closed site and at no other, and the sites of state that 1.0 lacks must
       have no cases
     - ``.../campaign/on_1.0``
   * - ``campaign-eco-selftest``
     - ``campaign-eco-short`` on a copy of the patched RTL without the normalize flag, with the
       wrong restore of F5 and without the WB data compare. It must fail and name all three
     - ``.../campaign/selftest``

The failing-cases-first target shows that each upset the change closes was a real failure before
it.

Results, release 1.1
~~~~~~~~~~~~~~~~~~~~

From ``make campaign-eco`` with the patched RTL: 360 injections, 30 at each of checkers 0 to 10 and
14, all fired, recovered and read back equal, with six second failures each and every meeting case
met. The worst error to replay is 24 cycles at checker 14, 23 at checkers 0 and 4 to 9 and 18 at
checkers 1, 2, 3 and 10. E to replay is 17 throughout. Every checkstop case passed (bit 11 6 of 6,
bit 12 24 of 24, bit 13 72 of 72).

The upset part ran 1,632 cases at 136 sites. 1,439 were detected, 183 had no effect, and 10 were
escapes, all at the accepted sites (normalize shift 2, rounding increment 8). Every other site met
its table entry in all twelve cases.

The record-thread site was seen to fail on a copy of the patched RTL that takes the record thread
from its first copy alone. ``make campaign-eco-short`` on that copy found ``10r>stop11`` at
port.write_record_thread in both of its cases and failed, and no other site differed.

``make campaign-eco-on-1.0`` ran 1,428 cases at 119 sites on the 1.0 RTL. All 23 closed sites failed,
in 257 cases (port.west_kind 7, port.write_kind 8, port.write_tag 9, commit.mask 5, the other 19
sites 12 each), and no other site did. The write-stage data upset met by a restore
(port.write_restore) stops the 1.0 unit with FIR bit 11 in all twelve cases.


Release 1.4
-----------

Release 1.4 frees the entry of a transfer that failed its write-stage check while checker 10 is
masked, once the retire of that entry is dropped. The campaign bench takes the unit model of the
release's top-level bench, and the patch ``metal_eco/tb.patch`` adds the same case twice, once as an
upset and once through the ports alone, so that it also runs on a netlist.

Cases
~~~~~

* Upset site ``port.write_masked``: checker 10 is masked (CHECK_MASK 0x0400) and one bit of a load's
  data is upset in its write stage. No flag rises, MASKED counts the failed check, and the load's
  retire is dropped. Traffic of both threads at a trail of 14 then keeps the buffer as full as the
  core's count allows. After it has drained, an injected multiplier error recovers with checker 10
  still masked. The accepted outcome is ``5``, a recovery by the injected checker with no rollback and
  no stop. The site's row stands in ``tests/cases/campaign/upset_outcomes_metal_eco.txt``, which the
  release's targets join to the release 1.1 table.
* Masked write-stage case (``MASKED`` lines of the log): the same sequence with the load port masked
  as well (CHECK_MASK 0x0404) and the load sent with bad data parity. It passes when the injected
  error recovered with the state equal to the model, no checkstop came, the drop freed one entry and
  the buffer was full at a write edge after it. It runs after the checkstop causes in every seed, in
  the gate-level part, and alone with ``+part=masked``.

Running
~~~~~~~

The targets stand in ``metal_eco/checks.mk`` and run on the release's sources.

.. list-table::
   :header-rows: 1
   :widths: 30 46 24

   * - Target
     - Runs
     - Output
   * - ``campaign-metal-eco``
     - As ``campaign-eco``, with the release's site, and the masked write-stage case of each seed must
       pass
     - ``build/floralarch_fpu_1ghz_lp_metal_eco/checks/campaign/full``
   * - ``campaign-metal-eco-short``
     - As ``campaign-eco-short``, with the same additions
     - ``.../campaign/short``
   * - ``campaign-metal-eco-on-1.3``
     - The release's bench on release 1.3's RTL, ``port.write_masked`` alone (two cases a seed) and
       the masked write-stage case. The site must fail in every case and nothing else may, and the
       case must fail
     - ``.../campaign/on_1.3``
   * - ``campaign-gates-metal-eco``
     - The gate-level part on ``METAL_ECO_NETLIST`` (``final.v`` of the release by default): one
       injection at each checker, one sticky injection and the masked write-stage case
     - ``.../campaign/gates``

Results
~~~~~~~

``make campaign-metal-eco-short`` passed. In each of seeds 1 and 2 the 36 injections recovered as in
release 1.1, ``port.write_masked`` gave ``5`` in both cases, and the masked write-stage case recovered
with error to replay of 23 cycles, one freed entry and a full buffer at 5 write edges after the drop.
Of the 274 upset cases, 239 were detected, 32 had no effect and 3 were the accepted escapes at the
normalize shift and the rounding increment.

``make campaign-metal-eco`` failed at one site. Its 360 injections, 30 at each of checkers 0 to 10 and
14, recovered with the state equal to the model, and every checkstop case passed. Of the 1,644 upset
cases, 1,440 were detected, 189 had no effect and 15 were accepted escapes (normalize shift 6,
rounding increment 9). ``port.write_masked`` gave ``5`` in all 12 cases, and the masked write-stage
case passed in all six seeds. ``port.write_restore`` gave ``10r>stop13`` in 4 of its 12 cases, where
the table accepts ``10r`` alone. In these cases the write-stage recovery discarded the FMADD before the
injection had acted, so the one-shot injection acted on the replayed FMADD of the other thread while
the rollback was still armed, and the unit stopped with a second failure as the model predicted. The
site does the same on release 1.3's RTL with release 1.3's bench, in 8 of 48 cases (seeds 1 to 8, six
cases each, ``+part=upset +site=port.write_restore``), so the miss lies in the scenario's timing and
predates this release. It stays a listed miss, and the table is unchanged.

``make campaign-metal-eco-on-1.3`` found ``stop12`` in all four cases of ``port.write_masked`` on
release 1.3's RTL: the stale entry let the core's full count overflow the buffer. The masked
write-stage case failed in both seeds with FIR bit 12.

The routed netlist of the release did not exist yet. ``campaign-gates-metal-eco`` ran on the release's
synthesized netlist (``METAL_ECO_NETLIST=build/floralarch_fpu_1ghz_lp_metal_eco/1_synth.v``): all 13
injections recovered or stopped as specified, and the masked write-stage case passed. On release 1.3's
synthesized netlist the same run stopped the unit in the masked write-stage case, and the 13
injections passed.


Release 1.5
-----------

Release 1.5 has release 1.4's function, and its campaign runs on the compact build's sources. The
bench patch ``compact/tb.patch`` changes the campaign bench alone, at the site ``port.write_restore``.

In release 1.4's full campaign that site ended in checkstop (``10r>stop13``) in 4 of its 12 cases, and
run alone on seeds 1 to 8 (six cases each) in 8 of 48. Every one of them had drawn checker 9 for the
FMADD's injection, which acts in CK. The load's write stage raises checker 10 in ``a+3`` with the FMADD
in NR, so the recovery discards the FMADD before it reaches CK, and the one-shot injection stays armed.
It then acts on the first FMADD in CK after the restore: the named FMADD sent again when it is of the
other thread, or the other thread's discarded FMADD when the named one was rolled back with the load's
thread. Recovery for bit 10 is still armed then, so the case held two errors and not the one upset that
the site tests.

The change
~~~~~~~~~~

* The site draws its injection from checkers 5 to 8, which act in M1, before the write stage flags.
* In every case of the site the bench reads, in the cycle in which the unit's injection acts, the
  thread and tag of the packet at the injection point and compares them with the FMADD that the case
  names. The UPSET line reports the checker and where the injection acted (``named`` before the first
  recovery, ``replay`` for the named FMADD sent again, ``other`` or ``none``). At checkers 5 to 8
  anything but ``named`` fails the case, and the release's targets also require ``named`` in every log.
* ``+restore_last_checker=9`` gives release 1.4's draw of checkers 5 to 9 again. The draw takes one
  random number either way, so the kept sequences run exactly as in release 1.4.

The twelve failing cases are kept as a case of their own, listed with their run, seed, case, checker,
outcome and injection in ``tests/cases/campaign/restore_case_sequences.txt``. The specification gives
checkstop for them. The Floralarch-FPU specification (Checking and recovery) says "Recovery stays armed
until the failed item has completed. A second error in that window is a second failure and
checkstops", and the interface specification (Recovery) keeps bit 10 armed until the first retire of
the rolled-back thread has passed C2. The case therefore expects ``10r>stop13`` for the listed cases,
through ``tests/cases/campaign/upset_outcomes_restore_case.txt``, and is not a listed miss.

Running
~~~~~~~

The targets stand in ``compact/campaign.mk`` and run on the release's sources.

.. list-table::
   :header-rows: 1
   :widths: 30 46 24

   * - Target
     - Runs
     - Output
   * - ``campaign-compact``
     - As ``campaign-metal-eco``, and every ``port.write_restore`` injection must act on the named
       FMADD
     - ``build/floralarch_fpu_1ghz_compact/checks/campaign/full``
   * - ``campaign-compact-short``
     - As ``campaign-metal-eco-short``, with the same addition
     - ``.../campaign/short``
   * - ``campaign-compact-restore-case``
     - The list's seeds as full runs (``+rounds=2 +upsets=2``) or the site alone (six cases), first
       with checkers 5 to 8, where every case must give ``10r`` with the injection named, then with
       checkers 5 to 9, where the listed cases must end as listed and no other may stop.
       ``COMPACT_RESTORE_WORK`` runs another source folder's RTL and bench
     - ``.../campaign/restore_case``

Results
~~~~~~~

``make campaign-compact`` passed in 49 s. Its 360 injections and 30 checkstop cases passed as in
release 1.4, and the masked write-stage case passed in all six seeds. ``port.write_restore`` gave
``10r`` in all 12 cases, each with its injection on the named FMADD (checker 5 once, 6 five times, 7
once, 8 five times). Seeds 1, 2 and 5 gave release 1.4's records line for line outside the site. In
seeds 3, 4 and 6 the cases after the site differ, because release 1.4's checkstop readouts there drew
random numbers. Over the six seeds the normalize shift gave 8 accepted escapes against 6, and 187 cases
had no effect against 189.

.. list-table:: ``campaign-metal-eco`` (release 1.4's bench) against ``campaign-compact``
   :header-rows: 1

   * - Figure
     - Release 1.4
     - Release 1.5
   * - Upset sites, cases
     - 137, 1,644
     - 137, 1,644
   * - Detected, no effect, accepted escapes
     - 1,440, 189, 15
     - 1,440, 187, 17
   * - ``port.write_restore``
     - ``10r`` x8, ``10r>stop13`` x4
     - ``10r`` x12
   * - Unexpected outcomes
     - 4
     - 0

``make campaign-compact-short`` passed in about 15 s: 36 injections a seed, and 274 upset cases with
239 detected, 32 with no effect and 3 accepted escapes, as in release 1.4. ``port.write_restore`` gave
``10r`` with the injection named at checkers 5 and 7.

``make campaign-compact-restore-case`` passed in 80 s. With checkers 5 to 8 all 42 cases of the site
(6 in the full runs of seeds 3, 4 and 6, 36 in the site runs of seeds 1, 3, 4, 6, 7 and 8) gave ``10r``
with the injection named. With checkers 5 to 9 the 12 listed cases ended in ``10r>stop13`` at
checker 9, 8 with the injection on the named FMADD sent again and 4 on the other thread's FMADD, and
the other 30 cases gave ``10r``.

We saw each new check fail once:

* ``make campaign-compact-restore-case COMPACT_RESTORE_WORK=<a copy of release 1.4's sources>
  COMPACT_RESTORE=<a folder of its own>`` failed at its first step on release 1.4's bench, with
  ``10r>stop13`` where ``10r`` is expected in seed 3 cases 107 and 108, seed 4 case 108 and seed 6
  case 107.
* A copy of the bench that also required ``named`` at checker 9 failed site seed 1 case 4 with "the
  injection at checker 9 did not act on the named FMADD before E".
* ``compact/restore_cases.py`` with the list, run on the logs with checkers 5 to 8, gave 12 failures,
  one for each listed case, which had drawn checker 8 there and recovered with ``10r``.

The gate-level part was not run on a netlist of the release. The netlist probe's new function returns
nothing, and a gate-level part with that probe on the RTL compiled and passed.

Checker 10 at both of its points
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.5's repaired RTL makes an INJECT of checker 10 act at the west write stage as well as at a
retire in C1 (interface specification, Release 1.1). With release 1.4's plan, whose first load now
takes the injection in its write stage, the full campaign met no retire in C1 and no packets of both
threads in E for checker 10, and failed its coverage. The bench patch ``compact/tb_repairs_campaign.patch``
gives checker 10 plans of its own, with the same fourteen items as checker 1's and so the same draws:

* in a retire case the loads wait until t+9 of the first operation, so that its retire is the first
  item to reach an injection point (C1 in t+10) and the first write stage falls in E;
* in a write-stage case the first load goes in t+7 and takes the injection in t+9, a cycle before
  that C1.

One-shot cases go write, retire, retire, write, so two rounds cover both points in both threads, and
a sticky case takes the write stage in thread 0 and the retire in thread 1. Each checker-10 case fails
if its injection acted at the other point (the INJECTION line names ``point=retire`` or
``point=write``), and in every E outside the upset cases the unit's west write-stage flag must equal
the model's. The model now names the transfer's thread and tag in the record when a retire and a
transfer fail in one cycle, as the specification gives; no plan produces that case.

``make campaign-compact`` then passed (run 026): checker 10 had 30 injections, all fired and
recovered with equal state, 6 second failures, met both, c1, port and write in E 30 times each, and 12
cases in each thread. Checkers 0 to 9 and 14, the checkstop and the masked cases gave the same records
as before apart from cycle numbers. The upset cases gave 1,443 detected, 187 with no effect and 14
accepted escapes, with no unexpected outcome: the clocked process's random stream, which picks the
bit of each upset, moves with checker 10's new cycle count. ``make campaign-compact-short``, ``make
campaign-compact-restore-case`` and ``make campaign-gates-compact`` on the routed netlist passed.
Each new check was seen to fail once: with the write plan's first load one cycle late (two cases,
"checker 10 took the injection at the retire, the case plans the write"), and on the RTL before the
repair ("the unit's west write-stage flag in E=16606 is 0, the model's 1").
