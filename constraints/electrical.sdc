# UNCERTAINTY
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# The checkpoint macros come with a typical view only, so their arcs take twice the derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_32x46]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_32x46]

# PORT DRIVE AND LOAD
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# ELECTRICAL LIMITS
# A data transition of about a tenth of the period, a tighter one on the clock, and a load that a BUFx8
# drives within the data limit at SS. Synthesis leaves them to layout, which buffers with the cells in
# place, so that the outline is sized from the logic alone.
if {!([info exists ::electrical_limits_later] && $::electrical_limits_later)} {
    set_max_transition 120 [current_design]
    set_max_transition -clock_path 70 [get_clocks clk]
    set_max_capacitance 60 [current_design]
    set_max_fanout 32 [current_design]
}
