Integration notes
=================

Floralarch-FPU is delivered as one flat hard block for the core's FPU slot. These notes
give what core integration needs beyond the interface specification, which defines every
port, packet and register and the core's duties.

Block and pins
--------------

* The outline is a 3:2 rectangle, long side east-west. Issue, completion, result and status
  pins and ``checkstop`` are on the north edge, with ``clk`` and ``rst_n`` at its middle.
  Load pins are on the upper part of the west edge and vector pins on its lower part. Scan
  pins are on the south edge.
* Signal pins are on M4 (east and west edges) and M5 (north and south edges). Signals route
  on M1 to M7 only. M8 and M9 carry the block's power mesh and its supply pins, so the
  core's grid connects from above at M9 or higher.
* A 10 x 10 um keep-out for the core's thermal sensor and critical-path monitor lies 40% of
  the width in from the west edge and halfway up. It holds no cells and no metal below M5.

Timing
------

* One clock, ``clk``, at 1176 ps in functional mode and 10 ns in scan shift. The block is
  timed at SS (0.63 V, 100 C) for setup and at SS and FF for hold, with 35 ps of setup and
  8 ps of hold uncertainty and 5% derates.
* Every input is registered at the edge and every output comes from a register. The block
  was closed against these external delays, counted from the mean clock arrival at its
  registers: issue and completion inputs 530 ps, load inputs 470 ps, vector inputs 590 ps,
  result, status and ready outputs 530 ps, ``checkstop`` 470 ps.
* ``rst_n`` is synchronous and must be held low for at least one cycle. The readies rise 33
  cycles after the first cycle with ``rst_n`` high.

Errors and checkstop
--------------------

* The core must keep the write-order duty for readers as well as targets: a load or vector
  result to an FPR is accepted at the earliest five cycles after an older packet that reads
  that FPR. The unit checkstops on a violation.
* After ``checkstop`` rises the issue port opens again two cycles later and answers CFGR
  packets only. The fault-isolation register (address 0x02) and the counters should be read
  there, before the reset that clears them. Other packets are dropped without a result.

Test
----

Eight scan chains run from ``scan_in[i]`` to ``scan_out[i]`` with ``scan_en`` high. The
chains are built from QN-only scan flops, so data inverts along a chain. The checkpoint
macros are not in the chains. In functional mode ``scan_en`` must be held low.

Power
-----

Static IR drop is budgeted at 3% per rail for the block alone, with each checkpoint macro
counted at 1.2 mW. The core's grid adds its own drop, so the core must budget the sum.
