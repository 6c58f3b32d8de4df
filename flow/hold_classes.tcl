source [file join [file dirname [info script]] open.tcl]
source [file join [file dirname [info script]] extract.tcl]

# HOLD BUFFERS BY CLASS
# Repair names its hold buffers holdN, while the error_hold tree's buffers carry their branch names. A
# chain of hold buffers is classed by the pin that it feeds: a scan input (a link from QN to SI), a
# macro pin, an output port, or any other register pin. A chain that starts at an input port is a port
# chain whatever it feeds.
proc is_hold {inst} {
    regexp {^hold[0-9]+$} [$inst getName]
}

proc input_of {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            return $iterm
        }
    }
}

set buffers {}
set chains {}
foreach inst [$block getInsts] {
    if {![is_hold $inst]} continue
    set net [[input_of $inst] getNet]
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        }
    }
    if {$driver ne "" && [is_hold [$driver getInst]]} continue

    set class functional
    if {$driver eq "" && [llength [$net getBTerms]]} {
        set class ports
    }
    set count 0
    set pending [list $inst]
    while {[llength $pending]} {
        set current [lindex $pending 0]
        set pending [lrange $pending 1 end]
        incr count
        foreach iterm [$current getITerms] {
            if {![$iterm isOutputSignal]} continue
            foreach load [[$iterm getNet] getITerms] {
                if {![$load isInputSignal]} continue
                if {[is_hold [$load getInst]]} {
                    lappend pending [$load getInst]
                } elseif {$class ne "ports" && [[[$load getInst] getMaster] isBlock]} {
                    set class macros
                } elseif {$class eq "functional" && [[$load getMTerm] getName] eq "SI"} {
                    set class scan
                }
            }
            if {[llength [[$iterm getNet] getBTerms]]} {
                set class ports
            }
        }
    }
    dict incr buffers $class $count
    dict incr chains $class
}

# WORST HOLD SLACK BY CLASS
# Over every endpoint of the class, at the fast and the slow corner alike.
set worst {}
proc note {class slack} {
    upvar worst worst
    if {$slack eq "" || $slack eq "INF"} return
    if {![dict exists $worst $class] || $slack < [dict get $worst $class]} {
        dict set worst $class $slack
    }
}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
            if {[[$iterm getMTerm] getName] eq "clk"} continue
            note macros [get_property [get_pins [$iterm getName]] slack_min]
        }
    } elseif {[$master isSequential]} {
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
            set pin [[$iterm getMTerm] getName]
            if {$pin in {CLK SE}} continue
            note [expr {$pin eq "SI" ? "scan" : "functional"}] [get_property [get_pins [$iterm getName]] slack_min]
        }
    }
}
foreach port [get_ports -filter "direction == output"] {
    note ports [get_property $port slack_min]
}

set report [open $::env(HOLD_CLASSES_REPORT) w]
puts $report [format "%-12s %7s %8s %12s" class chains buffers "worst hold"]
foreach class {scan functional macros ports} {
    set slack [expr {[dict exists $worst $class] ? [format %.1f [dict get $worst $class]] : "-"}]
    set line [format "%-12s %7d %8d %12s" $class [expr {[dict exists $chains $class] ? [dict get $chains $class] : 0}] \
        [expr {[dict exists $buffers $class] ? [dict get $buffers $class] : 0}] $slack]
    puts $report $line
    puts "hold class $line"
}
close $report
