# PLANNED TREES
# Sourced by the spare stage while the cells stand at their first placement. Each port named in the settings
# gets a buffer tree of its own: leaf buffers over clusters of its loads, buffers over clusters of those, and
# a root at the port, each at its loads' centroid, kept from repair. Loads of the masters that the settings
# leave out stay on the port's net with the root, which repair buffers as any other net: the clock gates'
# test enables, which must arrive before the gates' early clock. Tie cells are then split to one for each load, as
# repair would split them after placement, so that placement never buffers a tie net.
proc tree_center {iterm} {
    set box [[$iterm getInst] getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Splits loads along their longer spread into as few groups as one buffer each can drive, of even size.
proc tree_cluster {iterms fanout} {
    set groups [expr {([llength $iterms] + $fanout - 1) / $fanout}]
    if {$groups <= 1} {
        return [list $iterms]
    }
    set points [lmap iterm $iterms { list $iterm {*}[tree_center $iterm] }]
    set xs [lmap point $points { lindex $point 1 }]
    set ys [lmap point $points { lindex $point 2 }]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
    set sorted [lsort -integer -index $axis $points]
    set first [expr {$groups / 2}]
    set cut [expr {round(double([llength $sorted]) * $first / $groups)}]
    concat [tree_cluster [lmap point [lrange $sorted 0 $cut-1] { lindex $point 0 }] $fanout] \
           [tree_cluster [lmap point [lrange $sorted $cut end] { lindex $point 0 }] $fanout]
}

# A buffer at the loads' centroid that takes them over from their net. The new net is named apart from the
# buffer, since a Verilog module can't hold a wire and an instance of one name.
proc tree_buffer {name master iterms} {
    set block [ord::get_db_block]
    set net [odb::dbNet_create $block ${name}_out]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    [$buffer findITerm A] connect [[lindex $iterms 0] getNet]
    [$buffer findITerm Y] connect $net
    set x 0
    set y 0
    foreach iterm $iterms {
        lassign [tree_center $iterm] cx cy
        incr x $cx
        incr y $cy
        $iterm connect $net
    }
    $buffer setLocation [expr {$x / [llength $iterms]}] [expr {$y / [llength $iterms]}]
    $buffer setPlacementStatus PLACED
    lappend ::planned_tree_cells $buffer $net
    return $buffer
}

set planned_tree_cells {}
foreach port $planned_tree_ports {
    set net [[$block findBTerm $port] getNet]
    set loads {}
    set kept 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        if {[string match $planned_tree_skip [[[$iterm getInst] getMaster] getName]]} {
            incr kept
            continue
        }
        lappend loads $iterm
    }
    set count [llength $loads]

    # Levels from the leaves up, each over clusters of the level below, until the port's own buffer can
    # drive what is left.
    set level 0
    set counts {}
    foreach {fanout master} $planned_tree_levels {
        set inputs {}
        foreach group [tree_cluster $loads $fanout] {
            set buffer [tree_buffer tree_${port}_l${level}_[llength $inputs] $master $group]
            lappend inputs [$buffer findITerm A]
        }
        lappend counts [llength $inputs]
        set loads $inputs
        incr level
        if {[llength $loads] <= $planned_root_fanout} break
    }
    if {[llength $loads] > $planned_root_fanout} {
        error "planned tree $port: [llength $loads] buffers at the top level, more than $planned_root_fanout"
    }

    # The root stands at the port, which it takes over.
    set root [tree_buffer tree_${port}_root $planned_root_buffer $loads]
    set box [[$block findBTerm $port] getBBox]
    $root setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
    puts "planned tree $port: $count loads, [join $counts { and }] buffers by level from the leaves, and a root;\
          $kept loads left on the port's net"
}

foreach object $planned_tree_cells {
    $object setDoNotTouch 1
}

# Every tie cell of the netlist, whatever its flavour; the spares' own ties are kept from repair and stay.
set tie_ports {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$inst isDoNotTouch] || ![string match TIE* [$master getName]]} continue
    foreach mterm [$master getMTerms] {
        if {[$mterm getIoType] eq "OUTPUT"} {
            dict set tie_ports [$master getName]/[$mterm getName] 1
        }
    }
}
foreach tie [dict keys $tie_ports] {
    repair_tie_fanout -separation $planned_tie_separation $tie
}
