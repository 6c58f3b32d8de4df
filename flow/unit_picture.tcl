foreach lef $::env(LEF_FILES) {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)
set block [ord::get_db_block]

# UNITS
# Highlight group (a fixed colour of the viewer), legend and top-level instances of each unit.
set units {
    0 {FMA pipeline} {u_fma}
    1 {FPR copy} {u_fpr}
    2 {update buffer} {u_ub}
    3 {checkpoint array and ECC} {u_ckpt}
    4 {control} {u_ctl u_recovery u_cfg u_flags}
    7 {ports} {u_ports}
}
set group_colors {0 #00ff00 1 #ffff00 2 #00ffff 3 #ff00ff 4 #ff0000 7 #0000ff}
set listed_group 4

set group_of_prefix {}
foreach {number text prefixes} $units {
    foreach prefix $prefixes {
        dict set group_of_prefix $prefix $number
    }
}

proc kind_of {inst} {
    set master [$inst getMaster]
    set type [$master getType]
    if {[$master isBlock] || [$master isSequential]} {
        return register
    }
    if {[string match CORE_TIE* $type]} {
        return tie
    }
    if {$type ne "CORE"} {
        return physical
    }
    return logic
}

set kind {}
foreach inst [$block getInsts] {
    dict set kind $inst [kind_of $inst]
}
set group {}

if {[info exists ::env(PICTURE_INSTANCES)] && $::env(PICTURE_INSTANCES) ne ""} {
    # LISTED CELLS
    set file [open $::env(PICTURE_INSTANCES)]
    set missing 0
    foreach line [split [read $file] \n] {
        set name [string trim $line]
        if {$name eq "" || [string match #* $name]} continue
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            puts "not in the layout: $name"
            incr missing
            continue
        }
        dict set group $inst $listed_group
    }
    close $file
    if {$missing} {
        error "$missing listed instances are not in $::env(PICTURE_DEF)"
    }
    if {![dict size $group]} {
        error "$::env(PICTURE_INSTANCES) lists no instance"
    }
    set legend [list $listed_group "listed cells ([dict size $group])"]
    set rest {"other cells"}

    # A few small cells would be lost at this scale, so each listed cell also gets a cross at its centre.
    set dbu [$block getDbUnitsPerMicron]
    dict for {inst number} $group {
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
        add_label -position [list $x $y] -anchor center -color [dict get $group_colors $listed_group] -size 12 +
    }
} else {
    # GATES BY THE REGISTERS THEY FEED
    # Synthesis names registers, clock gates and macros after their unit but numbers its gates. A gate takes
    # the unit of the nearest named cell in its fan-out, searched backwards from all of them at once, through
    # the buffers that layout added but not through clock nets. Tie cells that repair split off carry the
    # name of their load and stay out.
    set unit {}
    set named {}
    set pending {}
    foreach inst [$block getInsts] {
        if {[dict get $kind $inst] in {tie physical}} continue
        if {![regexp {^(u_[a-z]+)\.} [$inst getName] -> prefix] || ![dict exists $group_of_prefix $prefix]} continue
        dict set unit $inst [dict get $group_of_prefix $prefix]
        dict set named $inst 1
        lappend pending $inst
    }
    while {[llength $pending]} {
        set next {}
        foreach inst $pending {
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] eq "CLOCK"} continue
                foreach driver [$net getITerms] {
                    set source [$driver getInst]
                    if {![$driver isOutputSignal] || [dict exists $unit $source]} continue
                    if {[dict get $kind $source] ne "logic"} continue
                    dict set unit $source [dict get $unit $inst]
                    lappend next $source
                }
            }
        }
        set pending $next
    }

    # Only cells of synthesis take a unit's colour. Clock tree, port, repair and hold buffers, tie cells
    # and taps stay grey.
    set unassigned 0
    foreach inst [$block getInsts] {
        if {[dict exists $named $inst]} {
            dict set group $inst [dict get $unit $inst]
        } elseif {[dict get $kind $inst] eq "logic" && [regexp {^_[0-9]+_$} [$inst getName]]} {
            if {[dict exists $unit $inst]} {
                dict set group $inst [dict get $unit $inst]
            } else {
                incr unassigned
            }
        }
    }
    puts "gates of synthesis that feed no register or macro of a unit: $unassigned (grey)"
    set legend {}
    foreach {number text prefixes} $units {
        lappend legend $number $text
    }
    set rest {"clock tree, port, repair" "and hold buffers, tie cells," "taps"}
}

# DRAWING
set counts {}
dict for {inst number} $group {
    gui::highlight_inst [$inst getName] $number
    dict incr counts $number
}
foreach {number text} $legend {
    puts "[format %-28s $text] [expr {[dict exists $counts $number] ? [dict get $counts $number] : 0}] cells"
}

foreach control {Layers/* Nets/* Tracks/* Blockages/* "Instances/Physical/Fill cell" Misc/Instances/Pins
                 Misc/Instances/Names "Misc/Scale bar"} {
    gui::set_display_controls $control visible false
}

# LEGEND
# East of the die, one line a group in its own colour, then the grey rest.
set dbu [$block getDbUnitsPerMicron]
set die_width [expr {[[$block getDieArea] xMax] / double($dbu)}]
set die_height [expr {[[$block getDieArea] yMax] / double($dbu)}]
set legend_x [expr {$die_width + 3}]
set line_y [expr {$die_height - 4}]
foreach {number text} $legend {
    add_label -position [list $legend_x $line_y] -anchor "left center" -color [dict get $group_colors $number] \
        -size 14 $text
    set line_y [expr {$line_y - 6}]
}
foreach text $rest {
    add_label -position [list $legend_x $line_y] -anchor "left center" -color gray -size 14 $text
    set line_y [expr {$line_y - 5}]
}

# The viewer draws only once it has handled its events, and an image asked for before that is not written.
file delete -force $::env(PICTURE_PNG)
gui::pause 500
save_image -area [list -2 -2 [expr {$die_width + 62}] [expr {$die_height + 2}]] -width $::env(PICTURE_WIDTH) \
    $::env(PICTURE_PNG)
if {![file exists $::env(PICTURE_PNG)]} {
    error "no image written to $::env(PICTURE_PNG)"
}
