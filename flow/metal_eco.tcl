source [file join [file dirname [info script]] open.tcl]
source $::env(LAYOUT_HOOKS)

# QUERIES
proc pin_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc cell_states {} {
    set states {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set states [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
    return $states
}

# An input port drives its net, an output port loads it.
proc drivers {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend pins [pin_name $iterm]
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            lappend pins [$bterm getName]
        }
    }
    return $pins
}

proc loads {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend pins [pin_name $iterm]
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] ne "INPUT"} {
            lappend pins [$bterm getName]
        }
    }
    return $pins
}

proc tied {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match TIE* [[[$iterm getInst] getMaster] getName]]} {
            return 1
        }
    }
    return 0
}

# The edit names cells and nets as the DEF does, with brackets escaped or not.
proc name_forms {name} {
    set plain [string map {\\[ [ \\] ]} $name]
    lsort -unique [list $name $plain [string map {[ \\[ ] \\]} $plain]]
}

proc find_net {name} {
    foreach form [name_forms $name] {
        set net [[ord::get_db_block] findNet $form]
        if {$net ne "NULL"} {
            return $net
        }
    }
    return NULL
}

proc find_inst {name} {
    foreach form [name_forms $name] {
        set inst [[ord::get_db_block] findInst $form]
        if {$inst ne "NULL"} {
            return $inst
        }
    }
    return NULL
}

proc refuse {number text} {
    error "metal eco: line $number: $text"
}

set cells_before [cell_states]

# EDIT
# The global router follows every connection made from here on.
global_route -start_incremental

set edit_file $::env(METAL_ECO_EDIT)
set handle [open $edit_file]
set edit_lines [split [read $handle] \n]
close $handle

set touched {}                       ;# net name to the last line that changed its pins
set spare_outputs {}                 ;# spare output pin to its line
set number 0
foreach line $edit_lines {
    incr number
    set text [string trim [regsub {#.*$} $line ""]]
    if {$text eq ""} continue
    set words [regexp -all -inline {\S+} $text]
    switch -- [lindex $words 0] {
        net {
            if {[llength $words] != 2} {
                refuse $number "net takes one name: $text"
            }
            set name [lindex $words 1]
            if {[find_net $name] ne "NULL"} {
                refuse $number "net $name exists already"
            }
            set net [odb::dbNet_create $block [string map {[ \\[ ] \\]} [string map {\\[ [ \\] ]} $name]]]
            dict set touched [$net getName] $number
        }
        connect {
            if {[llength $words] != 4} {
                refuse $number "connect takes an instance, a pin and a net: $text"
            }
            lassign [lrange $words 1 end] inst_name pin net_name
            set inst [find_inst $inst_name]
            if {$inst eq "NULL"} {
                refuse $number "no instance $inst_name"
            }
            set iterm [$inst findITerm $pin]
            if {$iterm eq "NULL"} {
                refuse $number "[$inst getName] ([[$inst getMaster] getName]) has no pin $pin"
            }
            if {[$iterm getSigType] in {POWER GROUND}} {
                refuse $number "[pin_name $iterm] is a supply pin"
            }
            set net [find_net $net_name]
            if {$net eq "NULL"} {
                refuse $number "no net $net_name"
            }
            if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
                refuse $number "[$net getName] is a supply net"
            }
            set spare [string match ${spare_prefix}* [$inst getName]]
            if {[$iterm isOutputSignal]} {
                set others [lsearch -all -inline -exact -not [drivers $net] [pin_name $iterm]]
                if {!$spare && [llength $others]} {
                    refuse $number "[pin_name $iterm] is the output of a cell that is no spare, and [$net getName] has a driver ([join $others {, }])"
                }
                if {$spare} {
                    dict set spare_outputs [pin_name $iterm] $number
                }
            }
            set old [$iterm getNet]
            if {$old eq $net} continue

            # Spares and their tie nets are usually dont_touch, which forbids the connection, so it is
            # lifted for the edit and put back.
            set held {}
            foreach object [list $inst $old $net] {
                if {$object ne "NULL" && [$object isDoNotTouch]} {
                    $object setDoNotTouch 0
                    lappend held $object
                }
            }
            if {$old ne "NULL"} {
                $iterm disconnect
                dict set touched [$old getName] $number
            }
            $iterm connect $net
            dict set touched [$net getName] $number
            foreach object $held {
                $object setDoNotTouch 1
            }
        }
        default {
            refuse $number "unknown command [lindex $words 0]"
        }
    }
}
if {![dict size $touched]} {
    error "metal eco: $edit_file changes no net"
}

# CHECKS OF THE EDIT
dict for {name number} $touched {
    set net [$block findNet $name]
    set sources [drivers $net]
    if {[llength $sources] > 1} {
        refuse $number "net $name is left with [llength $sources] drivers: [join $sources {, }]"
    }
    if {![llength $sources] && [llength [loads $net]]} {
        refuse $number "net $name is left with [llength [loads $net]] loads and no driver"
    }
}

# A spare that drives logic with an input still on its tie cell is legal, but seldom meant.
dict for {pin number} $spare_outputs {
    set inst [find_inst [string range $pin 0 [expr {[string last / $pin] - 1}]]]
    set iterm [$inst findITerm [string range $pin [expr {[string last / $pin] + 1}] end]]
    if {[$iterm getNet] eq "NULL" || ![llength [loads [$iterm getNet]]]} continue
    set held {}
    foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL" && [tied [$input getNet]]} {
            lappend held [[$input getMTerm] getName]
        }
    }
    if {[llength $held]} {
        puts "metal eco: warning: line $number: $pin drives [[$iterm getNet] getName] with inputs [join $held {, }] still tied"
    }
}

# Nets that the edit left without pins are removed.
set removed_nets {}
dict for {name number} $touched {
    set net [$block findNet $name]
    if {[llength [$net getITerms]] + [llength [$net getBTerms]]} continue
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    odb::dbNet_destroy $net
    lappend removed_nets $name
    dict unset touched $name
}
foreach name $removed_nets {
    puts "metal eco: net $name has no pins left and is removed"
}

# CHANGED NETS
dict for {name number} $touched {
    set net [$block findNet $name]
    set sources [drivers $net]
    set sinks [loads $net]
    puts "metal eco: net $name (line $number) driven by [expr {[llength $sources] ? [lindex $sources 0] : {nothing}}],\
          [llength $sinks] loads: [join $sinks { }]"
}

proc compare_cells {before when} {
    set changed {}
    set after [cell_states]
    dict for {name state} $before {
        if {![dict exists $after $name]} {
            lappend changed "$name removed"
        } elseif {[dict get $after $name] ne $state} {
            lappend changed "$name from [join $state { }] to [join [dict get $after $name] { }]"
        }
    }
    dict for {name state} $after {
        if {![dict exists $before $name]} {
            lappend changed "$name added ([lindex $state 0])"
        }
    }
    if {[llength $changed]} {
        error "metal eco: [llength $changed] instances changed $when: [join [lrange $changed 0 9] {; }]"
    }
}

compare_cells $cells_before "by the edit"

# ROUTE
# The changed nets lose their wires. Wires of other nets stay, and the router may move them aside.
set rerouted {}
dict for {name number} $touched {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    dict set rerouted $name 1
}

tee -variable output {global_route -end_incremental -verbose}
if {![regexp $::eco_message_rerouted $output -> nets]} {
    error "metal eco: the incremental global route told no net count"
}
puts "metal eco: incremental global route of $nets nets"

# A pin without access can lie on a net that the edit did not touch. Such nets lose their wires too and
# the route is run again, from the wires of the call before.
proc unwire_cells {pins} {
    set block [ord::get_db_block]
    foreach pin $pins {
        set split [string last / $pin]
        if {$split < 0} {
            set nets [list [[$block findBTerm $pin] getNet]]
        } else {
            set nets {}
            foreach iterm [[find_inst [string range $pin 0 [expr {$split - 1}]]] getITerms] {
                lappend nets [$iterm getNet]
            }
        }
        foreach net $nets {
            if {$net eq "NULL" || [$net isSpecial]} continue
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
            dict set ::rerouted [$net getName] 1
        }
    }
}

set drc_report $::env(STAGE_OUTPUT).drc.rpt
for {set call 1} {$call <= 3} {incr call} {
    set output ""
    set failed [catch {tee -variable output [list eco_detailed_route_metal $drc_report]} message]
    set blocked {}
    foreach line [split "$output\n$message" \n] {
        if {[regexp $::eco_message_no_access $line -> pin]} {
            lappend blocked $pin
        }
    }
    if {[llength $blocked]} {
        puts "metal eco: no access to [join [lsort -unique $blocked] {, }], the nets of their cells are routed again"
        global_route -start_incremental
        unwire_cells [lsort -unique $blocked]
        global_route -end_incremental
        continue
    }
    if {$failed} {
        error "metal eco: detailed route failed: $message"
    }
    break
}
if {[llength $blocked]} {
    error "metal eco: still no access to [join [lsort -unique $blocked] {, }]"
}
set violations ""
foreach line [split $output \n] {
    regexp $::eco_message_violations $line -> violations
}
if {$violations eq ""} {
    error "metal eco: detailed route told no violation count"
}
puts "metal eco: detailed route, $violations violations, [dict size $rerouted] nets routed again"
puts "metal eco: routed again: [join [lsort [dict keys $rerouted]] { }]"

set antennas [check_antennas]
compare_cells $cells_before "by the route"
puts "metal eco: [dict size $cells_before] instances unchanged, fill included"

source [file join [file dirname [info script]] save.tcl]
write_verilog -remove_cells [concat $decap_cells $fill_cells] $::env(STAGE_OUTPUT).v

# CHECKS
# A layout that fails keeps its files under another name, for a look, and the stage fails.
set faults {}
if {$violations} {
    lappend faults "$violations detailed route violations, listed in $drc_report"
}
if {$antennas} {
    lappend faults "$antennas antenna violations"
}
if {[llength $faults]} {
    foreach extension {odb def v} {
        file rename -force $::env(STAGE_OUTPUT).$extension $::env(STAGE_OUTPUT).failed.$extension
    }
    error "metal eco: [join $faults {; }]"
}
file delete {*}[glob -nocomplain $::env(STAGE_OUTPUT).failed.*]

# REPORTS
# Setup at the slow corner and hold at the fast one, on the extracted wires, for the paths through the
# changed nets.
source [file join [file dirname [info script]] extract.tcl]
source [file join [file dirname [info script]] report.tcl]

set through {}
dict for {name number} $touched {
    set net [$block findNet $name]
    foreach iterm [$net getITerms] {
        lappend through [sta::db_to_sta_pin $iterm]  ;# the timer's pin, whatever the name's escapes
    }
}
foreach {scene side check} {slow max setup fast min hold} {
    set paths [find_timing_paths -through $through -path_delay $side -scenes $scene -group_path_count 1000 \
                   -endpoint_path_count 1 -unique_paths_to_endpoint]
    if {![llength $paths]} {
        puts "metal eco: $check at $scene: no timed path through the changed nets"
        continue
    }
    set worst [tcl::mathfunc::min {*}[lmap path $paths {get_property $path slack}]]
    puts [format "metal eco: %s at %s through the changed nets: %d endpoints, worst %.1f ps" \
              $check $scene [llength $paths] $worst]
    report_checks -through $through -path_delay $side -scenes $scene -group_path_count 1000 -endpoint_path_count 1 \
        -format end
}

# LIMITS
# The change may not leave a path through its nets short of time, nor any pin over an electrical limit.
set limits {}
foreach {scene side check} {slow max setup fast min hold} {
    set paths [find_timing_paths -through $through -path_delay $side -scenes $scene -group_path_count 1 \
                   -endpoint_path_count 1]
    if {[llength $paths] && [get_property [lindex $paths 0] slack] < 0} {
        lappend limits [format "%s at %s misses by %.1f ps" $check $scene [expr {-[get_property [lindex $paths 0] slack]}]]
    }
}
foreach {kind count} [list slew [sta::max_slew_violation_count] capacitance [sta::max_capacitance_violation_count] \
                          fanout [sta::max_fanout_violation_count]] {
    if {$count} {
        lappend limits "$count pins over the $kind limit"
    }
}
if {[llength $limits]} {
    error "metal eco: [join $limits {; }]"
}
puts "metal eco: timing and electrical limits met"
