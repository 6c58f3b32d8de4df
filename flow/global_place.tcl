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

# MACRO CLOCK GATES
# A macro's gate is sized for the macro and fixed on the first free sites of the row at its clock pin, past
# the halo, the row-end caps and the pin strip, where no fixed cell may stand, so that the placer works
# around it and the gate's output wire stays a few microns long. It is kept from repair, which would make
# it SLVT or smaller.
proc overlaps {block x1 y1 x2 y2} {
    foreach inst [$block getInsts] {
        if {![$inst isPlaced]} continue
        set box [$inst getBBox]
        if {[$box xMin] < $x2 && [$box xMax] > $x1 && [$box yMin] < $y2 && [$box yMax] > $y1} {
            return 1
        }
    }
    return 0
}

if {[info exists macro_clock_gate]} {
    set gate_master [[ord::get_db] findMaster $macro_clock_gate]
    set gate_width [$gate_master getWidth]
    set gate_height [$gate_master getHeight]
    set cap_width [[[ord::get_db] findMaster $tap_master] getWidth]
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
        $gate swapMaster $gate_master
        set macro_box [$inst getBBox]
        set pin_box [[$inst findITerm clk] getBBox]
        set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
        set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
        set east [expr {[$pin_box xMin] - [$macro_box xMin] > [$macro_box xMax] - [$pin_box xMax]}]
        set clearance [expr {round(($macro_halo_x + $macro_pin_strip) * $dbu) + 2 * $cap_width}]
        set placed 0
        foreach row [$block getRows] {
            set box [$row getBBox]
            if {$pin_y < [$box yMin] || $pin_y >= [$box yMax]} continue
            set site_width [[$row getSite] getWidth]
            set start [expr {$east ? [$macro_box xMax] + $clearance : [$macro_box xMin] - $clearance - $gate_width}]
            if {$start < [$box xMin] || $start + $gate_width > [$box xMax]} continue
            for {set step 0} {$step < 40 && !$placed} {incr step} {
                set offset [expr {$step * $site_width * ($east ? 1 : -1)}]
                # The site grid is met away from the macro, so that the gate stays clear of the strip.
                set sites [expr {($start + $offset - [$box xMin]) / double($site_width)}]
                set x [expr {[$box xMin] + int($east ? ceil($sites) : floor($sites)) * $site_width}]
                if {[overlaps $block $x [$box yMin] [expr {$x + $gate_width}] [expr {[$box yMin] + $gate_height}]]} continue
                $gate setOrient [$row getOrient]
                $gate setLocation $x [$box yMin]
                $gate setPlacementStatus FIRM
                $gate setDoNotTouch 1
                set placed 1
            }
            if {$placed} break
        }
        if {!$placed} {
            error "no free site beside the clock pin of [$inst getName]"
        }
        set gate_box [$gate getBBox]
        set distance [expr {(abs(([$gate_box xMin] + [$gate_box xMax]) / 2 - $pin_x) \
                             + abs(([$gate_box yMin] + [$gate_box yMax]) / 2 - $pin_y)) / double($dbu)}]
        puts [format "macro clock gate: %s (%s) fixed at %.3f %.3f, %.2f um from the clock pin of %s" [$gate getName] \
            $macro_clock_gate [expr {[$gate_box xMin] / double($dbu)}] [expr {[$gate_box yMin] / double($dbu)}] $distance \
            [$inst getName]]
    }
}

# PORT BUFFERS
buffer_ports -inputs -outputs -buffer_cell $port_buffer

# READ MULTIPLEXER PADDING
# The gates that read the macros' read data gather at the columns' mid-height in the ECC channel, where
# the first routes overflow, and their outputs cross thread 1's column on M6 alone. Free sites beside each
# of them spread the multiplexer over more rows.
if {[info exists read_mux_padding]} {
    set readers {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
            foreach load [[$iterm getNet] getITerms] {
                if {[$load isInputSignal] && ![[[$load getInst] getMaster] isBlock]} {
                    dict set readers [[$load getInst] getName] 1
                }
            }
        }
    }
    set_placement_padding -instances [get_cells [dict keys $readers]] -left $read_mux_padding -right $read_mux_padding
    puts "read multiplexer padding: [dict size $readers] cells, $read_mux_padding sites each side"
}

# GLOBAL PLACEMENT
# Routability mode spreads the cells where the first routes overflow: the update buffer's and the FPR
# copy's read multiplexers, and the macro pins in the channel between the columns.
global_placement -timing_driven -routability_driven -density $place_density -random_seed $place_seed

# The placer lets a few cells straddle the keep-out; legal sites now also give the chains true places.
detailed_placement
estimate_parasitics -placement
report_worst_slack -max
report_tns

source [file join [file dirname [info script]] save.tcl]
