read_db $::env(HANDOFF_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set work $::env(HANDOFF_WORK)

# KEEP-OUT
# The floorplan's routing obstructions mark the keep-out and its layers. Implant layers open with it,
# because no cell stands there. The obstructions leave this session's copy of the block, so that the
# abstracts below show only its metal.
set keepout {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    dict lappend keepout [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    odb::dbObstruction_destroy $obstruction
}
if {![dict size $keepout]} {
    puts "FAIL the block has no routing obstruction to mark the keep-out"
    exit 1
}
set boxes [lsort -unique [concat {*}[dict values $keepout]]]
foreach layer [[[ord::get_db] getTech] getLayers] {
    if {[$layer getType] eq "IMPLANT"} {
        dict set keepout [$layer getName] $boxes
    }
}

proc to_dbu {values} {
    global dbu
    lmap value $values { expr {round($value * $dbu)} }
}

proc microns {values} {
    global dbu
    join [lmap value $values { format %.3f [expr {$value / double($dbu)}] }] " "
}

proc overlaps {rect box} {
    lassign $rect x1 y1 x2 y2
    lassign $box bx1 by1 bx2 by2
    expr {$x1 < $bx2 && $x2 > $bx1 && $y1 < $by2 && $y2 > $by1}
}

# What is left of a rectangle once a box is cut out of it: up to four pieces.
proc cut {rect box} {
    lassign $rect x1 y1 x2 y2
    lassign $box bx1 by1 bx2 by2
    if {![overlaps $rect $box]} {
        return [list $rect]
    }
    set pieces {}
    if {$by1 > $y1} { lappend pieces [list $x1 $y1 $x2 $by1] }
    if {$by2 < $y2} { lappend pieces [list $x1 $by2 $x2 $y2] }
    set low [expr {max($y1, $by1)}]
    set high [expr {min($y2, $by2)}]
    if {$bx1 > $x1} { lappend pieces [list $x1 $low $bx1 $high] }
    if {$bx2 < $x2} { lappend pieces [list $bx2 $low $x2 $high] }
    return $pieces
}

# EMPTY BELOW M5
# An abstract with every shape as drawn shows whether any metal or implant of the layout lies in the
# keep-out; the hand-off refuses to call the area open if one does.
write_abstract_lef -bloat_factor 0 $work/drawn.lef
set input [open $work/drawn.lef]
set layer ""
set intruders {}
while {[gets $input line] >= 0} {
    if {[regexp {^\s*LAYER\s+(\S+)} $line -> layer]} continue
    if {[dict exists $keepout $layer] && [regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> x1 y1 x2 y2]} {
        set rect [to_dbu [list $x1 $y1 $x2 $y2]]
        foreach box [dict get $keepout $layer] {
            if {[overlaps $rect $box]} {
                lappend intruders "$layer ($x1 $y1) ($x2 $y2)"
            }
        }
    }
}
close $input
file delete $work/drawn.lef
if {[llength $intruders]} {
    puts "FAIL [llength $intruders] shapes in the keep-out, first [lindex $intruders 0]"
    exit 1
}

# ABSTRACT
set written $::env(HANDOFF_LEF).written
write_abstract_lef -bloat_occupied_layers $written
set input [open $written]
set output [open $::env(HANDOFF_LEF).cut w]
set layer ""
set cut_layers {}
set in_obstructions 0
while {[gets $input line] >= 0} {
    if {[regexp {^\s*OBS\s*$} $line]} {
        set in_obstructions 1
    } elseif {$in_obstructions && [regexp {^\s*END\s*$} $line]} {
        set in_obstructions 0
    }
    regexp {^\s*LAYER\s+(\S+)} $line -> layer
    if {!$in_obstructions || ![dict exists $keepout $layer] || ![regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> indent x1 y1 x2 y2]} {
        puts $output $line
        if {[string match "# generated-by*" $line]} {
            puts $output "# Abstract of the routed $::env(DESIGN_TOP), open below M5 over the keep-out, written by flow/handoff_lef.tcl (make handoff)"
        }
        continue
    }
    set pieces [list [to_dbu [list $x1 $y1 $x2 $y2]]]
    foreach box [dict get $keepout $layer] {
        set pieces [concat {*}[lmap piece $pieces { cut $piece $box }]]
    }
    foreach piece $pieces {
        puts $output "${indent}RECT [microns $piece] ;"
    }
    dict set cut_layers $layer 1
}
close $input
close $output
file delete $written
file rename -force $::env(HANDOFF_LEF).cut $::env(HANDOFF_LEF)

set missing [lmap layer [dict keys $keepout] { expr {[dict exists $cut_layers $layer] ? [continue] : $layer} }]
if {[llength $missing]} {
    puts "note: no obstruction in the abstract on [join $missing {, }], so nothing to open there"
}
foreach box $boxes {
    puts "keep-out: ([microns [lrange $box 0 1]]) ([microns [lrange $box 2 3]]) open on [join [dict keys $cut_layers] { }], no shape of the layout inside"
}
