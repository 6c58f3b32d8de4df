source [file join [file dirname [info script]] open.tcl]

# REPAIR
estimate_parasitics -placement
repair_design

# DEAD CELLS
if {[info exists sweep_dead_cells] && $sweep_dead_cells} {
    source [file join [file dirname [info script]] sweep.tcl]
    sweep_dead_cells $block
}

# LEGALIZATION
detailed_placement
check_placement -verbose

# REPORTS
estimate_parasitics -placement
report_worst_slack -max
report_tns
report_check_types -max_slew -max_capacitance -max_fanout

# The error-to-hold path closes in one cycle with no exception, so its worst paths are shown apart.
report_checks -path_delay max -through [get_nets error_hold] -group_path_count 3 -format end
report_checks -path_delay max -through [get_nets error_hold] -fields {fanout cap slew}

# The SLVT share is bounded for leakage, so the mix is printed at every placement.
set flavours {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE"} continue
    if {[regexp {_ASAP7_75t_(SL|L|R)$} [[$inst getMaster] getName] -> flavour]} {
        dict incr flavours $flavour
    }
}
set cells [tcl::mathop::+ {*}[dict values $flavours]]
dict for {flavour count} $flavours {
    puts [format "threshold %-2s %6d cells %5.1f%%" $flavour $count [expr {100.0 * $count / $cells}]]
}

source [file join [file dirname [info script]] save.tcl]
