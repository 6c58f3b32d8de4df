source [file join [file dirname [info script]] open.tcl]

# GLOBAL ROUTE
set_global_routing_layer_adjustment $signal_layers $route_adjustment
# The router writes no report when nothing overflows, so an old one must not stay behind.
file delete -force $::env(STAGE_OUTPUT).congestion.rpt
global_route -congestion_report_file $::env(STAGE_OUTPUT).congestion.rpt -verbose

# ANTENNAS
repair_antennas -ratio_margin 10
check_antennas

# REPAIR
estimate_parasitics -global_routing
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin

# POWER RECOVERY
# Where the settings ask, the slack beyond the recovery margin goes back to power, in smaller cells and
# higher thresholds. The hold round after it mends only the ends that it broke, since padding the rest
# again would add hundreds of buffers.
if {[info exists recover_power] && $recover_power} {
    source $::env(LAYOUT_HOOKS)
    repair_timing -recover_power $recover_power -setup_margin $recover_power_margin
    eco_repair_hold $hold_margin
}
if {[info exists sweep_dead_cells] && $sweep_dead_cells} {
    source [file join [file dirname [info script]] sweep.tcl]
    sweep_dead_cells $block
}
detailed_placement
global_route -end_incremental

# REPORTS
estimate_parasitics -global_routing
source [file join [file dirname [info script]] report.tcl]

# Detailed routing starts only from a global route that nearly meets setup at the slow corner.
foreach scene [sta::scenes] {
    set worst [sta::time_sta_ui [sta::worst_slack_scene $scene max]]
    if {[$scene name] eq "slow" && $worst < -$route_setup_reach} {
        error [format "setup misses by %.1f ps after global routing, more than routing can make up" [expr {-$worst}]]
    }
}

source [file join [file dirname [info script]] save.tcl]
