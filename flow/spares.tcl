source [file join [file dirname [info script]] open.tcl]
source $::env(LAYOUT_HOOKS)
source $::env(SPARE_PLAN)

proc signal_nets {} {
    set nets {}
    foreach net [[ord::get_db_block] getNets] {
        if {![$net isSpecial]} {
            lappend nets $net
        }
    }
    return $nets
}

proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] {
        lappend pins [$bterm getName]
    }
    lsort $pins
}

proc all_net_pins {} {
    set pins {}
    foreach net [signal_nets] {
        dict set pins [$net getName] [net_pins $net]
    }
    return $pins
}

proc cell_states {} {
    set states {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set states [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
    return $states
}

proc find_net {name} {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} {
        error "spares: no net $name"
    }
    return $net
}

proc worst_slacks {} {
    set figures {}
    foreach scene [sta::scenes] {
        foreach {check side} {setup max hold min} {
            lappend figures "$check [format %.1f [sta::time_sta_ui [sta::worst_slack_scene $scene $side]]] ps at [$scene name]"
        }
    }
    join $figures ", "
}

proc worst_hold {} {
    set worst 1e9
    foreach scene [sta::scenes] {
        set worst [expr {min($worst, [sta::time_sta_ui [sta::worst_slack_scene $scene min]])}]
    }
    return $worst
}

proc electrical_faults {} {
    list [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] [sta::max_fanout_violation_count]
}

proc sta_pin {inst pin} {
    set found [get_pins -quiet "[$inst getName]/$pin"]
    if {![llength $found]} {
        error "spares: the timer has no pin [$inst getName]/$pin"
    }
    return $found
}

# Clock arrival and transition at SS of every clock pin, by name
proc clock_figures {} {
    set figures {}
    foreach pin [get_pins -hierarchical -filter "is_clock == 1 && direction == input" *] {
        dict set figures [get_full_name $pin] [list [get_property $pin arrival_max_rise] [get_property $pin slew_max]]
    }
    if {![dict size $figures]} {
        error "spares: the timer finds no clock pin"
    }
    return $figures
}

set frozen [cell_states]
set pins_before [all_net_pins]
source [file join [file dirname [info script]] extract.tcl]
lassign [electrical_faults] slews_before loads_before fanouts_before
puts "spares: [dict size $frozen] cells of release 1.3, [worst_slacks] before the spares"
set clock_before [clock_figures]

# The base routed database carries no fill, and fill comes only after the spares.
set fill_masters [concat $decap_cells $fill_cells]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $fill_masters} {
        error "spares: [$inst getName] is a fill cell, the stage takes the layout before fill"
    }
}

# SPARE CELLS
# Each cell stands where the plan put it, on free sites of its row in the row's orientation, and every
# input but the flop's clock, scan input and scan enable is held by the group's tie cell.
global_route -start_incremental
set spares {}
set groups 0
foreach group $spare_groups {
    lassign $group group_name region x y cells
    set tie_net [odb::dbNet_create $block ${spare_prefix}${group_name}_tie]
    foreach cell $cells {
        lassign $cell name master_name cell_x cell_y orient
        set master [[ord::get_db] findMaster $master_name]
        if {$master eq "NULL"} {
            error "spares: no master $master_name"
        }
        if {[$block findInst $name] ne "NULL"} {
            error "spares: instance $name exists already"
        }
        set inst [odb::dbInst_create $block $master $name]
        $inst setOrient $orient
        $inst setLocation $cell_x $cell_y
        $inst setPlacementStatus PLACED
        lappend spares $inst
    }
    foreach cell $cells {
        set inst [$block findInst [lindex $cell 0]]
        if {[string match TIELO* [[$inst getMaster] getName]]} {
            [$inst findITerm L] connect $tie_net
            continue
        }
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal] || [$iterm getNet] ne "NULL"} continue
            if {[[$iterm getMTerm] getName] in {CLK SE SI}} continue
            $iterm connect $tie_net
        }
    }
    incr groups
}
puts "spares: [llength $spares] cells in $groups groups"

# CLOCK OF THE SPARE FLOPS
# The spare flops of a branch are clocked by a drive buffer beside the branch's driver, and the drive buffers
# below one net share a tap on that net, on the sites that the plan reserved. The tapped net must have room in
# its transition.
proc net_slew {net} {
    set worst 0.0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set worst [expr {max($worst, [get_property [sta_pin [$iterm getInst] [[$iterm getMTerm] getName]] slew_max])}]
    }
    return $worst
}

proc clock_buffer {placement input} {
    lassign $placement master_name x y orient
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
        error "spares: no master $master_name"
    }
    set buffer [odb::dbInst_create $::block $master $::spare_clock_prefix[llength $::clock_buffers]]
    $buffer setOrient $orient
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend ::clock_buffers $buffer
    set output [odb::dbNet_create $::block [$buffer getName]_clk]  ;# a net of the same name as a cell stops the netlist readers
    $output setSigType CLOCK
    [$buffer findITerm A] connect $input
    [$buffer findITerm Y] connect $output
    return $output
}

set clock_buffers {}
set tap_nets {}
set branch_nets {}
foreach flop $spare_flops {
    lassign $flop name branch enable nexts chain
    lassign $branch branch_name parent_name tap drive
    set inst [$block findInst $name]
    if {![dict exists $tap_nets $parent_name]} {
        set slew [net_slew [find_net $parent_name]]
        if {$slew > $spare_branch_slew} {
            error "spares: $parent_name above branch $branch_name of $name has [format %.1f $slew] ps at SS, above $spare_branch_slew ps"
        }
        dict set tap_nets $parent_name [clock_buffer $tap [find_net $parent_name]]
        puts "spares: [[dict get $tap_nets $parent_name] getName] taps $parent_name at [format %.1f $slew] ps at SS"
    }
    if {![dict exists $branch_nets $branch_name]} {
        dict set branch_nets $branch_name [clock_buffer $drive [dict get $tap_nets $parent_name]]
        puts "spares: [[dict get $branch_nets $branch_name] getName] beside $branch_name"
    }
    [$inst findITerm CLK] connect [dict get $branch_nets $branch_name]
    [$inst findITerm SE] connect [find_net $enable]
    puts "spares: $name clocked from [[dict get $branch_nets $branch_name] getName]"
}

proc lock_frozen {} {
    set ::locked {}
    foreach name [dict keys $::frozen] {
        set inst [[ord::get_db_block] findInst $name]
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend ::locked $inst
        }
        $inst setDoNotTouch 1
    }
}

proc unlock_frozen {} {
    foreach inst $::locked {
        $inst setPlacementStatus PLACED
    }
    foreach name [dict keys $::frozen] {
        [[ord::get_db_block] findInst $name] setDoNotTouch 0
    }
    set ::locked {}
}

if {[catch {check_placement -verbose} message]} {
    error "spares: the planned placement is not legal: $message"
}

# ROUTE
# Only nets whose pins changed lose their wires: the new tie, clock and scan nets, the tapped clock nets and
# scan enable nets that took a pin, and the scan inputs that a flop now shares.
set rerouted {}

proc route_changed {pins_before} {
    set changed 0
    foreach net [signal_nets] {
        set name [$net getName]
        if {[dict exists $pins_before $name] && [dict get $pins_before $name] eq [net_pins $net]} continue
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        dict set ::rerouted $name 1
        incr changed
    }
    return $changed
}

proc route_edit {} {
    tee -variable output {global_route -end_incremental -verbose}
    if {![regexp $::eco_message_rerouted $output -> nets]} {
        error "spares: the incremental global route told no net count"
    }
    set overflow ""
    foreach line [split $output \n] {
        regexp {^Total\s+\d+\s+\d+\s+\S+%\s+\d+ / +\d+ / +(\d+)} $line -> overflow
    }
    if {$overflow eq ""} {
        error "spares: the incremental global route told no overflow"
    }
    puts "spares: incremental global route of $nets nets, overflow $overflow tracks"
    if {$overflow} {
        error "spares: the incremental global route overflows by $overflow tracks"
    }
    set output ""
    if {[catch {tee -variable output [list detailed_route -output_drc $::env(STAGE_OUTPUT).drc.rpt -verbose 1]} message]} {
        error "spares: detailed route failed: $message"
    }
    set violations ""
    foreach line [split $output \n] {
        regexp $::eco_message_violations $line -> violations
    }
    if {$violations eq ""} {
        error "spares: detailed route told no violation count"
    }
    return $violations
}

route_changed $pins_before
set violations [route_edit]
puts "spares: detailed route, $violations violations"
source [file join [file dirname [info script]] extract.tcl]

# SCAN SPLICE
# A flop goes into its chain ahead of the chain flop on its list whose clock, and whose chain predecessor's
# clock, are nearest its own at FF, so that neither new link needs much hold padding. A spare later than its
# predecessor, or earlier than its successor, costs that difference, and each um of link spare_link_weight ps.
proc clock_arrival {inst} {
    get_property [sta_pin $inst CLK] arrival_min_rise
}

# The flop that drives a scan input net through buffers and inverters, or NULL at a port or gate
proc scan_source {net} {
    while {1} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return NULL
        }
        set master [[$driver getMaster] getName]
        if {[regexp {^(SDF|DFF)} $master]} {
            return $driver
        }
        if {![regexp {^(BUF|HB\d|INV|CKINV)} $master]} {
            return NULL
        }
        set net [[$driver findITerm A] getNet]
    }
}

set pins_spliced [all_net_pins]
global_route -start_incremental
set taken_next {}
set links {}
foreach flop $spare_flops {
    lassign $flop name branch enable nexts chain
    set inst [$block findInst $name]
    set own [clock_arrival $inst]
    set best ""
    foreach candidate $nexts {
        lassign $candidate next distance
        if {$next in $taken_next} continue
        set next_inst [$block findInst $next]
        if {$next_inst eq "NULL"} {
            error "spares: no chain flop $next"
        }
        set scan_in [[$next_inst findITerm SI] getNet]
        if {$scan_in eq "NULL"} {
            error "spares: $next has no scan input net"
        }
        set source [scan_source $scan_in]
        set after [clock_arrival $next_inst]
        set before [expr {$source eq "NULL" ? $own : [clock_arrival $source]}]
        set cost [expr {max(0.0, $own - $before) + max(0.0, $after - $own) + $spare_link_weight * $distance}]
        if {$best eq "" || $cost < [lindex $best 0]} {
            set best [list $cost $next $distance $before $after]
        }
    }
    if {$best eq ""} {
        error "spares: every chain flop on the list of $name is taken"
    }
    lassign $best cost next distance before after
    lappend taken_next $next
    set next_inst [$block findInst $next]
    set scan_in [[$next_inst findITerm SI] getNet]
    [$next_inst findITerm SI] disconnect
    [$inst findITerm SI] connect $scan_in
    set link [odb::dbNet_create $block ${name}_scan]
    [$inst findITerm QN] connect $link
    [$next_inst findITerm SI] connect $link
    lappend links $name
    puts [format "spares: %s ahead of %s in chain %d, %.1f um, clock at FF %.1f ps after %.1f ps, before %.1f ps" \
        $name $next $chain $distance $own $before $after]
}
route_changed $pins_spliced
set violations [route_edit]
puts "spares: detailed route after the scan splice, $violations violations"
source [file join [file dirname [info script]] extract.tcl]
puts "spares: extracted, [worst_slacks]"

# Spares and their clock buffers are kept from every later repair, and the cells of release 1.3 from this
# stage's.
foreach inst [concat $spares $clock_buffers] {
    $inst setDoNotTouch 1
}

# HOLD
# A new scan link may still join clocks that differ by more than a flop's clock-to-output delay. Repair pads
# the ends that miss, with every other cell locked and kept as it is, and its buffers are renamed base_hold_N,
# so that every new cell is a spare or a cell of the base by its name.
set hold_buffers 0
if {[worst_hold] < 0} {
    set before [cell_states]
    set pins_repaired [all_net_pins]
    global_route -start_incremental
    lock_frozen
    eco_repair_hold $spare_hold_margin
    unlock_frozen
    set index 0
    dict for {name state} [cell_states] {
        if {[dict exists $before $name]} continue
        set inst [$block findInst $name]
        while {[$block findInst ${spare_hold_prefix}$index] ne "NULL"} {
            incr index
        }
        $inst rename ${spare_hold_prefix}$index
        incr hold_buffers
    }
    foreach name [dict keys $before] {
        if {[$block findInst $name] eq "NULL"} {
            error "spares: hold repair removed $name"
        }
    }
    if {[catch {check_placement -verbose} message]} {
        error "spares: hold buffers are not placed legally: $message"
    }
    route_changed $pins_repaired
    set violations [route_edit]
    puts "spares: detailed route after $hold_buffers hold buffers, $violations violations"
    source [file join [file dirname [info script]] extract.tcl]
    puts "spares: extracted after hold repair, [worst_slacks]"
}
puts "spares: $hold_buffers hold buffers"

# RELEASE 1.3 CELLS
set moved {}
dict for {name state} $frozen {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        lappend moved "$name (removed)"
    } elseif {[list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]] ne $state} {
        lappend moved $name
    }
}
if {[llength $moved]} {
    error "spares: [llength $moved] cells of release 1.3 moved, resized or removed: [join [lrange $moved 0 9] {, }]"
}
puts "spares: [dict size $frozen] cells of release 1.3 unmoved and unsized"
puts "spares: [expr {[llength [$block getInsts]] - [dict size $frozen]}] cells added, [dict size $rerouted] nets routed again"

# RELEASE 1.3 CLOCK
# Arrival and transition at SS of every clock pin that release 1.3 had, against its figures before the spares
set clock_after [clock_figures]
set shifts {}
set worst_shift {0.0 none}
set worst_rise {-1e9 none}
set worst_slew {0.0 none}
dict for {pin figures} $clock_before {
    if {![dict exists $clock_after $pin]} {
        error "spares: clock pin $pin of release 1.3 is gone"
    }
    lassign $figures arrival slew
    lassign [dict get $clock_after $pin] arrival_after slew_after
    set shift [expr {$arrival_after - $arrival}]
    lappend shifts $shift
    if {abs($shift) > abs([lindex $worst_shift 0])} {
        set worst_shift [list $shift $pin]
    }
    if {$slew_after - $slew > [lindex $worst_rise 0]} {
        set worst_rise [list [expr {$slew_after - $slew}] $pin]
    }
    if {$slew_after > [lindex $worst_slew 0]} {
        set worst_slew [list $slew_after $pin]
    }
}
set clock_file [open $::env(STAGE_OUTPUT).clock.txt w]
puts $clock_file "# pin, clock arrival and transition at SS before and after the spares (ps)"
dict for {pin figures} $clock_before {
    puts $clock_file [format "%s %.2f %.2f %.2f %.2f" $pin {*}$figures {*}[dict get $clock_after $pin]]
}
close $clock_file
set shifts [lsort -real $shifts]
set median [lindex $shifts [expr {[llength $shifts] / 2}]]
set moved_pins [llength [lmap shift $shifts { if {abs($shift) <= $spare_clock_shift} continue; set shift }]]
puts [format "spares: clock arrival at SS of %d clock pins of release 1.3 moves by %.2f ps at most (%s), median %.2f ps, %d beyond %.1f ps" \
    [dict size $clock_before] [lindex $worst_shift 0] [lindex $worst_shift 1] $median $moved_pins $spare_clock_shift]
puts [format "spares: clock transition at SS rises by %.2f ps at most (%s), worst %.1f ps (%s)" \
    {*}$worst_rise {*}$worst_slew]
set spare_slew {0.0 none}
dict for {pin figures} $clock_after {
    if {![dict exists $clock_before $pin] && [lindex $figures 1] > [lindex $spare_slew 0]} {
        set spare_slew [list [lindex $figures 1] $pin]
    }
}
puts [format "spares: clock transition at SS of the new clock pins %.1f ps at most (%s)" {*}$spare_slew]

# Each spare flop's clock against its chain neighbours' and the sinks under its branch, at SS
proc arrival_text {inst} {
    if {$inst eq "NULL" || [$inst findITerm CLK] eq "NULL"} {
        return "none"
    }
    format %.1f [get_property [sta_pin $inst CLK] arrival_max_rise]
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    error "spares: net [$net getName] has no driver"
}

# The flop that a scan output net drives, through buffers and inverters, or NULL at a port or gate
proc scan_sink {net} {
    while {1} {
        set load ""
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                set load [$iterm getInst]
            }
        }
        if {$load eq ""} {
            return NULL
        }
        set master [[$load getMaster] getName]
        if {[regexp {^(SDF|DFF)} $master]} {
            return $load
        }
        if {![regexp {^(BUF|HB\d|INV|CKINV)} $master]} {
            return NULL
        }
        set net [[$load findITerm Y] getNet]
    }
}

foreach name $links {
    set inst [$block findInst $name]
    set tap_net [[[net_driver [[$inst findITerm CLK] getNet]] findITerm A] getNet]
    set parent [[[net_driver $tap_net] findITerm A] getNet]
    set branch NULL
    foreach flop $spare_flops {
        if {[lindex $flop 0] eq $name} {
            set branch [find_net [lindex $flop 1 0]]
        }
    }
    set sinks {}
    foreach buffer_pin [$branch getITerms] {
        if {![$buffer_pin isInputSignal] || [string match ${spare_clock_prefix}* [[$buffer_pin getInst] getName]]} continue
        foreach iterm [[[[$buffer_pin getInst] findITerm Y] getNet] getITerms] {
            if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK"} {
                lappend sinks [get_property [sta_pin [$iterm getInst] CLK] arrival_max_rise]
            }
        }
    }
    set sinks [lsort -real $sinks]
    puts [format "spares: %s clock at SS %s ps, predecessor %s ps, successor %s ps, median of %d sinks under %s %s ps" \
        $name [arrival_text $inst] [arrival_text [scan_source [[$inst findITerm SI] getNet]]] \
        [arrival_text [scan_sink [[$inst findITerm QN] getNet]]] [llength $sinks] [$branch getName] \
        [expr {[llength $sinks] ? [format %.1f [lindex $sinks [expr {[llength $sinks] / 2}]]] : "none"}]]
}

source [file join [file dirname [info script]] save.tcl]
write_verilog $::env(STAGE_OUTPUT).v

# REPORTS
source [file join [file dirname [info script]] report.tcl]

# CHECKS
set faults {}
if {$violations} {
    lappend faults "$violations detailed route violations, listed in $::env(STAGE_OUTPUT).drc.rpt"
}
set broken {}
foreach limit {slew load fanout} count [electrical_faults] before [list $slews_before $loads_before $fanouts_before] {
    if {$count > $before} {
        lappend broken "$limit at $count pins, $before before"
    }
}
if {[llength $broken]} {
    lappend faults "electrical limits broken: [join $broken {, }]"
}
if {[worst_hold] < 0} {
    lappend faults "hold misses by [format %.1f [expr {-[worst_hold]}]] ps"
}
set antennas [check_antennas]
if {$antennas} {
    lappend faults "$antennas antenna violations"
}
if {[catch {check_placement -verbose} message]} {
    lappend faults $message
}
if {abs([lindex $worst_shift 0]) > $spare_clock_shift} {
    lappend faults "clock arrival at SS moves by [format %.2f [lindex $worst_shift 0]] ps at [lindex $worst_shift 1], above $spare_clock_shift ps"
}
if {[lindex $worst_rise 0] > $spare_clock_slew_rise} {
    lappend faults "clock transition at SS rises by [format %.2f [lindex $worst_rise 0]] ps at [lindex $worst_rise 1], above $spare_clock_slew_rise ps"
}
foreach worst [list $worst_slew $spare_slew] {
    if {[lindex $worst 0] >= $spare_clock_slew} {
        lappend faults "clock transition at SS of [format %.1f [lindex $worst 0]] ps at [lindex $worst 1], $spare_clock_slew ps or more"
    }
}
foreach inst [concat $spares $clock_buffers] {
    if {![$inst isDoNotTouch]} {
        lappend faults "[$inst getName] is not dont_touch"
    }
}
if {[llength $faults]} {
    foreach extension {odb def v} {
        file rename -force $::env(STAGE_OUTPUT).$extension $::env(STAGE_OUTPUT).failed.$extension
    }
    error "spares: [join $faults {; }]"
}
file delete {*}[glob -nocomplain $::env(STAGE_OUTPUT).failed.*]
