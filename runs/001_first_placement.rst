001: first synthesis and placement
==================================

The first full run of the RTL at ``UB_DEPTH`` 11, through detailed placement, at commit
2aba1b3.

Synthesis gave 40,840 cells, 7,722 of them registers (``runs/cell_count.rst`` has the count
by unit). The die was sized from it with scan flops at 54% utilization, which gave a core of
142.9 x 95.3 um instead of the 129 x 86 um planned: the cells came to about 6,190 um2 with
scan flops, against the 5,400 um2 of the plan's estimate.

After detailed placement the design held 43,962 logic cells, 2,309 taps and the eight
macros, at 56.2% utilization. Timing met with 59.8 ps to spare, and the worst error-to-hold
path (flag register to a macro's ``ce_in``) had 177.6 ps. A trial global route of the placed
design showed no overflow. The cell mix was 86.2% RVT and 13.8% LVT, with no SLVT.

Decision
--------

44,000 placed cells leave about 6,000 below the planned 50,000. ``UB_DEPTH`` was raised to
12, the size within 10 to 12 nearest the plan, which also gives one more cycle of trail at
one operation per cycle (run 002). No logic was added to reach a size.

Not run: routing, the clock tree, hold timing and sign-off.
