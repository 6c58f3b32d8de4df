# FLOORPLAN
set utilization 0.54                 ;# cells with scan flops, taps and macros over the core
set aspect_ratio 1.5                 ;# width over height, long side east-west
set core_margin_y 1.08               ;# die to core, north and south
set core_margin_x 1.62               ;# die to core, east and west, so the die keeps 3:2 too
set scan_flop_growth 0.0729          ;# SDFHx1 over DFFHQNx1, in um2
set signal_layers M2-M7
set clock_layers M4-M7
set top_signal_layer M7

# KEEP-OUT
set keepout_size 10.0
set keepout_center_x 0.40            ;# share of the core width from the west edge
set keepout_center_y 0.50            ;# share of the core height from the south edge
set keepout_layers {M1 M2 M3 M4}

# CHECKPOINT MACROS
set macro_master fakeram_32x46
set macro_west_gap 8.1               ;# room for the vector port registers west of thread 0
set macro_south_gap 1.08
set macro_channel 12.96              ;# between the columns, for ECC encode and decode
set macro_stack_gap 1.08             ;# between macros of one column
set macro_halo_x 1.08
set macro_halo_y 0.54
set macro_pin_strip 2.16             ;# beside the halo on the pin edge, for the pins' wires to fan out
set macro_pin_strip_density 50      ;# percent

# TAPS
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25

# PINS
set pin_layer_north_south M5
set pin_layer_east_west M4
set pin_length 0.192

# POWER GRID
set supply_pin_layer M9
set cut_pitch_m6_m7 0.078
set cut_pitch_m8_m9 0.114

# SCAN
set scan_chains 8
set scan_flop_plain DFFHQNx1
set scan_flop SDFHx1
set scan_flop_family SDFH            ;# any drive strength that repair picks
set scan_band_height 4.32            ;# um, the height in which a chain keeps flops of one clock net together

# GLOBAL PLACEMENT
set port_buffer BUFx2_ASAP7_75t_R
set place_density 0.62
set place_seed 1
set flag_fence_density 0.5
set flag_fence_gap 0.54              ;# above the keep-out's north edge

# HOLD TREE
# Branches by the unit that a load serves; the last one also takes what no unit claims.
set hold_branches {macros_ub {u_ckpt u_ub} fpr_ports {u_fpr u_ports top} pipeline {u_fma u_ctl u_cfg u_recovery u_flags}}
set hold_cone_depth 3                ;# gate levels from error_hold to the registers
set hold_leaf_fanout 12
set hold_leaf_buffer BUFx4_ASAP7_75t_R
set hold_branch_buffer BUFx8_ASAP7_75t_R

# CLOCK TREE
set clock_wire_layer M5
set clock_max_skew 30                ;# ps, the tree's own skew and a reserve for routing
set macro_clock_buffer BUFx12f_ASAP7_75t_R
set setup_margin 40                  ;# ps, so that repair works the worst paths beyond what placement left
set hold_margin 10                   ;# ps, for the extracted wires at the fast corner

# GLOBAL ROUTE
set route_adjustment 0.25            ;# capacity held back on M2 to M7 for detailed routing
set route_setup_reach 20             ;# ps of setup miss that detailed routing may still make up

# ECO
set eco_setup_margin 5               ;# ps
set eco_hold_margin 5                ;# ps

# FILL
# Decap cells take every gap that they fit, fillers the rest. One cell of each threshold flavour, since
# the placer keeps implant layers apart by flavour.
set decap_cells {DECAPx10_ASAP7_75t_R DECAPx6_ASAP7_75t_R DECAPx4_ASAP7_75t_R DECAPx2_ASAP7_75t_R DECAPx1_ASAP7_75t_R \
                 DECAPx10_ASAP7_75t_L DECAPx6_ASAP7_75t_L DECAPx4_ASAP7_75t_L DECAPx2_ASAP7_75t_L DECAPx1_ASAP7_75t_L}
set fill_cells {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
