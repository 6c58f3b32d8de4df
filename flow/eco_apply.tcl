source [file join [file dirname [info script]] open.tcl]
source $::env(LAYOUT_HOOKS)

# SETTINGS
set eco_leaf_margin 2.16             ;# um beyond the registers of its clock leaf that a new flop may stand
set eco_repair_rounds 3              ;# of repair and routing on the extracted wires
set eco_setup_margin 20              ;# ps; the new paths end at NR's parity registers with little slack
set eco_slew_margin 5                ;# percent of the transition and load limits, for sign-off's extraction

# QUERIES
proc center {box} {
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {inst other} {
    lassign [center [$inst getBBox]] x y
    lassign [center [$other getBBox]] other_x other_y
    expr {abs($x - $other_x) + abs($y - $other_y)}
}

proc microns {value} {
    format %.1f [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc signal_nets {} {
    set nets {}
    foreach net [[ord::get_db_block] getNets] {
        if {![$net isSpecial]} {
            lappend nets $net
        }
    }
    return $nets
}

# Nets with two or more pins and no wires, such as those whose wires a repair took away
proc unwired_nets {} {
    set nets {}
    foreach net [signal_nets] {
        if {[$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
            lappend nets $net
        }
    }
    return $nets
}

# The pins of a net as a sorted list, to find the nets whose pins changed.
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

proc worst_slacks {} {
    set figures {}
    foreach scene [sta::scenes] {
        foreach {check side} {setup max hold min} {
            lappend figures "$check [format %.1f [sta::time_sta_ui [sta::worst_slack_scene $scene $side]]] ps at [$scene name]"
        }
    }
    join $figures ", "
}

# CONGESTION
# The router's overflow of its first routes, that at the end (the total of its congestion table) and its
# tightest area.
proc overflow_figures {output} {
    set first ""
    set last ""
    set tightest ""
    foreach line [split $output \n] {
        if {[regexp $::eco_message_first_overflow $line -> tracks]} {
            set first $tracks
        } elseif {[regexp {^Total\s+\d+\s+\d+\s+\S+%\s+\d+ / +\d+ / +(\d+)} $line -> tracks]} {
            set last $tracks
        } elseif {[regexp $::eco_message_tightest $line -> box percent]} {
            set tightest "$percent% at $box um"
        }
    }
    if {$last eq "" || $tightest eq ""} {
        error "eco: the global route told no congestion table or no tightest area"
    }
    list $first $last $tightest
}

# The whole placement is routed globally from scratch in a trial, which is then taken back with its wiring,
# so that the 1.0 database and the edited one are measured alike.
proc congestion {when} {
    eco_trial_begin
    foreach net [signal_nets] {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    tee -variable output {global_route -verbose}
    eco_trial_undo
    lassign [overflow_figures $output] first last tightest
    if {$first eq ""} {
        error "eco: the global route told no overflow of its first routes"
    }
    puts "eco: congestion $when: global route overflow $first tracks at first, $last at the end, tightest area $tightest"
}

set_global_routing_layer_adjustment $signal_layers $route_adjustment
congestion "of the 1.0 placement"

# FILL
# Every fill and decap cell goes, and fill comes back once the layout is routed.
set fill_masters [concat $decap_cells $fill_cells]
set removed {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $fill_masters} {
        dict incr removed [regsub -all {[0-9]+} [$inst getName] *]
        odb::dbInst_destroy $inst
    }
}
dict for {pattern count} $removed {
    puts "eco: $count fill and decap cells removed, named $pattern"
}

set frozen [cell_states]
set pins_before [all_net_pins]

# EDIT
# The edit file names cells and nets as the netlist does. The database keeps the brackets of instance
# names escaped, and new instances and nets are named so too: a new net named as a bus bit would be
# written as a bus of its own.
proc escaped {name} {
    string map {[ \\[ ] \\]} [string map {\\[ [ \\] ]} $name]
}

proc find_net {name} {
    foreach form [list $name [escaped $name] [string map {\\[ [ \\] ]} $name]] {
        set net [[ord::get_db_block] findNet $form]
        if {$net ne "NULL"} {
            return $net
        }
    }
    error "eco: no net $name"
}

proc find_inst {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        error "eco: no instance $name"
    }
    return $inst
}

proc find_pin {inst_name pin} {
    set iterm [[find_inst $inst_name] findITerm $pin]
    if {$iterm eq "NULL"} {
        error "eco: $inst_name has no pin $pin"
    }
    return $iterm
}

proc eco_net {name} {
    if {![catch {find_net $name}]} {
        error "eco: net $name exists already"
    }
    odb::dbNet_create [ord::get_db_block] [escaped $name]
}

proc eco_cell {name master_name} {
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
        error "eco: no master $master_name"
    }
    if {[[ord::get_db_block] findInst $name] ne "NULL"} {
        error "eco: instance $name exists already"
    }
    set inst [odb::dbInst_create [ord::get_db_block] $master [escaped $name]]
    lappend ::edit_cells [$inst getName]
}

proc eco_connect {inst_name pin net_name} {
    set iterm [find_pin $inst_name $pin]
    set net [find_net $net_name]
    if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
    }
    $iterm connect $net
}

proc eco_disconnect {inst_name pin} {
    set iterm [find_pin $inst_name $pin]
    if {[$iterm getNet] eq "NULL"} {
        error "eco: $inst_name/$pin is not connected"
    }
    $iterm disconnect
}

proc eco_port_connect {port net_name} {
    set bterm [[ord::get_db_block] findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getIoType] ne "OUTPUT"} {
        error "eco: no output port $port"
    }
    set net [find_net $net_name]
    $bterm disconnect
    $bterm connect $net
}

# The net at the top of a clock source's tree: the port's net, or the output of a clock gate.
proc clock_root {source} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $source]
    if {$bterm ne "NULL"} {
        set net [$bterm getNet]
    } else {
        set inst [$block findInst $source]
        if {$inst eq "NULL" || [$inst findITerm GCLK] eq "NULL"} {
            error "eco: clock source $source is neither a port nor a clock gate"
        }
        set net [[$inst findITerm GCLK] getNet]
    }
    if {$net eq "NULL"} {
        error "eco: clock source $source drives no net"
    }
    return $net
}

proc eco_flop {name source} {
    set inst [find_inst $name]
    if {![string match "${::scan_flop}_*" [[$inst getMaster] getName]]} {
        error "eco: $name is no $::scan_flop"
    }
    foreach pin {D QN} {
        if {[[$inst findITerm $pin] getNet] eq "NULL"} {
            error "eco: $name/$pin is not connected"
        }
    }
    clock_root $source
    lappend ::edit_flops [$inst getName] $source
}

# The global router follows every change from here on, and routes the nets that changed at its end.
global_route -start_incremental
set edit_cells {}
set edit_flops {}
source $::env(ECO_EDIT)
puts "eco: [llength $edit_cells] cells in the edit, [expr {[llength $edit_flops] / 2}] of them flops"

# PLACEMENT
# A new cell starts at the centre of the placed cells and ports on its nets. Nets of over 32 pins, such as
# the scan enable, count only where the cell has no other, and clock nets only where it has nothing else.
# Cells that see only other new cells wait for those.
proc neighbours_center {inst reach} {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        if {($reach < 2 && [$net getSigType] eq "CLOCK") || ($reach < 1 && [llength [$net getITerms]] > 32)} continue
        foreach other [$net getITerms] {
            if {[$other getInst] eq $inst || ![[$other getInst] isPlaced]} continue
            lassign [center [[$other getInst] getBBox]] x y
            lappend xs $x
            lappend ys $y
        }
        foreach bterm [$net getBTerms] {
            lassign [center [$bterm getBBox]] x y
            lappend xs $x
            lappend ys $y
        }
    }
    if {![llength $xs]} {
        return {}
    }
    list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
}

set waiting $edit_cells
while {[llength $waiting]} {
    set still {}
    foreach name $waiting {
        set inst [$block findInst $name]
        foreach reach {0 1 2} {
            set location [neighbours_center $inst $reach]
            if {[llength $location]} break
        }
        if {![llength $location]} {
            lappend still $name
            continue
        }
        lassign $location x y
        set master [$inst getMaster]
        $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
        $inst setPlacementStatus PLACED
    }
    if {[llength $still] == [llength $waiting]} {
        error "eco: no placed cell on the nets of [join $still {, }]"
    }
    set waiting $still
}

# 1.0 cells are locked whenever cells are legalized or repaired, so that only new cells move.
proc lock_frozen {} {
    set ::locked {}
    foreach name [dict keys $::frozen] {
        set inst [[ord::get_db_block] findInst $name]
        if {$inst ne "NULL" && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend ::locked $inst
        }
    }
}

proc unlock_frozen {} {
    foreach inst $::locked {
        $inst setPlacementStatus PLACED
    }
    set ::locked {}
}

# The placer then spreads the new cells into the free room around them, with the 1.0 cells fixed.
lock_frozen
global_placement -incremental -density $place_density
detailed_placement
unlock_frozen

# CLOCK
# A new flop takes the leaf of its source's tree whose driver is nearest: a net that a buffer of the tree
# drives and that clocks registers, or the source's own net where the tree has no buffers. A leaf at the
# fanout limit is passed over for the next nearest.
proc clock_leaves {root} {
    set leaves {}
    set nets [list $root]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        set registers 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set master [[$iterm getInst] getMaster]
            if {[string match BUF* [$master getName]]} {
                set output [[$iterm getInst] findITerm Y]
                if {[$output getNet] ne "NULL"} {
                    lappend nets [$output getNet]
                }
            } elseif {[$master isSequential] && ![$master isBlock] && ![string match ICG* [$master getName]]} {
                incr registers
            }
        }
        set driver [$net getFirstOutput]
        if {$registers && $driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
            lappend leaves $net
        }
    }
    if {![llength $leaves]} {
        set leaves [list $root]
    }
    return $leaves
}

# The box that the 1.0 registers of a leaf span; a new leaf takes that of the leaf beside which it was made.
set leaf_sibling {}

proc leaf_box {leaf} {
    if {[dict exists $::leaf_sibling [$leaf getName]]} {
        set leaf [dict get $::leaf_sibling [$leaf getName]]
    }
    set xs {}
    set ys {}
    foreach iterm [$leaf getITerms] {
        set master [[$iterm getInst] getMaster]
        if {[$iterm isOutputSignal] || ![$master isSequential] || [$master isBlock]} continue
        if {![dict exists $::frozen [[$iterm getInst] getName]]} continue
        lassign [center [[$iterm getInst] getBBox]] x y
        lappend xs $x
        lappend ys $y
    }
    list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]
}

# Where every leaf of a source is at the fanout limit, a new leaf is made: a copy of the nearest leaf's
# buffer, beside it and on its input net, so that its registers keep the latency of that leaf's.
proc add_leaf {leaf} {
    set block [ord::get_db_block]
    set driver [[$leaf getFirstOutput] getInst]
    if {![string match BUF* [[$driver getMaster] getName]]} {
        error "eco: [$leaf getName] is full and has no buffer to copy"
    }
    set index [llength [dict keys $::leaf_sibling]]
    set buffer [odb::dbInst_create $block [$driver getMaster] eco_clkbuf_$index]
    set net [odb::dbNet_create $block eco_clknet_$index]
    $net setSigType CLOCK
    [$buffer findITerm A] connect [[$driver findITerm A] getNet]
    [$buffer findITerm Y] connect $net
    $buffer setLocation {*}[$driver getLocation]
    $buffer setPlacementStatus PLACED
    dict set ::leaf_sibling [$net getName] $leaf
    puts "eco: new leaf [$net getName] by [$buffer getName] ([[$buffer getMaster] getName]) beside [$driver getName]"
    return $net
}

foreach {name source} $edit_flops {
    set flop [$block findInst $name]
    set candidates {}
    foreach leaf [clock_leaves [clock_root $source]] {
        set driver [$leaf getFirstOutput]
        lappend candidates [list [expr {$driver eq "NULL" ? 0 : [distance $flop [$driver getInst]]}] $leaf]
    }
    set candidates [lsort -integer -index 0 $candidates]
    set clock_pin [$flop findITerm CLK]
    set fanout_faults [sta::max_fanout_violation_count]
    set passed 0
    foreach candidate $candidates {
        lassign $candidate reach leaf
        $clock_pin connect $leaf
        if {[sta::max_fanout_violation_count] <= $fanout_faults} break
        $clock_pin disconnect
        incr passed
    }
    if {[$clock_pin getNet] eq "NULL"} {
        lassign [lindex $candidates 0] reach leaf
        set leaf [add_leaf $leaf]
        $clock_pin connect $leaf
    }
    puts "eco: $name clocked by [$leaf getName], its driver [microns $reach] um away, $passed nearer leaves full"

    # Repair buffers the data nets but never the clock leaf, so a flop beyond the leaf's registers moves in
    # among them, to keep the leaf within its slew and load limits.
    lassign [leaf_box $leaf] x_min y_min x_max y_max
    set margin [expr {round($eco_leaf_margin * $dbu)}]
    lassign [center [$flop getBBox]] x y
    set inside_x [expr {min(max($x, $x_min - $margin), $x_max + $margin)}]
    set inside_y [expr {min(max($y, $y_min - $margin), $y_max + $margin)}]
    if {$inside_x != $x || $inside_y != $y} {
        set master [$flop getMaster]
        $flop setLocation [expr {$inside_x - [$master getWidth] / 2}] [expr {$inside_y - [$master getHeight] / 2}]
        puts "eco: $name moved [microns [expr {abs($inside_x - $x) + abs($inside_y - $y)}]] um in among the registers of its leaf"
    }
}
lock_frozen
detailed_placement
unlock_frozen

# SCAN
# A new flop goes into the chain link ahead of the nearest chain flop: it takes that flop's scan input and
# enable, and its QN feeds that flop's scan input.
set chain_flops {}
foreach inst [$block getInsts] {
    if {[string match "${scan_flop_family}*" [[$inst getMaster] getName]] && [[$inst findITerm SI] getNet] ne "NULL"} {
        lappend chain_flops $inst
    }
}
foreach {name source} $edit_flops {
    set flop [$block findInst $name]
    set best {}
    foreach other $chain_flops {
        set reach [distance $flop $other]
        if {![llength $best] || $reach < [lindex $best 0]} {
            set best [list $reach $other]
        }
    }
    if {![llength $best]} {
        error "eco: no scan chain for $name"
    }
    lassign $best reach next
    set scan_in [[$next findITerm SI] getNet]
    [$next findITerm SI] disconnect
    [$flop findITerm SI] connect $scan_in
    [$flop findITerm SE] connect [[$next findITerm SE] getNet]
    [$next findITerm SI] connect [[$flop findITerm QN] getNet]
    lappend chain_flops $flop
    puts "eco: $name put ahead of [$next getName] in its scan chain, [microns $reach] um away"
}

# ROUTE
# Nets whose pins changed lose their wires, and the router wires them again. A pin that the router finds
# no access to can lie on a net that was not touched: that net's wires go too, and the route
# is run again.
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

# Nets on the pins of new cells that were resized or moved lose their wires too, as do the nets of pins
# that the router found no access to, given as instance/pin or as a port.
proc unwire {pins} {
    set block [ord::get_db_block]
    foreach pin $pins {
        set split [string last / $pin]
        if {$split < 0} {
            set nets [list [[$block findBTerm $pin] getNet]]
        } else {
            set nets {}
            foreach iterm [[$block findInst [string range $pin 0 [expr {$split - 1}]]] getITerms] {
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

proc route_edit {} {
    tee -variable output {global_route -end_incremental -verbose}
    if {![regexp $::eco_message_rerouted $output -> nets]} {
        error "eco: the incremental global route told no net count"
    }
    puts "eco: incremental global route of $nets nets, overflow [lindex [overflow_figures $output] 1] tracks"

    # A call that ends with violations leaves its wires, and the next call goes on from them.
    for {set call 1} {$call <= 3} {incr call} {
        set output ""
        set failed [catch {tee -variable output [list detailed_route -output_drc $::env(STAGE_OUTPUT).drc.rpt -verbose 1]} message]
        set blocked {}
        foreach line [split "$output\n$message" \n] {
            if {[regexp $::eco_message_no_access $line -> pin]} {
                lappend blocked $pin
            }
        }
        if {[llength $blocked]} {
            puts "eco: no access to [join [lsort -unique $blocked] {, }], the nets of their cells are routed again"
            global_route -start_incremental
            unwire [lsort -unique $blocked]
            global_route -end_incremental
            continue
        }
        if {$failed} {
            error "eco: detailed route failed: $message"
        }
        set violations ""
        foreach line [split $output \n] {
            regexp $::eco_message_violations $line -> violations
        }
        if {$violations eq ""} {
            error "eco: detailed route told no violation count"
        }
        if {!$violations} break
    }
    if {[llength $blocked]} {
        error "eco: still no access to [join [lsort -unique $blocked] {, }]"
    }
    return $violations
}

route_changed $pins_before
set violations [route_edit]
puts "eco: detailed route of the edit, $violations violations"

# REPAIR
# On the extracted wires, with every 1.0 cell under dont_touch and locked: repair adds buffers and sizes
# the new cells alone. Nets that repair changed are routed again, and the next round repairs what still
# fails on the new extraction.
proc electrical_faults {} {
    list [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] [sta::max_fanout_violation_count]
}

# Repair may move no pin of a 1.0 cell onto a net that it did not make itself.
proc rewired {pins_before} {
    set found {}
    foreach net [signal_nets] {
        set name [$net getName]
        if {![dict exists $pins_before $name]} continue
        foreach pin [net_pins $net] {
            set inst [string range $pin 0 [expr {[string last / $pin] - 1}]]
            if {[dict exists $::frozen $inst] && $pin ni [dict get $pins_before $name]} {
                lappend found "$pin to $name"
            }
        }
    }
    return $found
}

# Repair leaves clock nets alone. A leaf that breaks its slew or load limit with new flops on it gives
# them to a new leaf beside it, so that its 1.0 registers see their old load again.
proc split_leaves {} {
    tee -quiet -variable report {report_check_types -max_slew -max_capacitance -violators}
    set violators {}
    foreach line [split $report \n] {
        if {[regexp {^(\S+)\s.*\(VIOLATED\)} $line -> pin]} {
            dict set violators $pin 1
        }
    }
    set leaves {}
    foreach {name source} $::edit_flops {
        set leaf [[[[ord::get_db_block] findInst $name] findITerm CLK] getNet]
        foreach iterm [$leaf getITerms] {
            set pin "[string map {\\[ [ \\] ]} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"
            if {[dict exists $violators $pin]} {
                dict lappend leaves [$leaf getName] $name
                break
            }
        }
    }
    dict for {name flops} $leaves {
        set leaf [add_leaf [[ord::get_db_block] findNet $name]]
        foreach flop $flops {
            [[[ord::get_db_block] findInst $flop] findITerm CLK] connect $leaf
        }
        puts "eco: $name breaks its limits, its [llength $flops] new flops go to [$leaf getName]"
    }
}

for {set round 1} {1} {incr round} {
    source [file join [file dirname [info script]] extract.tcl]
    lassign [electrical_faults] slews loads fanouts
    set routed [expr {$round == 1 ? "the edit" : "repair round [expr {$round - 1}]"}]
    puts "eco: extracted after $routed, [worst_slacks], $slews slew, $loads load and $fanouts fanout faults"
    if {$round > $eco_repair_rounds} break

    set edited [cell_states]
    set pins_edited [all_net_pins]
    global_route -start_incremental
    split_leaves
    lock_frozen
    foreach name [dict keys $frozen] {
        [$block findInst $name] setDoNotTouch 1
    }
    repair_design -slew_margin $eco_slew_margin -cap_margin $eco_slew_margin
    repair_timing -setup -setup_margin $eco_setup_margin
    eco_repair_hold $eco_hold_margin
    detailed_placement
    unlock_frozen
    foreach name [dict keys $frozen] {
        [$block findInst $name] setDoNotTouch 0
    }
    set moved_pins [rewired $pins_edited]
    if {[llength $moved_pins]} {
        error "eco: repair moved [llength $moved_pins] pins of 1.0 cells onto other nets: [join [lrange $moved_pins 0 9] {, }]"
    }

    set buffers 0
    set changed_cells {}
    dict for {name state} [cell_states] {
        if {![dict exists $edited $name]} {
            incr buffers
        } elseif {[dict get $edited $name] ne $state} {
            lappend changed_cells $name
        }
    }
    puts "eco: repair round $round added $buffers cells and sized or moved [llength $changed_cells] new cells"
    if {![route_changed $pins_edited] && ![llength $changed_cells] && ![llength [unwired_nets]]} {
        global_route -end_incremental
        break
    }
    set pins {}
    foreach name $changed_cells {
        lappend pins $name/
    }
    unwire $pins
    set violations [route_edit]
    puts "eco: detailed route of repair round $round, $violations violations"
}

# 1.0 CELLS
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
    error "eco: [llength $moved] 1.0 cells moved, resized or removed: [join [lrange $moved 0 9] {, }]"
}
puts "eco: [dict size $frozen] 1.0 cells unmoved and unsized"
puts "eco: [expr {[llength [$block getInsts]] - [dict size $frozen]}] cells added, [dict size $rerouted] nets routed again"

source [file join [file dirname [info script]] save.tcl]
write_verilog $::env(STAGE_OUTPUT).v

# REPORTS
source [file join [file dirname [info script]] extract.tcl]
source [file join [file dirname [info script]] report.tcl]
congestion "after the edit"

# CHECKS
# A layout that fails keeps its files under another name, for a look, and the stage fails.
set faults {}
if {$violations} {
    lappend faults "$violations detailed route violations, listed in $::env(STAGE_OUTPUT).drc.rpt"
}
set broken {}
foreach limit {slew load fanout} count [electrical_faults] {
    if {$count} {
        lappend broken "$limit at $count pins"
    }
}
if {[llength $broken]} {
    lappend faults "electrical limits broken: [join $broken {, }]"
}
set antennas [check_antennas]
if {$antennas} {
    lappend faults "$antennas antenna violations"
}
if {[catch {check_placement -verbose} message]} {
    lappend faults $message
}
if {[llength $faults]} {
    foreach extension {odb def v} {
        file rename -force $::env(STAGE_OUTPUT).$extension $::env(STAGE_OUTPUT).failed.$extension
    }
    error "eco: [join $faults {; }]"
}
file delete {*}[glob -nocomplain $::env(STAGE_OUTPUT).failed.*]
