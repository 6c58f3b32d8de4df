004: RTL fixes from the second review, and sign-off again
=========================================================

The second review of the plan (design review, findings 18 to 22) found three faults that
the RTL of commit 0e1f804 still had. We added a directed test for each case and ran it on
that RTL first, then changed the RTL (commit a74359e), rebuilt every stage and ran the whole
sign-off again on the layout of that RTL.

Cases on the earlier RTL
------------------------

.. list-table::
   :header-rows: 1
   :widths: 8 46 46

   * - Finding
     - Test
     - Earlier RTL
   * - 18
     - ``+test=checkstop``: a load four cycles after a packet that reads its FPR.
       ``+test=inject``: an issue packet with a flipped target bit under the true parity,
       and a load to that register one to four cycles later.
     - Fail: no checkstop for the violation. The flipped target checkstopped with FIR bit
       12 (``checkstop 1, want 0``, seed 3, cycle 8502).
   * - 19, 21
     - ``+test=inject``: a residue error with retires in E-2 to E, and UB parity on a
       thread-0 retire with a thread-1 retire behind it.
     - Pass (already handled by findings 15 and the rollback thread of C2).
   * - 20
     - ``check-upset``: a stored tag or thread bit of an entry flipped, then the retire.
     - Fail: every case checkstopped in E with FIR 0x00001000 (bit 12 alone).
   * - 22
     - ``+test=checkstop``: FIR read with CFGR after each checkstop.
     - Fail: ``issue_ready 0, want 1`` in S+2.

Changes
-------

* The write-order mask now also holds, per thread and FPR, the used operands of the packets
  in RF to AD. Each stage carries a 16-bit read mask and a bit that says the packet writes
  its target. Packets with bad issue parity set neither.
* A retire that matches no entry while a valid entry has bad control parity raises bit 10
  instead of a protocol error, and a rollback also drops every entry with bad control
  parity.
* After a checkstop the pipeline is flushed once in S, the issue port reopens in S+2 and only
  CFGR enters M1. CORRECTED no longer counts during a checkstop; the upset check found that
  it did, with a word corrected in S+2.
* The result of a packet whose WB was S-1 is given in S. The first version held it back,
  and the bench found its outputs changing while ``result_valid`` was low.

Synthesis went from 42,061 to 42,015 cells (7,953 registers).

Layout
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS at SS (ps)
     - Hold at SS (ps)
     - Hold at FF (ps)
     - Notes
   * - Detailed placement
     - +55.1
     - not timed
     - not timed
     - ideal clock
   * - Clock tree and repair
     - +45.1
     - +19.8
     - +10.0
     -
   * - Global route and repair
     - +42.1
     - +20.4
     - +10.8
     - one gcell edge on M2 one track over its adjusted capacity, with free tracks left
   * - Detailed route and ECO round
     - +50.7
     - +18.5
     - +8.9
     - 0 router markers, nothing for the ECO to repair

Sign-off
--------

``signoff run signoff/floralarch_fpu.toml --record`` (22 minutes) on this layout::

    SIGNOFF PASS floralarch_fpu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``make own-checks`` on the same layout passed: scan shift through 8 chains of 994 and 995
flops with 0 wrong bits, four-state reset, the upset check (``UPSET DONE 12 cases, 0
failed``), SLVT 0%, error-to-hold at SS and FF with no exception.

The assertions of the top were then rewritten without implication, so that the prover
reads them, and ``a_no_retire_rollback`` was added. The synthesized netlist and the final
DEF came out identical (same hashes), so the figures below stand for that RTL too. The
proof ``check-retire-in-rollback`` passes on it.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 003
     - Run 004
   * - Setup slack, worst (func, SS)
     - +58.8 ps
     - +61.4 ps
   * - Hold slack, worst (FF)
     - +8.6 ps
     - +8.3 ps
   * - Clock skew, latency at SS, port register skew
     - 25.8, 257, 7.2 ps
     - 26.2, 259.5, 7.0 ps
   * - Error-to-hold slack at SS, FF (own check)
     - +156.9, +649.7 ps
     - +178.8, +657.3 ps (2,650 endpoints)
   * - Placed cells, cell area
     - 48,259, 7,498 um2
     - 48,483, 7,562 um2
   * - Die
     - 147.6 x 98.3 um
     - 147.6 x 98.55 um
   * - Power, IR drop
     - 45.2 mW
     - 45.4 mW, 1.39%
   * - DRC, LVS
     - 0, clean
     - 0 (40,837 stock-rule markers not judged), clean
   * - Coverage, lines and branches
     - 99.8%, 99.7%
     - 834 of 836, 307 of 308
   * - Mutants, all and control
     - 27 of 30, 20 of 20
     - 27 of 30, 19 of 20

The control survivor sticks the thread compare of the rollback term in the commit
register's load enable. No retire is ever in C1 while the rollback acts, which
``check-retire-in-rollback`` proves, so no test can catch it. The other three survivors are
the two proved equivalent before and the ECC decoder compare that no port can reach.

``make signoff`` from a clean checkout of commit faa11e0 (35 minutes) rebuilt every stage,
ran the whole sign-off with the locked limits compared and the figures held to the record,
and ran the own checks::

    SIGNOFF PASS floralarch_fpu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every figure equalled the recorded one, and the own checks passed, the proof included.

Not run: the DRC deck on windows other than the 36 that sign-off draws, and the unit
testbench of the update buffer, which the simulator stops at its first clock edges with a
loop between processes (Verilator runs it and it passes).
