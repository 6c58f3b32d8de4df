# SETTINGS OF THE 1 GHZ GRADE
# The 850 MHz settings, with the changes that the grade needs. The outline, pins, macros, keep-out and
# chains stay those of release 1.0.
source [file join [file dirname [info script]] settings.tcl]

# FILL
# SLVT cells join the RVT and LVT ones, so the fill has cells of that flavour too.
set decap_cells {DECAPx10_ASAP7_75t_R DECAPx6_ASAP7_75t_R DECAPx4_ASAP7_75t_R DECAPx2_ASAP7_75t_R DECAPx1_ASAP7_75t_R \
                 DECAPx10_ASAP7_75t_L DECAPx6_ASAP7_75t_L DECAPx4_ASAP7_75t_L DECAPx2_ASAP7_75t_L DECAPx1_ASAP7_75t_L \
                 DECAPx10_ASAP7_75t_SL DECAPx6_ASAP7_75t_SL DECAPx4_ASAP7_75t_SL DECAPx2_ASAP7_75t_SL DECAPx1_ASAP7_75t_SL}
set fill_cells {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L \
                FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

# DEAD CELLS
# Cells that drive nothing after repair are removed before legalization, at placement and at global route.
set sweep_dead_cells 1

# CLOCK TREE
# A macro clock buffer farther than this from its leaf goes halfway to the macro (um). At 64 um, the
# farthest in the grade's first layouts, a BUFx12f beside the leaf gave the macro's clock pin 75.8 ps at SS.
set macro_clock_reach 30

# ECO
# The routed database is repaired for the electrical limits too, once its wires are extracted.
set eco_electrical 1
