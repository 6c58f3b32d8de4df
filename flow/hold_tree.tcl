source [file join [file dirname [info script]] open.tcl]

proc center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# The unit that a load serves: its own instance prefix, or that of the first named cell that it feeds.
proc unit_of {inst} {
    set seen {}
    set pending [list $inst]
    for {set depth 0} {$depth < 6 && [llength $pending]} {incr depth} {
        set next {}
        foreach cell $pending {
            if {[regexp {^(u_[a-z]+)\.} [$cell getName] -> unit]} {
                return $unit
            }
            if {[[$cell getMaster] isSequential]} {
                return top
            }
            if {[[$cell getMaster] isBlock]} continue
            foreach iterm [$cell getITerms] {
                if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
                foreach load [[$iterm getNet] getITerms] {
                    set other [$load getInst]
                    if {[$load isInputSignal] && ![dict exists $seen [$other getName]]} {
                        dict set seen [$other getName] 1
                        lappend next $other
                    }
                }
            }
        }
        set pending $next
    }
    return top
}

proc branch_of {iterm} {
    set unit [unit_of [$iterm getInst]]
    foreach {branch units} $::hold_branches {
        if {$unit in $units} {
            return $branch
        }
    }
    return [lindex $::hold_branches end-1]
}

# Splits loads along their longer spread until each group fits one buffer.
proc cluster {iterms} {
    if {[llength $iterms] <= $::hold_leaf_fanout} {
        return [list $iterms]
    }
    set xs [lmap iterm $iterms { lindex [center [$iterm getInst]] 0 }]
    set ys [lmap iterm $iterms { lindex [center [$iterm getInst]] 1 }]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
    set sorted [lsort -integer -index 1 [lmap iterm $iterms { list $iterm [lindex [center [$iterm getInst]] $axis] }]]
    set half [expr {[llength $sorted] / 2}]
    concat [cluster [lmap pair [lrange $sorted 0 $half-1] { lindex $pair 0 }]] \
           [cluster [lmap pair [lrange $sorted $half end] { lindex $pair 0 }]]
}

# A buffer at the loads' centroid that takes them over from their net. The new net is named apart from the
# buffer, since a Verilog module can't hold a wire and an instance of one name.
proc add_buffer {name master iterms} {
    set block [ord::get_db_block]
    set net [odb::dbNet_create $block ${name}_out]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    [$buffer findITerm A] connect [[lindex $iterms 0] getNet]
    [$buffer findITerm Y] connect $net
    set x 0
    set y 0
    foreach iterm $iterms {
        lassign [center [$iterm getInst]] cx cy
        incr x $cx
        incr y $cy
        $iterm connect $net
    }
    $buffer setLocation [expr {$x / [llength $iterms]}] [expr {$y / [llength $iterms]}]
    $buffer setPlacementStatus PLACED
    return $buffer
}

# HOLD CONE
# Synthesis merges error_hold into the logic that reads it (the discard terms, the valid and enable
# gates), so the hold fans out over a few levels of gates. The cone is followed from error_hold through
# combinational cells up to the registers and macros; buffers that placement put into it go first, since
# the trees below replace them.
proc hold_cone {} {
    set cone {}
    set level [list [[ord::get_db_block] findNet error_hold]]
    for {set depth 0} {$depth <= $::hold_cone_depth && [llength $level]} {incr depth} {
        set next {}
        foreach net $level {
            if {[dict exists $cone [$net getName]]} continue
            dict set cone [$net getName] $net
            foreach iterm [$net getITerms] {
                set master [[$iterm getInst] getMaster]
                if {![$iterm isInputSignal] || [$master isSequential] || [$master isBlock]} continue
                foreach output [[$iterm getInst] getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend next [$output getNet]
                    }
                }
            }
        }
        set level $next
    }
    dict values $cone
}
set placed_buffers {}
foreach net [hold_cone] {
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
            lappend placed_buffers [$inst getName]
        }
    }
}
if {[llength $placed_buffers]} {
    remove_buffers [get_cells [lsort -unique $placed_buffers]]
}
set hold_nets {}
foreach net [hold_cone] {
    set loads [llength [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? 1 : [continue]} }]]
    if {$loads > $hold_leaf_fanout} {
        lappend hold_nets $net
    }
}

# TREES
# Per wide net of the cone: leaf buffers over clusters of loads, one buffer per branch over its leaves,
# and the branch buffers on the net itself.
set tree_index 0
foreach net $hold_nets {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            dict lappend loads [branch_of $iterm] $iterm
        }
    }
    dict for {branch iterms} $loads {
        set count [llength $iterms]
        if {$count > $hold_leaf_fanout} {
            set leaves {}
            foreach group [cluster $iterms] {
                set leaf [add_buffer hold_${tree_index}_${branch}_leaf[llength $leaves] $hold_leaf_buffer $group]
                lappend leaves [$leaf findITerm A]
            }
            set iterms $leaves
        }
        if {[llength $iterms] > 1} {
            add_buffer hold_${tree_index}_$branch $hold_branch_buffer $iterms
        }
        puts "hold tree [$net getName], branch $branch: $count loads"
    }
    incr tree_index
}

puts "hold trees: [llength $hold_nets] nets of [llength [hold_cone]] in the cone"

# Later repairs may size and buffer the hold net again.
[$block findNet error_hold] setDoNotTouch 0

source [file join [file dirname [info script]] save.tcl]
