# FUNCTIONAL MODE OF THE 1 GHZ GRADE
# The same ports, interfaces and exceptions as the 850 MHz constraints, at a period of 1,000 ps. Each port
# budget is the same share of the period as at 850 MHz: issue and completion inputs 45%, load data 40%,
# vector results 50%, result, status and ready outputs 45%, checkstop 40%, reset and scan 45%.
set period 1000

# CLOCK
create_clock -name clk -period $period [get_ports clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [get_clocks clk]
}
source [file join [file dirname [info script]] .. electrical.sdc]
source [file join [file dirname [info script]] macro.sdc]

# SCAN ENABLE
if {!([info exists ::scan_enable_free] && $::scan_enable_free)} {
    # The functional mode holds the scan enable low, because shift is timed as a mode of its own. Layout
    # steps set ::scan_enable_free, so that scan paths still get hold repair.
    set_case_analysis 0 [get_ports scan_en]
}

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# ISSUE AND COMPLETION, NORTH
set issue_ports [get_ports {issue_valid issue_data[*] issue_parity[*]}]
set completion_ports [get_ports {compl_valid compl_thread compl_tag[*] compl_parity[*]}]
set_input_delay {*}$outside -max [expr {0.45 * $period}] $issue_ports
set_input_delay {*}$outside -min 0 $issue_ports
set_input_delay {*}$outside -max [expr {0.45 * $period}] $completion_ports
set_input_delay {*}$outside -min 0 $completion_ports
set_output_delay {*}$outside -max [expr {0.45 * $period}] [get_ports {issue_ready compl_ready}]
set_output_delay {*}$outside -min 0 [get_ports {issue_ready compl_ready}]

# RESULT AND STATUS, NORTH
set_output_delay {*}$outside -max [expr {0.45 * $period}] [get_ports {result_* status_*}]
set_output_delay {*}$outside -min 0 [get_ports {result_* status_*}]
set_output_delay {*}$outside -max [expr {0.40 * $period}] [get_ports checkstop]
set_output_delay {*}$outside -min 0 [get_ports checkstop]

# LOAD DATA, WEST
set load_ports [get_ports {load_valid load_thread load_reg[*] load_tag[*] load_data[*] load_ctl_parity[*]}]
set_input_delay {*}$outside -max [expr {0.40 * $period}] $load_ports
set_input_delay {*}$outside -min 0 $load_ports
set_output_delay {*}$outside -max [expr {0.45 * $period}] [get_ports load_ready]
set_output_delay {*}$outside -min 0 [get_ports load_ready]

# VECTOR RESULTS, WEST
set vector_ports [get_ports {vec_valid vec_thread vec_reg[*] vec_tag[*] vec_data[*] vec_parity[*] vec_ctl_parity[*]}]
set_input_delay {*}$outside -max [expr {0.50 * $period}] $vector_ports
set_input_delay {*}$outside -min 0 $vector_ports
set_output_delay {*}$outside -max [expr {0.45 * $period}] [get_ports vec_ready]
set_output_delay {*}$outside -min 0 [get_ports vec_ready]

# RESET
set_input_delay {*}$outside -max [expr {0.45 * $period}] [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]

# SCAN, SOUTH
set_input_delay {*}$outside -max [expr {0.45 * $period}] [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en scan_in[*]}]
set_output_delay {*}$outside -max [expr {0.45 * $period}] [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
