set report_dir $::env(REPAIR_REPORT)
file mkdir $report_dir
set bare [expr {[info exists ::env(REPAIR_PLACEMENT)] && $::env(REPAIR_PLACEMENT) eq "bare"}]

# PLACEMENT WITHOUT REPAIRS
# With REPAIR_PLACEMENT=bare the input is the database before global placement. The placer's buffering and
# sizing are turned off on the stage script's own command, so that the fence, the macro clock gates, the
# port buffers and the padding stay those of the flow, and the two repairs then run apart. Without it the
# input is a placed database, whose buffers are only traced.
if {$bare} {
    rename global_placement placement_with_repairs
    proc global_placement {args} {
        placement_with_repairs {*}$args -keep_resize_below_overflow 0
    }
    set ::env(STAGE_OUTPUT) [file join $report_dir placed]
    if {[info exists ::env(REPAIR_HOOKS)]} {
        source $::env(REPAIR_HOOKS)
    }
    source [file join [file dirname [info script]] global_place.tcl]
} else {
    source [file join [file dirname [info script]] open.tcl]
}

proc cell_area {inst} {
    set master [$inst getMaster]
    expr {[$master getWidth] * [$master getHeight] / double($::dbu * $::dbu)}
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            return $bterm
        }
    }
    return NULL
}

proc pin_name {term} {
    if {[string match *dbBTerm* $term]} {
        return [$term getName]
    }
    return "[[$term getInst] getName]/[[$term getMTerm] getName]"
}

proc input_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            return [$iterm getNet]
        }
    }
    return NULL
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            return [$iterm getNet]
        }
    }
    return NULL
}

proc term_center {term} {
    if {[string match *dbBTerm* $term]} {
        set box [$term getBBox]
    } else {
        set box [[$term getInst] getBBox]
    }
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}

# NET TABLE
# Every net with a driver: driver pin, net, loads and half-perimeter of its pins in um; and the driver of
# each load pin
proc write_nets {path load_path} {
    set out [open $path w]
    set load_out [open $load_path w]
    puts $load_out "pin\tdriver"
    puts $out "driver\tnet\tdriver_cell\tloads\thpwl_um"
    foreach net [$::block getNets] {
        if {[$net getSigType] ne "SIGNAL"} continue
        set driver [driver_of $net]
        if {$driver eq "NULL"} continue
        set loads 0
        lassign [term_center $driver] x1 y1
        set x2 $x1
        set y2 $y1
        foreach iterm [$net getITerms] {
            if {$iterm eq $driver || ![$iterm isInputSignal]} continue
            incr loads
            lassign [term_center $iterm] x y
            set x1 [expr {min($x1, $x)}]
            set x2 [expr {max($x2, $x)}]
            set y1 [expr {min($y1, $y)}]
            set y2 [expr {max($y2, $y)}]
        }
        foreach bterm [$net getBTerms] {
            if {$bterm eq $driver} continue
            incr loads
        }
        foreach iterm [$net getITerms] {
            if {$iterm ne $driver && [$iterm isInputSignal]} {
                puts $load_out "[pin_name $iterm]\t[pin_name $driver]"
            }
        }
        set cell [expr {[string match *dbBTerm* $driver] ? "port" : [[[$driver getInst] getMaster] getName]}]
        puts $out [format "%s\t%s\t%s\t%d\t%.2f" [pin_name $driver] [$net getName] $cell $loads [expr {$x2 - $x1 + $y2 - $y1}]]
    }
    close $out
    close $load_out
}

proc masters {} {
    set result {}
    foreach inst [$::block getInsts] {
        dict set result [$inst getName] [[$inst getMaster] getName]
    }
    return $result
}

proc report_state {label} {
    estimate_parasitics -placement
    set buffers 0
    set area 0.0
    foreach inst [$::block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] ne "CORE"} continue
        set area [expr {$area + [cell_area $inst]}]
    }
    puts [format "repair state %s: core cell area %.1f um2" $label $area]
    report_worst_slack -max
    report_tns
}

# REPAIRS BY STEP
# A cell that a step adds is put down under that step's name; a cell that it swaps, as sized.
set stage_of {}
set sized_in {}
if {$bare} {
    report_state placed
    report_check_types -max_slew -max_capacitance -max_fanout -violators > [file join $report_dir checks_placed.txt]
    write_nets [file join $report_dir nets_placed.tsv] [file join $report_dir loads_placed.tsv]

    set before [masters]
    foreach {step command} {design repair_design timing {repair_timing -setup}} {
        {*}$command
        set after [masters]
        dict for {name master} $after {
            if {![dict exists $before $name]} {
                dict set stage_of $name $step
            } elseif {[dict get $before $name] ne $master} {
                dict lappend sized_in $step $name
            }
        }
        set before $after
        report_state $step
    }
    dict for {step names} $sized_in {
        puts "repair sized in $step: [llength $names] cells"
    }
    report_check_types -max_slew -max_capacitance -max_fanout -violators > [file join $report_dir checks_repaired.txt]
}

# SERVED NETS
# A repair cell serves the root net of the first driver, traced back through repair cells, that is not
# one: a cell of the netlist or an input port.
proc is_repair {inst} {
    if {[dict exists $::stage_of [$inst getName]]} {
        return 1
    }
    regexp {^((rebuffer|load_slew|split|wire)\d+|(input|output)\d+)$} [$inst getName]
}

proc root_of {inst} {
    set seen 0
    while {[incr seen] < 1000} {
        set net [input_net $inst]
        if {$net eq "NULL"} {
            return NULL
        }
        set driver [driver_of $net]
        if {$driver eq "NULL" || [string match *dbBTerm* $driver] || ![is_repair [$driver getInst]]} {
            return $driver
        }
        set inst [$driver getInst]
        # A tie cell that repair split off has no input and is a root of its own.
        if {[input_net $inst] eq "NULL"} {
            return $driver
        }
    }
    return NULL
}

proc stage_name {inst} {
    set name [$inst getName]
    if {[dict exists $::stage_of $name]} {
        return [dict get $::stage_of $name]
    }
    if {[regexp {^(input|output)\d+$} $name]} {
        return port
    }
    return placed
}

# Leaf loads of one cell or root: the pins on its output net that are no repair cells
proc leaf_loads {net driver} {
    set leaves {}
    foreach iterm [$net getITerms] {
        if {$iterm eq $driver || ![$iterm isInputSignal]} continue
        if {[is_repair [$iterm getInst]]} continue
        lappend leaves $iterm
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} {
            lappend leaves $bterm
        }
    }
    return $leaves
}

set roots {}
set leaves_of {}
set cells_out [open [file join $report_dir repair_cells.tsv] w]
puts $cells_out "cell\tmaster\tarea_um2\tstage\troot"
foreach inst [$block getInsts] {
    if {![is_repair $inst]} continue
    set root [root_of $inst]
    if {$root eq "NULL"} {
        set root_name none
    } else {
        set root_name [pin_name $root]
        dict set roots $root_name $root
        set net [output_net $inst]
        if {$net ne "NULL"} {
            dict lappend leaves_of $root_name {*}[leaf_loads $net [lindex [$inst getITerms] 0]]
        }
    }
    puts $cells_out [format "%s\t%s\t%.4f\t%s\t%s" [$inst getName] [[$inst getMaster] getName] [cell_area $inst] \
        [stage_name $inst] $root_name]
}
close $cells_out

set roots_out [open [file join $report_dir roots.tsv] w]
puts $roots_out "root\tnet\tdriver_cell\tunit\tload_unit\tdirect_loads\tleaf_loads\tspan_um"
dict for {root_name root} $roots {
    set net [$root getNet]
    set direct [leaf_loads $net $root]
    set leaves [concat $direct [expr {[dict exists $leaves_of $root_name] ? [dict get $leaves_of $root_name] : {}}]]
    lassign [term_center $root] x1 y1
    set x2 $x1
    set y2 $y1
    foreach leaf $leaves {
        lassign [term_center $leaf] x y
        set x1 [expr {min($x1, $x)}]
        set x2 [expr {max($x2, $x)}]
        set y1 [expr {min($y1, $y)}]
        set y2 [expr {max($y2, $y)}]
    }
    # Gates of the flat netlist have made-up names, so a net takes the unit of most of its registers, or
    # of the registers one gate further on.
    set counts {}
    foreach leaf $leaves {
        if {[string match *dbBTerm* $leaf]} {
            dict incr counts port
        } elseif {[regexp {^(u_[a-z]+)\.} [[$leaf getInst] getName] -> unit]} {
            dict incr counts $unit
        }
    }
    if {![dict size $counts]} {
        foreach leaf $leaves {
            if {[string match *dbBTerm* $leaf]} continue
            set next [output_net [$leaf getInst]]
            if {$next eq "NULL"} continue
            foreach iterm [$next getITerms] {
                if {[$iterm isInputSignal] && [regexp {^(u_[a-z]+)\.} [[$iterm getInst] getName] -> unit]} {
                    dict incr counts $unit
                }
            }
        }
    }
    set load_unit -
    set most 0
    dict for {unit count} $counts {
        if {$count > $most} {
            set load_unit $unit
            set most $count
        }
    }
    if {[string match *dbBTerm* $root]} {
        set cell port
        set unit port
    } else {
        set cell [[[$root getInst] getMaster] getName]
        set unit [expr {[regexp {^(u_[a-z]+)\.} [[$root getInst] getName] -> unit] ? $unit : "-"}]
    }
    puts $roots_out [format "%s\t%s\t%s\t%s\t%s\t%d\t%d\t%.2f" $root_name [$net getName] $cell $unit $load_unit [llength $direct] \
        [llength $leaves] [expr {$x2 - $x1 + $y2 - $y1}]]
}
close $roots_out
if {!$bare} {
    report_state as_placed
}
puts "repair cells traced: [dict size $roots] root nets"
