# CHECKPOINT MACROS
# The macros have a typical view only. At 1 GHz their paths are among the shortest of margin, so the grade
# scales the view to each corner as the kit's gates scale (NAND2x1, INVx1 and BUFx2 at 20 ps and 2.88 fF:
# 1.40 times the typical delay at SS, 0.76 times at FF), on top of the 5% derate of every cell. Late delays
# and setup checks take the SS factor, early delays the FF one, at every corner.
set_timing_derate -late -cell_delay [expr {1.40 * 1.05}] [get_lib_cells */fakeram_32x46]
set_timing_derate -early -cell_delay [expr {0.76 * 0.95}] [get_lib_cells */fakeram_32x46]
set_timing_derate -late -cell_check 1.40 [get_lib_cells */fakeram_32x46]
