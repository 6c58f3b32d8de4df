set out [lindex $argv 0]
file mkdir $out

set_thread_count $env(SYNTH_THREADS)

# LIBRARIES
foreach lib $env(SYNTH_LIBS) {
    read_liberty $lib
}
set_dont_use $env(SYNTH_DONT_USE)

# DESIGN RULES
# Registers keep their names, count and polarity, so that the register-level equivalence and the rtl
# check of sign-off can pair them with the RTL.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
set_reset_inputs $env(SYNTH_RESET)

# UNIT COUNT
# For the count by unit only: modules keep their cells' names while logic is still optimised across them.
set count_units [expr {[info exists env(SYNTH_COUNT_UNITS)] && $env(SYNTH_COUNT_UNITS)}]
if {$count_units} {
    set_keep_hierarchy -all -across
}

# SOURCES
read_rtl -top $env(SYNTH_TOP) {*}$env(SYNTH_FILES)
# The electrical limits are for layout, which buffers with the cells in place.
set ::electrical_limits_later 1
read_sdc -read_dir /opt/signoff $env(SYNTH_SDC)

# HOLD NET
# error_hold stays one net from the OR of the flags, so that layout can build its buffer tree by branch.
set_dont_touch [get_nets error_hold]

# SYNTHESIS
synthesize -stages $out/stages

# REPORTS
report_results > $out/results.txt
report_cell_usage > $out/cell_usage.txt
report_estimate > $out/estimate.txt
write_register_record $out/registers.tsv
if {$count_units} {
    write_netlist -flat -paths $out/synth.v
} else {
    write_netlist $out/synth.v
}
