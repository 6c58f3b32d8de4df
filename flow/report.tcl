# TIMING BY CORNER
foreach scene [sta::scenes] {
    foreach {check side} {setup max hold min} {
        set worst [sta::time_sta_ui [sta::worst_slack_scene $scene $side]]
        set total [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]
        puts [format "timing %-5s %-5s worst %8.1f total %10.1f" [$scene name] $check $worst $total]
    }
}

# CLOCK
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    foreach scene [sta::scenes] {
        report_clock_skew -setup -scenes [$scene name] -digits 1
        report_clock_skew -hold -scenes [$scene name] -digits 1
        report_clock_latency -scenes [$scene name] -digits 1
    }
}
report_check_types -max_slew -max_capacitance -max_fanout -violators

# THRESHOLD MIX
set flavours {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] ne "CORE"} continue
    if {[regexp {_ASAP7_75t_(SL|L|R)$} [[$inst getMaster] getName] -> flavour]} {
        dict incr flavours $flavour
    }
}
set cells [tcl::mathop::+ {*}[dict values $flavours]]
dict for {flavour count} $flavours {
    puts [format "threshold %-2s %6d cells %5.1f%%" $flavour $count [expr {100.0 * $count / $cells}]]
}
