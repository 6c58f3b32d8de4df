# SETTINGS OF THE COMPACT BUILD
# The low-power build's settings in an outline of 140.508 x 93.69 um (floorplan.py --die), with spare groups
# placed and fixed before global placement.
source [file join [file dirname [info script]] settings_1ghz_lp.tcl]

# CHECKPOINT MACROS
# The ECC channel between the columns was the tightest area of every layout, and its cells keep to its
# middle 6 um. Its logic does not shrink with the outline, so it is widened by 2.16 um (a strap pitch of
# M5) to bring its first routes from 100% of capacity in the first compact layout to under 80%.
set macro_channel 15.12
# Macros of a column step by 12.288 um, 256 pitches of M4, so that every macro's pins lie on M4 tracks as the
# lowest one's do. At release 1.0's 12.28 um the upper three stood 0.024 to 0.040 um off them.
set macro_stack_gap 1.088

# GLOBAL PLACEMENT
# The same cells in a core 10% smaller start at about 61% of it.
set place_density 0.70

# CLOCK TREE
# The tree may skew by 45 ps where the grade allows 30. With the mended netlist's placement the builder
# balanced the gated branches at 30 ps with an eighth level and larger buffers (BUFx12f at 166 leaves
# against 34), and the clock's power rose by 0.31 mW, over the limit of 37.0 mW. At 45 ps it builds six
# levels of 464 buffers, 30 ps earlier, and the block draws 36.73 mW (run 027).
set clock_max_skew 45                     ;# ps

# ECO
# The slack that the routed layout keeps beyond 10 ps on its extracted wires goes back to power, on every
# path, before the stage's hold round. The first routed compact layouts kept 29 ps of setup at sign-off and
# drew 37.04 and 37.12 mW on the workload, against the limit of 37.0 mW.
set eco_recover_power 100
set eco_recover_power_margin 10           ;# ps

# SPARE GROUPS
# Release 1.4's mix, prefix and tie rule: LVT gates, an RVT tie cell that holds all their inputs low, and an
# LVT scan flop in every second control group.
set spare_prefix spare_
set spare_flavour _ASAP7_75t_L
set spare_tie_flavour _ASAP7_75t_R
set spare_gates {NAND2x1 2 NOR2x1 2 AOI21x1 1 OAI21x1 1 AO21x1 2 AO31x2 2 AOI22x1 1 XOR2x1 1 INVx2 1 BUFx4f 1}
set spare_tie TIELOx1
set spare_flop SDFHx1
set spare_flop_every 2                    ;# control groups per spare flop

# Control registers by unit, the wide data registers left out
set spare_control_units {u_ub. u_ports. u_ctl. u_recovery. u_flags. u_cfg. u_ckpt.}
set spare_data_registers {u_ub.g_entry[*].entry_data_q* u_ub.g_entry[*].entry_parity_q* u_ckpt.restore_t*}

set spare_control_pitch 12                ;# um
set spare_datapath_pitch 24               ;# um
set spare_reach 3.0                       ;# um from its grid point that every cell of a group must stand
set spare_register_reach 8.0              ;# um from a control register to the nearest group, the aim
set spare_plan_reach 7.0                  ;# um, the same in the first placement, where the plan covers them
set spare_fence_clearance 3.0             ;# um north of the keep-out, where the flag fence goes
set spare_clock_pin_y 11.004              ;# um, the macro's clock pin above its origin
set spare_gate_room 7.0                   ;# um from a macro's pin edge, over its clock pin's row, for the clock gate

# PLANNED TREES
# The scan enable reaches every scan flop. Placement buffered it for fanout with some 900 cells in release
# 1.3. A tree planned over the first placement takes about 560: leaves of 16 scan flops, levels above of 24
# and 8 buffers, and a root at the port. The layout times it in the functional mode from 450 ps into the
# cycle, and its buffers are kept from repair, so the leaves keep their slew near 80 ps at the global route
# estimate: at 20 loads a BUFx6f leaf reached 122 ps. The clock gates' test enables stay on the port's net,
# since their setup is taken at the gate's clock, 170 ps before the registers', which the tree missed by 35 ps.
# Each tie cell is split to one for each load before placement, as repair split them after it, with a gap
# that keeps placement's repair from merging them again. Left whole, the one tie cell of 416 loads took 81
# repair cells.
set planned_tree_ports {scan_en}
set planned_tree_skip ICG*
set planned_tree_levels {16 BUFx8_ASAP7_75t_R 24 BUFx12f_ASAP7_75t_R 8 BUFx12f_ASAP7_75t_R}
set planned_root_fanout 8
set planned_root_buffer BUFx16f_ASAP7_75t_R
set planned_tie_separation 0.5            ;# um from tie to load; any gap keeps repair from merging the ties again
