006: Error injection, error-to-hold at three corners and the hand-off views
===========================================================================

These runs are on the RTL and layout of run 005 (the layout of commit 9ddf073). The
campaign bench and its outcomes table are described in the error-injection campaign note.

Injections through INJECT
-------------------------

``make campaign`` (six seeds, 44 s) injected at every recoverable checker through the INJECT
register, in both threads, with packets of both threads in flight and the meeting cases of
the interface specification present at E. Every recovery was followed by a bit-exact
comparison of both FPR copies and every checkpoint word with the bench's model, and every
result and committed value was compared as it appeared.

.. list-table::
   :header-rows: 1

   * - Checker
     - Injections
     - Fired
     - Recovered
     - State equal
     - Error to replay
     - E to replay
     - Met in E (of 30)
   * - 0, 4 to 9
     - 30 each
     - 30
     - 30
     - 30
     - 23
     - 17
     - both threads, C1, C2, port register and west write stage in every one
   * - 1, 10
     - 30 each
     - 30
     - 30
     - 30
     - 18
     - 17
     - both threads, C1, port register, write stage; C2 holds the failing retire itself
   * - 2, 3
     - 30 each
     - 30
     - 30
     - 30
     - 18
     - 17
     - both threads, C1, C2, port register; the write stage holds the failing transfer

Six of the 30 at each checker were sticky and ended, as specified, in a second failure
(FIR bit 13) with the first record kept. The checkstop causes were each run six times and
read back with CFGR from S+2: bit 11 (an entry with bad parity met by a restore) FIR
0xe8008a00, bit 12 (unknown retire, overflow, and a write-order violation behind a writer
and behind a reader) 0x00001000, bit 13 66 of 66. The worst error to replay is 23 cycles
against the limit of 24.

Upsets in the checked state
---------------------------

The same runs planted 1,368 single upsets at 114 sites, each a bit flipped for one cycle.
Every site outside the list below was detected by its checker or had no effect on any
committed value; the update-buffer entry thread (all three copies, and a thread made equal
to a live entry of the other thread) had no effect, the write-order fields and mask were
recovered through checker 2 or 3, and an entry met by the restore of another error rolled
its thread back. A checkpoint word with one bit flipped was corrected (7) or never read
(5), and one with two bits checkstopped with FIR bit 11 (8) or was never read (4).

180 upsets committed a wrong value with no flag (escapes), all at sites past the last check
of their data. Each is a known weakness in the review table.

.. list-table::
   :header-rows: 1

   * - Sites
     - Cases
     - Escapes
   * - WB register: opcode, thread, target, tag, format, data, and the write-order target and
       thread read from it
     - 96
     - 82
   * - CK result register
     - 12
     - 12
   * - Commit register (C2): data, VR number, mask, thread
     - 48
     - 43
   * - West write stage: load or vector bit, thread, VR number
     - 36
     - 29
   * - West port register: load or vector bit
     - 12
     - 4
   * - Normalize shift amount, rounding increment
     - 24
     - 10

The write stage's tag upset ended in a protocol checkstop in 10 of 12 cases, a single upset
that stops the unit. On the RTL before the opcode parity of the checkpoint read, 4 of 12
opcode upsets in M2 committed wrong data (review table, finding 30); after it, 48 of 48
opcode upsets in M1 to AD were found by checker 9.

On the routed netlist
---------------------

``make campaign-gates`` ran one injection at every checker, and a sticky one at checker 2,
on the final netlist with the kit's cell models (2 s). All 12 fired, recovered and read back
equal to the model, with error to replay 23 (packet checkers) and 18 (the others), and the
sticky injection checkstopped with bit 13, the record read from S+2.

Error to hold at SS, TT and FF
------------------------------

``make handoff`` times the fan-out of the 11 flag registers on the routed layout with the
hand-off SPEF, one corner a session, with no exception in the constraints. Every one of the
25 endpoint groups was reached, and all 2,661 endpoints were timed.

.. list-table::
   :header-rows: 1

   * - Corner
     - Worst setup (ps)
     - Endpoint
     - Worst hold (ps)
   * - SS
     - +141.7
     - FPR register 9 clock gate, enable
     - +60.5
   * - TT
     - +466.0
     - the same
     - +34.2
   * - FF
     - +646.5
     - the same
     - +17.9

At SS the groups' worst setup slacks are: update-buffer commit +555.4 ps and frees +406.8,
the eight macro enables +225.1 (thread 1, slice 2) to +354.9, the pipeline valid bits +528.5
(C1) to +603.2, and the readies +511.4 to +568.0.

Hand-off views, read back
-------------------------

``make handoff-read-back`` read each view back in a session of its own:

::

    read-back lef: 435 of 435 pins at the DEF's places and layers, M1 M2 M3 M4 open over the keep-out and closed elsewhere
    read-back ss lib: 431 ports agree with the routed block within 1% or 0.5 ps, largest difference 0.71 ps (result_data[6] late)
    read-back tt lib: 431 ports agree with the routed block within 1% or 0.5 ps, largest difference 0.37 ps (result_data[31] late)
    read-back ff lib: 431 ports agree with the routed block within 1% or 0.5 ps, largest difference 0.45 ps (result_data[23] late)
    read-back func sdc: netlist, SPEF and SDC read, check_setup clean, worst setup 68.5 ps and hold 25.2 ps at SS, 0 pins over a limit
    read-back shift sdc: netlist, SPEF and SDC read, check_setup clean, worst setup 5464.6 ps and hold 25.2 ps at SS, 0 pins over a limit

The timing views hold un-derated delays and give clock latency through clock-tree arcs, so
the comparison applies the block's 5% derates and a propagated clock, as the core's timing
will. The tap cells of the netlist have no Liberty and read as empty boxes. The SPEF was only
read back, and the GDS only copied.

Not run
-------

* No upset was planted on the gates. Valid bits, the age matrix, the counters, the
  configuration, flag and recovery registers, the ready flops and the clock gates were not
  upset.
* An FPR-copy upset was planted just before a reader, not left until a restore.
