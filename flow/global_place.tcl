source [file join [file dirname [info script]] open.tcl]

# FLAG REGISTERS
# The checker flags and the OR that makes error_hold go into a fence on the keep-out's north side, so
# that the hold net starts in the middle of the outline and reaches every corner in half its width.
set hold_net [$block findNet error_hold]
if {$hold_net eq "NULL"} {
    error "no net error_hold"
}
set flag_cells {}
set pending [list $hold_net]
while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[dict exists $flag_cells [$inst getName]]} continue
        dict set flag_cells [$inst getName] $inst
        if {[[$inst getMaster] isSequential]} continue
        foreach input [$inst getITerms] {
            if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                lappend pending [$input getNet]
            }
        }
    }
}
foreach inst [$block getInsts] {
    if {[string match u_flags.* [$inst getName]]} {
        dict set flag_cells [$inst getName] $inst
    }
}
set flag_area 0.0
dict for {name inst} $flag_cells {
    set master [$inst getMaster]
    set flag_area [expr {$flag_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
set keepout_box ""
foreach blockage [$block getBlockages] {
    if {[$blockage getMaxDensity] == 0} {
        set keepout_box $blockage
    }
}
set keepout [[$keepout_box getBBox] getBox]
set fence_height [expr {max(1.35, ceil($flag_area / $flag_fence_density / $keepout_size / 0.27) * 0.27)}]
set fence_y1 [expr {[$keepout yMax] + round($flag_fence_gap * $dbu)}]
set fence [odb::dbRegion_create $block flag_fence]
$fence setRegionType EXCLUSIVE
odb::dbBox_create $fence [$keepout xMin] $fence_y1 [$keepout xMax] [expr {$fence_y1 + round($fence_height * $dbu)}]
set group [odb::dbGroup_create $fence flag_fence]
dict for {name inst} $flag_cells {
    $group addInst $inst
}
puts "flag fence: [dict size $flag_cells] cells, [format %.1f $flag_area] um2, $keepout_size x $fence_height um"

# The placer's repairs must neither rename nor buffer error_hold; its tree is built after the chains.
$hold_net setDoNotTouch 1

# PORT BUFFERS
buffer_ports -inputs -outputs -buffer_cell $port_buffer

# GLOBAL PLACEMENT
# Routability mode spreads the cells where the first routes overflow: the update buffer's and the FPR
# copy's read multiplexers, and the macro pins in the channel between the columns.
global_placement -timing_driven -routability_driven -density $place_density -random_seed $place_seed

# MACRO CLOCK GATES
# A macro's gate goes just outside its halo, level with its clock pin, and is sized for the pin.
if {[info exists macro_clock_gate]} {
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set clock_net [[$inst findITerm clk] getNet]
        set gate NULL
        foreach iterm [$clock_net getITerms] {
            if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
                set gate [$iterm getInst]
            }
        }
        if {$gate eq "NULL"} {
            error "no clock gate drives the clock pin of [$inst getName]"
        }
        $gate swapMaster [[ord::get_db] findMaster $macro_clock_gate]
        set macro_box [$inst getBBox]
        set pin_box [[$inst findITerm clk] getBBox]
        set gate_width [[$gate getMaster] getWidth]
        set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
        if {[$pin_box xMin] - [$macro_box xMin] < [$macro_box xMax] - [$pin_box xMax]} {
            set x [expr {[$macro_box xMin] - round($macro_halo_x * $dbu) - $gate_width}]
        } else {
            set x [expr {[$macro_box xMax] + round($macro_halo_x * $dbu)}]
        }
        $gate setLocation $x $y
        $gate setPlacementStatus PLACED
        puts [format "macro clock gate: %s (%s) at %.2f %.2f for %s" [$gate getName] $macro_clock_gate \
            [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [$inst getName]]
    }
}

# The placer lets a few cells straddle the keep-out; legal sites now also give the chains true places.
detailed_placement
estimate_parasitics -placement
report_worst_slack -max
report_tns

source [file join [file dirname [info script]] save.tcl]
