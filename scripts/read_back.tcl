set part $::env(READ_BACK)
set top $::env(DESIGN_TOP)
set handoff $::env(HANDOFF)
set work $::env(HANDOFF_WORK)
set faults {}

proc read_text {file} {
    set input [open $file]
    set text [read $input]
    close $input
    return $text
}

proc overlaps {rect box} {
    lassign $rect x1 y1 x2 y2
    lassign $box bx1 by1 bx2 by2
    expr {$x1 < $bx2 && $x2 > $bx1 && $y1 < $by2 && $y2 > $by1}
}

proc area {rect} {
    lassign $rect x1 y1 x2 y2
    expr {wide($x2 - $x1) * ($y2 - $y1)}
}

# The DEF section between its opening keyword and END, as a list of statements.
proc def_section {file keyword} {
    set input [open $file]
    set statements {}
    set statement ""
    set inside 0
    while {[gets $input line] >= 0} {
        set line [string trim $line]
        if {!$inside} {
            set inside [string match "$keyword *" $line]
            continue
        }
        if {$line eq "END $keyword"} {
            break
        }
        append statement " $line"
        if {[string match "*;" $line]} {
            lappend statements [string trim $statement]
            set statement ""
        }
    }
    close $input
    return $statements
}

# Ports with their timing: for an input, the setup and hold that it needs against clk; for an output, its
# latest and earliest arrival after clk. Input and output delays are zero and the clock has no uncertainty,
# so slack gives these figures directly.
proc port_figures {period} {
    set figures {}
    foreach port [get_ports *] {
        set name [get_full_name $port]
        if {$name eq "clk"} continue
        set direction [get_property $port direction]
        if {$direction ni {input output}} continue
        set side [expr {$direction eq "output" ? "-to" : "-from"}]
        set late [find_timing_paths $side $port -path_delay max -group_path_count 1 -sort_by_slack]
        set early [find_timing_paths $side $port -path_delay min -group_path_count 1 -sort_by_slack]
        if {![llength $late] || ![llength $early]} {
            dict set figures $name [list $direction]
            continue
        }
        set late [lindex $late 0]
        set early [lindex $early 0]
        if {$direction eq "output"} {
            dict set figures $name [list $direction [get_property $late arrival] [get_property $early arrival]]
        } else {
            dict set figures $name [list $direction [expr {$period - [get_property $late slack]}] [expr {-[get_property $early slack]}]]
        }
    }
    return $figures
}

switch $part {
    lef {
        # ABSTRACT IN THE ROUTER
        read_lef $::env(LEF_FILES)
        read_lef $handoff/$top.lef
        set master [[ord::get_db] findMaster $top]
        set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
        set def $::env(READ_BACK_DEF)

        # Die, pins and keep-out from the final DEF
        set input [open $def]
        set head [read $input 4000]
        close $input
        regexp {UNITS DISTANCE MICRONS (\d+)} $head -> def_units
        regexp {DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $head -> die_x1 die_y1 die_x2 die_y2
        set scale [expr {double($dbu) / $def_units}]
        set die [lmap value [list $die_x1 $die_y1 $die_x2 $die_y2] { expr {round($value * $scale)} }]
        set def_pins {}
        foreach statement [def_section $def PINS] {
            regexp {^- (\S+)} $statement -> name
            set shapes {}
            foreach port [regexp -all -inline {\+ PORT.*?(?=\+ PORT|$)} $statement] {
                if {![regexp {\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)} $port -> x y orient]} {
                    lappend faults "pin $name: no placement in the DEF"
                    continue
                }
                if {$orient ne "N"} {
                    lappend faults "pin $name: orientation $orient is not read"
                    continue
                }
                foreach {- layer x1 y1 x2 y2} [regexp -all -inline {\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $port] {
                    lappend shapes [list $layer {*}[lmap value [list [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]] { expr {round($value * $scale)} }]]
                }
            }
            dict set def_pins $name [lsort $shapes]
        }
        set keepout {}
        set keepout_layers {}
        foreach statement [def_section $def BLOCKAGES] {
            if {[regexp {^- LAYER (\S+) .*RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $statement -> layer x1 y1 x2 y2]} {
                lappend keepout_layers $layer
                set keepout [lmap value [list $x1 $y1 $x2 $y2] { expr {round($value * $scale)} }]
            }
        }

        # The same in the abstract
        set size [list 0 0 [$master getWidth] [$master getHeight]]
        if {$size ne $die} {
            lappend faults "size [lrange $size 2 3] differs from the die [lrange $die 2 3]"
        }
        set lef_pins {}
        foreach mterm [$master getMTerms] {
            set shapes {}
            foreach mpin [$mterm getMPins] {
                foreach box [$mpin getGeometry] {
                    lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                }
            }
            dict set lef_pins [$mterm getName] [lsort $shapes]
        }
        set matched 0
        foreach name [lsort -unique [concat [dict keys $def_pins] [dict keys $lef_pins]]] {
            if {![dict exists $lef_pins $name]} {
                lappend faults "pin $name: in the DEF, not in the abstract"
            } elseif {![dict exists $def_pins $name]} {
                lappend faults "pin $name: in the abstract, not in the DEF"
            } elseif {[dict get $lef_pins $name] ne [dict get $def_pins $name]} {
                lappend faults "pin $name: abstract [dict get $lef_pins $name], DEF [dict get $def_pins $name]"
            } else {
                incr matched
            }
        }

        # Obstructions over the keep-out
        set covered {}
        set over {}
        foreach box [$master getObstructions] {
            set layer [[$box getTechLayer] getName]
            set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            dict incr covered $layer [area $rect]
            if {[llength $keepout] && [overlaps $rect $keepout]} {
                dict set over $layer 1
            }
        }
        if {![llength $keepout_layers]} {
            lappend faults "the DEF has no routing blockage for the keep-out"
        }
        set open_area [expr {[area $die] - [area $keepout]}]
        foreach layer $keepout_layers {
            if {[dict exists $over $layer]} {
                lappend faults "$layer is obstructed over the keep-out"
            }
            if {![dict exists $covered $layer] || [dict get $covered $layer] != $open_area} {
                lappend faults "$layer obstructions cover [expr {[dict exists $covered $layer] ? [dict get $covered $layer] : 0}] dbu2, not the die less the keep-out ($open_area)"
            }
        }
        set microns [lmap value $keepout { format %.3f [expr {$value / double($dbu)}] }]
        puts "abstract $handoff/$top.lef: [llength [dict keys $lef_pins]] pins, [expr {[$master getWidth] / double($dbu)}] x [expr {[$master getHeight] / double($dbu)}] um"
        puts "obstructed over the keep-out ([lrange $microns 0 1]) ([lrange $microns 2 3]): [join [lsort [dict keys $over]] { }]"
        foreach fault $faults {
            puts "FAIL lef: $fault"
        }
        if {![llength $faults]} {
            puts "read-back lef: $matched of [dict size $def_pins] pins at the DEF's places and layers, [join $keepout_layers { }] open over the keep-out and closed elsewhere"
        }
    }

    block {
        # ROUTED BLOCK AT ONE CORNER
        foreach lib $::env(HANDOFF_LIBS) {
            read_liberty $lib
        }
        read_db $::env(HANDOFF_DB)
        read_spef $::env(HANDOFF_SPEF)

        # The view's own constraints, with the port delays and the uncertainty taken out
        set sdc $work/arcs_$::env(HANDOFF_CORNER).sdc
        set output [open $sdc w]
        foreach line [split [read_text $::env(HANDOFF_VIEW_SDC)] \n] {
            if {![regexp {^(set_input_delay|set_output_delay|set_clock_uncertainty)} $line]} {
                puts $output $line
            }
        }
        puts $output "set_input_delay 0 -clock clk \[all_inputs -no_clocks\]"
        puts $output "set_output_delay 0 -clock clk \[all_outputs\]"
        close $output
        read_sdc $sdc
        set period [get_property [get_clocks clk] period]
        set figures [port_figures $period]

        set output [open $work/block_$::env(HANDOFF_CORNER).tcl w]
        puts $output [list set period $period]
        puts $output [list set load [lsort -unique [regexp -all -inline -line {^set_load -pin_load \S+} [read_text $sdc]]]]
        puts $output [list set case [lsearch -all -inline [split [read_text $sdc] \n] set_case_analysis*]]
        puts $output [list set derates [lsearch -all -inline -regexp [split [read_text $sdc] \n] {^set_timing_derate((?!get_lib_cells).)*$}]]
        puts $output [list set block $figures]
        close $output
        puts "block at $::env(HANDOFF_CORNER): [dict size $figures] ports timed"
    }

    lib {
        # TIMING VIEW AGAINST THE BLOCK
        set corner $::env(HANDOFF_CORNER)
        source $work/block_$corner.tcl
        read_liberty $handoff/${top}_$corner.lib

        # A one-instance top with the block's ports, taken from the hand-off netlist's header
        set input [open $handoff/$top.v]
        set declarations {}
        while {[gets $input line] >= 0} {
            if {[regexp {^\s*(input|output|inout)\s[^;]*;} $line]} {
                lappend declarations [string trim $line]
            } elseif {[llength $declarations]} {
                break
            }
        }
        close $input
        set names [lmap declaration $declarations { lindex [string trimright $declaration ";"] end }]
        set output [open $work/wrapper_$corner.v w]
        puts $output "module ${top}_top ([join $names {, }]);"
        foreach declaration $declarations {
            puts $output " $declaration"
        }
        puts $output " $top u_block ([join [lmap name $names { format ".%s(%s)" $name $name }] {, }]);"
        puts $output "endmodule"
        close $output
        read_verilog $work/wrapper_$corner.v
        link_design ${top}_top

        # The view holds its delays without derates, and its clock-tree arcs count only with a propagated
        # clock, so it is timed as the top would time it, with the block's own derates on it.
        create_clock -name clk -period $period [get_ports clk]
        set_propagated_clock [get_clocks clk]
        foreach line [concat $case $derates] {
            eval $line
        }
        set_input_delay 0 -clock clk [all_inputs -no_clocks]
        set_output_delay 0 -clock clk [all_outputs]
        foreach line $load {
            set_load [lindex $line end] [all_outputs]
        }
        set view [port_figures $period]

        # Differences beyond 1% or 0.5 ps, as sign-off allows between two builds of a view
        set compared 0
        set worst {0 {}}
        set rows {}
        foreach name [lsort -dictionary [dict keys $block]] {
            set expected [dict get $block $name]
            if {![dict exists $view $name]} {
                lappend faults "$name: not a pin of the view"
                continue
            }
            set seen [dict get $view $name]
            if {[llength $expected] != [llength $seen]} {
                lappend faults "$name: [expr {[llength $expected] > 1 ? "timed in the block, not in the view" : "timed in the view, not in the block"}]"
                continue
            }
            if {[llength $expected] == 1} continue
            incr compared
            foreach block_value [lrange $expected 1 2] view_value [lrange $seen 1 2] kind [expr {[lindex $expected 0] eq "output" ? {late early} : {setup hold}}] {
                set difference [expr {$view_value - $block_value}]
                if {abs($difference) > max(0.5, 0.01 * abs($block_value))} {
                    lappend faults "$name $kind: view [format %.1f $view_value] ps, block [format %.1f $block_value] ps"
                }
                if {abs($difference) > abs([lindex $worst 0])} {
                    set worst [list $difference "$name $kind"]
                }
            }
            lappend rows [format "  %-22s %-6s %9.1f %9.1f %9.1f %9.1f" $name [lindex $expected 0] {*}[lrange $expected 1 2] {*}[lrange $seen 1 2]]
        }
        puts [format "  %-22s %-6s %9s %9s %9s %9s" port kind "block 1" "block 2" "view 1" "view 2"]
        puts "  (inputs: setup and hold needed; outputs: latest and earliest arrival, ps)"
        puts [join $rows \n]
        foreach fault $faults {
            puts "FAIL $corner lib: $fault"
        }
        if {![llength $faults]} {
            puts "read-back $corner lib: $compared ports agree with the routed block within 1% or 0.5 ps, largest difference [format %.2f [lindex $worst 0]] ps ([lindex $worst 1])"
        }
    }

    netlist {
        # NETLIST, SPEF AND SDC IN A TIMING SESSION
        set mode $::env(HANDOFF_MODE)
        foreach lib $::env(HANDOFF_LIBS) {
            read_liberty $lib
        }
        read_verilog $handoff/$top.v
        link_design $top
        read_spef $handoff/$top.spef
        read_sdc $handoff/$top.$mode.sdc

        set worst {}
        check_setup -verbose > $work/check_setup_$mode.txt
        set unclean [string trim [read_text $work/check_setup_$mode.txt]]
        if {$unclean ne ""} {
            lappend faults "check_setup: [lindex [split $unclean \n] 0]"
        }
        foreach {side check} {max setup min hold} {
            set end [lindex [find_timing_paths -path_delay $side -group_path_count 1] 0]
            if {$end eq ""} {
                lappend faults "no $check path"
                continue
            }
            set slack [get_property $end slack]
            dict set worst $check [format %.1f $slack]
            if {$slack < 0} {
                lappend faults "$check slack [format %.1f $slack] ps at [get_full_name [get_property $end endpoint]]"
            }
        }
        report_checks -path_delay min_max -digits 1 > $work/checks_$mode.txt
        report_check_types -max_slew -max_capacitance -max_fanout -violators > $work/limits_$mode.txt
        set violations [regexp -all -line {\(VIOLATED\)} [read_text $work/limits_$mode.txt]]

        # Only physical cells may lack a timing model
        set unknown {}
        foreach cell [get_cells *] {
            if {[get_property $cell liberty_cell] in {"" NULL}} {
                dict incr unknown [get_property $cell ref_name]
            }
        }
        foreach master [dict keys $unknown] {
            if {![regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
                lappend faults "[dict get $unknown $master] instances of $master have no timing model"
            }
        }
        foreach fault $faults {
            puts "FAIL $mode sdc: $fault"
        }
        puts "cells without a timing model: [expr {[dict size $unknown] ? [join [lmap {master count} $unknown { list $master $count }] {, }] : "none"}]"
        puts "pins over a slew, capacitance or fanout limit: $violations ($work/limits_$mode.txt), judged by sign-off's electrical check"
        if {![llength $faults]} {
            puts "read-back $mode sdc: netlist, SPEF and SDC read, check_setup clean, worst setup [dict get $worst setup] ps and hold [dict get $worst hold] ps at SS, $violations pins over a limit"
        }
    }
}

if {[llength $faults]} {
    exit 1
}
