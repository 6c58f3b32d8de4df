source [file join [file dirname [info script]] open.tcl]

# PARASITICS
# Sign-off's own SPEF of this layout is used where it is given, and the router's extraction otherwise.
if {[info exists ::env(ECO_SPEF_SLOW)] && $::env(ECO_SPEF_SLOW) ne ""} {
    read_spef -corner slow $::env(ECO_SPEF_SLOW)
    read_spef -corner fast $::env(ECO_SPEF_FAST)
    puts "eco: parasitics from $::env(ECO_SPEF_SLOW) and $::env(ECO_SPEF_FAST)"
} else {
    source [file join [file dirname [info script]] extract.tcl]
    puts "eco: parasitics extracted"
}

# FAILING ENDS
set failing {}
foreach scene [sta::scenes] {
    foreach {check side} {setup max hold min} {
        set worst [sta::time_sta_ui [sta::worst_slack_scene $scene $side]]
        if {$worst < 0} {
            lappend failing $check [$scene name] $worst
        }
    }
}
# Where the settings ask, a pin over its transition, capacitance or fanout limit fails too.
if {[info exists eco_electrical] && $eco_electrical} {
    set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] \
                              + [sta::max_fanout_violation_count]}]
    if {$electrical} {
        lappend failing electrical all $electrical
    }
}
# Where the settings ask, slack beyond a margin on the extracted wires goes back to power, on every path, and
# the stage routes the changed cells again like any repair.
if {[info exists eco_recover_power] && $eco_recover_power} {
    lappend failing power all $eco_recover_power_margin
}
if {![llength $failing]} {
    puts "eco: nothing fails, the routed database is kept"
    foreach extension {odb def} {
        file copy -force [file rootname $::env(STAGE_INPUT)].$extension $::env(STAGE_OUTPUT).$extension
        # A copy keeps the input's time, which is older than the stage's stamps, so make would redo the stage.
        file mtime $::env(STAGE_OUTPUT).$extension [clock seconds]
    }
    source [file join [file dirname [info script]] report.tcl]
    exit
}
foreach {check corner worst} $failing {
    if {$check eq "power"} {
        puts "eco: slack beyond $worst ps goes back to power"
    } elseif {$check eq "electrical"} {
        puts "eco: $worst pins over an electrical limit"
    } else {
        puts [format "eco: %s fails at %s by %.1f ps" $check $corner [expr {-$worst}]]
    }
}

# REPAIR
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
global_route -start_incremental
if {"electrical" in $failing} {
    repair_design
}
if {"setup" in $failing} {
    repair_timing -setup -setup_margin $eco_setup_margin
}
if {"power" in $failing} {
    repair_timing -recover_power $eco_recover_power -setup_margin $eco_recover_power_margin
}
# Where the settings ask, hold is repaired only at the ends that miss it after the repairs above.
if {[info exists eco_hold_failing_only] && $eco_hold_failing_only} {
    set hold_failing 0
    foreach scene [sta::scenes] {
        if {[sta::time_sta_ui [sta::worst_slack_scene $scene min]] < 0} {
            set hold_failing 1
        }
    }
    if {$hold_failing} {
        source $::env(LAYOUT_HOOKS)
        eco_repair_hold $eco_hold_margin
    } else {
        puts "eco: hold holds after the repair, no hold round"
    }
} else {
    repair_timing -hold -hold_margin $eco_hold_margin
}

# Unchanged cells are locked while the new and resized ones are legalized, so that nothing else moves.
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $before $name]} continue
    if {[lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

# Nets whose pins were added, resized or moved lose their wires and are routed again.
set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        dict set changed [$net getName] $net
    }
}
dict for {name net} $changed {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "eco: [expr {[llength [$block getInsts]] - [dict size $before]}] cells added, [dict size $changed] nets routed again"
global_route -end_incremental
detailed_route -output_drc $::env(STAGE_OUTPUT).drc.rpt -verbose 1
check_antennas

source [file join [file dirname [info script]] save.tcl]

# REPORTS
source [file join [file dirname [info script]] extract.tcl]
source [file join [file dirname [info script]] report.tcl]
