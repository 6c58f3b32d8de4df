source [file join [file dirname [info script]] open.tcl]

# FIRST PLACEMENT
# A plain global placement shows where the control registers will stand. The spare plan takes their places,
# and so do the planned buffer trees, and every cell then goes back to where the floorplan left it.
set output $::env(STAGE_OUTPUT)
write_def $output.fixed.def
set unplaced {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
        lappend unplaced [$inst getName] [$inst getLocation] [$inst getOrient]
    }
}
global_placement -density $place_density -random_seed $place_seed
write_def $output.trial.def
puts [exec python3 [file join [file dirname [info script]] spare_groups.py] --fixed-def $output.fixed.def \
    --trial-def $output.trial.def --lef {*}$::env(LEF_FILES) --settings $::env(FLOW_SETTINGS) \
    --output $::env(SPARE_PLAN) --json [file rootname $::env(SPARE_PLAN)].json]
source $::env(SPARE_PLAN)

# SPARE CELLS
# Each cell is fixed where the plan put it. Every input of a group is held by its tie cell, but for the flop's
# clock, scan enable and scan input: the flop is a sink of the clock like any other register, and the chains
# take it when they are stitched. The gates, tie cells and tie nets are then kept from repair and from the
# sweep of dead cells; the flop can't be, since stitching connects it, and registers are never swept.
set clock_net [[$block findBTerm clk] getNet]
set enable_net [[$block findBTerm scan_en] getNet]
set cells 0
set flops 0
foreach group $spare_groups {
    lassign $group group_name region x y members
    set tie_net [odb::dbNet_create $block ${spare_prefix}${group_name}_tie]
    foreach member $members {
        lassign $member name master_name cell_x cell_y orient
        set master [[ord::get_db] findMaster $master_name]
        if {$master eq "NULL"} {
            error "spares: no master $master_name"
        }
        set inst [odb::dbInst_create $block $master $name]
        $inst setOrient $orient
        $inst setLocation $cell_x $cell_y
        $inst setPlacementStatus FIRM
        incr cells
        if {[string match TIELO* $master_name]} {
            [$inst findITerm L] connect $tie_net
            continue
        }
        if {[string match ${scan_flop}* $master_name]} {
            [$inst findITerm CLK] connect $clock_net
            [$inst findITerm SE] connect $enable_net
            incr flops
        }
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal] || [$iterm getNet] ne "NULL"} continue
            if {[[$iterm getMTerm] getName] in {CLK SE SI}} continue
            $iterm connect $tie_net
        }
    }
    foreach member $members {
        set inst [$block findInst [lindex $member 0]]
        if {![string match ${scan_flop}* [[$inst getMaster] getName]]} {
            $inst setDoNotTouch 1
        }
    }
    $tie_net setDoNotTouch 1
}
puts "spares: $cells cells in [llength $spare_groups] groups, $flops flops on the clock and the chains"


if {[info exists planned_tree_ports]} {
    source [file join [file dirname [info script]] planned_trees.tcl]
}
# The tie cells that the split replaced are gone. The planned buffers and the new tie cells are left
# unplaced too, since a placed cell would keep placement from the sites of the macros' clock gates.
foreach {name location orient} $unplaced {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} continue
    $inst setLocation {*}$location
    $inst setOrient $orient
    $inst setPlacementStatus NONE
}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus NONE
    }
}
global_connect

source [file join [file dirname [info script]] save.tcl]
