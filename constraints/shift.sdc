# CLOCK
create_clock -name clk -period 10000 [get_ports clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [get_clocks clk]
}
source [file join [file dirname [info script]] electrical.sdc]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# SCAN AND ALL OTHER PORTS
# The scan enable is timed like any other input here, with no case analysis, so that its tree to every
# SE pin and clock-gate test enable is checked, and with it the change from shift to capture.
set_input_delay {*}$outside -max 4000 [all_inputs -no_clocks]
set_input_delay {*}$outside -min 0 [all_inputs -no_clocks]
set_output_delay {*}$outside -max 4000 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
