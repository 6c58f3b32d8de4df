# LIBRARIES AND DESIGN
foreach lib $::env(ERROR_HOLD_LIBS) {
    read_liberty $lib
}
foreach lef $::env(LEF_FILES) {
    read_lef $lef
}
set input $::env(ERROR_HOLD_INPUT)
if {[file extension $input] eq ".def"} {
    read_def $input
} else {
    read_verilog $input
    link_design $::env(ERROR_HOLD_TOP)
}
set block [ord::get_db_block]

# CLOCK TREE
# The tree is taken as built when buffers or inverters hang on the clock port, and the clocks are then
# propagated through it, as the constraints do after clock tree synthesis.
set clock_cells [get_fanout -from [get_ports clk] -levels 1 -only_cells]
set tree_cells [lsearch -all -inline -regexp [lmap cell $clock_cells { get_property $cell ref_name }] {^(CLKBUF|BUF|INV|CKINV|HB)}]
if {[llength $tree_cells]} {
    set ::clock_tree_built 1
}
read_sdc $::env(ERROR_HOLD_SDC)

# PARASITICS
source $::env(PLATFORM_DIR)/setRC.tcl
set routed_nets 0
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
        incr routed_nets
    }
}
if {[info exists ::env(ERROR_HOLD_SPEF)] && $::env(ERROR_HOLD_SPEF) ne ""} {
    read_spef $::env(ERROR_HOLD_SPEF)
    set parasitics "read from $::env(ERROR_HOLD_SPEF)"
} elseif {$routed_nets} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(ERROR_HOLD_RULES)
    set spef $::env(ERROR_HOLD_WORK)/extracted_$::env(ERROR_HOLD_CORNER).spef
    file mkdir $::env(ERROR_HOLD_WORK)
    write_spef $spef
    read_spef $spef
    set parasitics "extracted from the routed wires of $routed_nets nets"
} elseif {[llength [$block getRows]]} {
    estimate_parasitics -placement
    set parasitics "estimated from placement"
} else {
    set parasitics "none, the netlist is not placed"
}

# PATHS THROUGH THE HOLD NET
set corner $::env(ERROR_HOLD_CORNER)
set hold_net [get_nets $::env(ERROR_HOLD_NET)]
set period [get_property [get_clocks clk] period]
set faults {}
set cone [get_fanout -from $hold_net -endpoints_only -trace_arcs all]
set cone_names [lsort -unique [lmap pin $cone { get_full_name $pin }]]

set lines {}
lappend lines "Error-to-hold paths at the $corner corner"
lappend lines ""
lappend lines "database      $input"
lappend lines "constraints   $::env(ERROR_HOLD_SDC)"
lappend lines "parasitics    $parasitics"
lappend lines "clock         [expr {[info exists ::clock_tree_built] ? "propagated through the tree" : "ideal, no tree in the database"}]"
lappend lines "period        [format %.1f $period] ps"
lappend lines "hold net      [get_full_name $hold_net], [llength $cone_names] endpoints in its fan-out"

# Each endpoint needs one timed path through the hold net, captured one period after launch for setup and
# at the launch edge for hold; anything else is a false path, a multicycle path or a path delay.
proc paths_of {side} {
    global hold_net cone_names period faults lines
    set ends [find_timing_paths -through $hold_net -path_delay $side -group_path_count 1000000 \
                  -endpoint_path_count 1 -unique_paths_to_endpoint -sort_by_slack]
    set check [expr {$side eq "max" ? "setup" : "hold"}]
    set capture [expr {$side eq "max" ? $period : 0.0}]
    set timed {}
    set starts {}
    set excepted {}
    foreach end $ends {
        set endpoint [get_full_name [get_property $end endpoint]]
        dict set timed $endpoint 1
        dict set starts [regsub {/[^/]+$} [get_full_name [get_property $end startpoint]] ""] 1
        set capture_time [expr {[$end target_clk_time] * 1e12}]
        if {[$end is_unconstrained] || [$end is_path_delay] || abs($capture_time - $capture) > 0.01} {
            lappend excepted "$endpoint (captured at [format %.1f $capture_time] ps)"
        }
    }
    set untimed [lmap name $cone_names { expr {[dict exists $timed $name] ? [continue] : $name} }]
    set outside [lmap start [dict keys $starts] { expr {[string match $::env(ERROR_HOLD_START) $start] ? [continue] : $start} }]

    lappend lines ""
    lappend lines "[string totitle $check]"
    lappend lines "  endpoints timed            [dict size $timed] of [llength $cone_names]"
    lappend lines "  registers starting them   [dict size $starts]"
    if {[llength $outside]} {
        lappend lines "  not matching $::env(ERROR_HOLD_START)  [llength $outside] ([lrange $outside 0 2])"
    }
    lappend lines ""
    lappend lines [format "  %4s  %9s  %9s  %9s  %-36s  %s" rank "slack ps" "arrival" "required" startpoint endpoint]
    set rank 0
    foreach end [lrange $ends 0 9] {
        incr rank
        lappend lines [format "  %4d  %9.1f  %9.1f  %9.1f  %-36s  %s" $rank [get_property $end slack] \
                           [get_property $end arrival] [get_property $end required] \
                           [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
    }

    if {![llength $ends]} {
        lappend faults "$check: no timed path through [get_full_name $hold_net]"
    } elseif {[get_property [lindex $ends 0] slack] < 0} {
        lappend faults "$check: negative slack [format %.1f [get_property [lindex $ends 0] slack]] ps at [get_full_name [get_property [lindex $ends 0] endpoint]]"
    }
    if {[llength $untimed]} {
        lappend faults "$check: endpoints left untimed by an exception: [llength $untimed] ([lrange $untimed 0 2])"
    }
    if {[llength $excepted]} {
        lappend faults "$check: paths under a multicycle or delay exception: [llength $excepted] ([lrange $excepted 0 2])"
    }
    return [lindex $ends 0]
}

set worst_setup [paths_of max]
set worst_hold [paths_of min]

# VERDICT
lappend lines ""
foreach fault $faults {
    lappend lines "FAIL $fault"
}
if {[llength $faults]} {
    lappend lines "error-to-hold at $corner: [llength $faults] faults"
} else {
    lappend lines "error-to-hold at $corner: met in one cycle with no exception"
}

file mkdir [file dirname $::env(ERROR_HOLD_REPORT)]
set report [open $::env(ERROR_HOLD_REPORT) w]
puts $report [join $lines \n]
close $report
puts [join $lines \n]

# The worst path of each check in full, below the table.
if {$worst_setup ne ""} {
    report_checks -through $hold_net -path_delay max -fields {fanout cap slew} -digits 1 >> $::env(ERROR_HOLD_REPORT)
}
if {$worst_hold ne ""} {
    report_checks -through $hold_net -path_delay min -fields {fanout cap slew} -digits 1 >> $::env(ERROR_HOLD_REPORT)
}

if {[llength $faults]} {
    exit 1
}
