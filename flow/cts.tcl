source [file join [file dirname [info script]] open.tcl]

# MACRO CLOCK PINS
# The tree builder would give the macros a tree of their own, clocked well before the registers. Their clock
# pins are taken off the clock for the build and hung on the register tree after it.
# A macro behind a clock gate of its own stays on it, and the gate is a sink of the tree. The settings must
# agree with the netlist, or the gates would be cut out of the clock, or a macro left off it.
set macro_clock_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set pin [$inst findITerm clk]
    set gated 0
    foreach iterm [[$pin getNet] getITerms] {
        if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
            set gated 1
        }
    }
    if {$gated != [info exists macro_clock_gate]} {
        error "[$inst getName]: [expr {$gated ? "a clock gate drives its clock pin" : "no clock gate drives its clock pin"}],\
            and the settings [expr {$gated ? "name no" : "name a"}] macro clock gate"
    }
    if {$gated} continue
    lappend macro_clock_pins $pin
    $pin disconnect
}

# TREE
# Gated branches are balanced against the free ones, and the skew is bounded, since the builder would
# otherwise spend it on the data paths.
set_wire_rc -clock -layer $clock_wire_layer
clock_tree_synthesis -max_skew $clock_max_skew -balance_levels

# A leaf is free when the way up from its driver to the clock port passes no clock gate.
proc free_leaf {net} {
    for {set depth 0} {$depth < 32} {incr depth} {
        if {[llength [$net getBTerms]]} {
            return 1
        }
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "NULL" || [string match ICG* [[$driver getMaster] getName]]} {
            return 0
        }
        set input [$driver findITerm A]
        if {$input eq "NULL" || [$input getNet] eq "NULL"} {
            return 0
        }
        set net [$input getNet]
    }
    return 0
}

proc center {box} {
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# FREE LEAVES
set leaf_inputs {}
set free {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]]} continue
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL" || [dict exists $free [$net getName]]} continue
    dict set free [$net getName] [free_leaf $net]
    if {[dict get $free [$net getName]]} {
        set leaf_input [[[$net getFirstOutput] getInst] findITerm A]
        lappend leaf_inputs [concat [center [$leaf_input getBBox]] [list $leaf_input]]
    }
}

# Each macro clock pin loads as much as 40 registers and may lie far from the nearest free leaf, so it gets a
# strong buffer of its own, beside that leaf's buffer and on its input net, which keeps the macro near the
# registers' latency. No two macros share an input net, since each adds the wire out to its buffer.
set used {}
foreach pin $macro_clock_pins {
    lassign [center [$pin getBBox]] x y
    set best {}
    foreach candidate $leaf_inputs {
        lassign $candidate input_x input_y leaf_input
        if {[[$leaf_input getNet] getName] in $used} continue
        set distance [expr {abs($input_x - $x) + abs($input_y - $y)}]
        if {![llength $best] || $distance < [lindex $best 0]} {
            set best [list $distance $leaf_input]
        }
    }
    if {![llength $best]} {
        error "no free leaf of the clock tree for [[$pin getInst] getName]"
    }
    lassign $best distance leaf_input
    set parent_net [$leaf_input getNet]
    lappend used [$parent_net getName]
    set name "clkbuf_[string map {. _} [[$pin getInst] getName]]"
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $macro_clock_buffer] $name]
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $parent_net
    [$buffer findITerm Y] connect $net
    $pin connect $net
    # A leaf beyond the reach leaves the whole wire to the buffer's output, which then misses the clock
    # transition limit at the macro's large clock pin, so the buffer goes halfway to the macro.
    set location [[$leaf_input getInst] getLocation]
    set where "beside the leaf"
    if {[info exists macro_clock_reach] && $distance > $macro_clock_reach * $dbu} {
        lassign [center [$leaf_input getBBox]] input_x input_y
        set location [list [expr {($input_x + $x) / 2}] [expr {($input_y + $y) / 2}]]
        set where "halfway"
    }
    $buffer setLocation {*}$location
    $buffer setPlacementStatus PLACED
    puts [format "macro clock: %s by %s (%s) from %s, %.1f um away, %s" [[$pin getInst] getName] $name \
        [[$buffer getMaster] getName] [$parent_net getName] [expr {$distance / double($dbu)}] $where]
}
detailed_placement

# PORT BUDGETS
# The port delays now count from the mean arrival of the tree.
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
foreach corner {slow fast} {
    report_clock_latency -scenes $corner -digits 1
}

# REPAIR
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

# REPORTS
estimate_parasitics -placement
source [file join [file dirname [info script]] report.tcl]

source [file join [file dirname [info script]] save.tcl]
