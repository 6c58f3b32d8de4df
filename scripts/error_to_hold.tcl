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
file mkdir $::env(ERROR_HOLD_WORK)
if {[info exists ::env(ERROR_HOLD_SPEF)] && $::env(ERROR_HOLD_SPEF) ne ""} {
    read_spef $::env(ERROR_HOLD_SPEF)
    set parasitics "read from $::env(ERROR_HOLD_SPEF)"
} elseif {$routed_nets} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(ERROR_HOLD_RULES)
    set spef $::env(ERROR_HOLD_WORK)/extracted_$::env(ERROR_HOLD_CORNER).spef
    write_spef $spef
    read_spef $spef
    set parasitics "extracted from the routed wires of $routed_nets nets"
} elseif {[llength [$block getRows]]} {
    estimate_parasitics -placement
    set parasitics "estimated from placement"
} else {
    set parasitics "none, the netlist is not placed"
}

# EXCEPTIONS IN THE CONSTRAINTS
# Listed in the header only. Each path below is judged by its own capture time.
set written_sdc $::env(ERROR_HOLD_WORK)/constraints_$::env(ERROR_HOLD_CORNER).sdc
write_sdc -no_timestamp $written_sdc
set input_file [open $written_sdc]
set exception_lines [lsearch -all -inline -regexp [split [regsub -all {\\\n\s*} [read $input_file] " "] \n] \
                         {^(set_false_path|set_multicycle_path|set_max_delay|set_min_delay|set_disable_timing|set_clock_groups)}]
close $input_file

# FLAG REGISTERS AND THEIR FAN-OUT
# Synthesis merges the hold into the gates that read it, and repair renames its nets, so the cone is
# followed from the flag registers themselves.
set corner $::env(ERROR_HOLD_CORNER)
set period [get_property [get_clocks clk] period]
set faults {}
set flag_cells [lmap cell [all_registers -cells] { expr {[string match $::env(ERROR_HOLD_START) [get_full_name $cell]] ? $cell : [continue]} }]
set cone {}
if {[llength $flag_cells]} {
    set cone [get_fanout -from [get_pins -of_objects $flag_cells -filter "direction == output"] -endpoints_only -trace_arcs all]
} else {
    lappend faults "no register matches $::env(ERROR_HOLD_START)"
}
# A gate output that drives nothing ends the fan-out but is no endpoint. The ECO of release 1.1 leaves
# the old drivers of the nets that it moves in place, without loads.
set dead_ends 0
set cone [lmap pin $cone {
    if {[get_property $pin direction] eq "output" && ![$pin is_top_level_port]} {
        incr dead_ends
        continue
    }
    set pin
}]
set cone_names [lsort -unique [lmap pin $cone { get_full_name $pin }]]
set data_pin_objects {}
foreach pin [all_registers -data_pins] {
    dict set data_pin_objects [get_full_name $pin] $pin
}

# CLOCK GATE ENABLES
# all_registers leaves out the integrated clock gates, so the inputs that the clock does not reach are
# taken from every other cell on the clock network.
set register_names {}
foreach cell [all_registers -cells] {
    dict set register_names [get_full_name $cell] 1
}
foreach cell [get_cells -of_objects [get_pins -hierarchical -filter "is_clock == 1 && direction == input" *]] {
    if {[dict exists $register_names [get_full_name $cell]]} {
        continue
    }
    foreach pin [get_pins -of_objects $cell -filter "direction == input && is_clock == 0"] {
        dict set data_pin_objects [get_full_name $pin] $pin
    }
}
set data_pins [lsort [dict keys $data_pin_objects]]

# ENDPOINT GROUPS
# Each group names its pins by regular expressions over full pin names. Every expression must match at
# least one data or clock gate enable pin, and every pin matched must lie in the fan-out of the flag
# registers.
set groups {
    ub_commit    "update buffer, commit (C2 valid)"     {{^u_ub\.c2_valid_q(\$\S*)?/D$}}
    ub_free      "update buffer, entry valid (free)"    {{^u_ub\.valid_q\[\d+\](\$\S*)?/D$}}
    ub_write     "update buffer, entry clock gates"     {{^u_ub\.g_entry\[\d+\]\.u_gate\.u_icg/ENA$}}
    ub_age       "update buffer, age order"             {{^u_ub\.g_age_row\[\d+\]\.g_age_pair\[\d+\]\.first_older_q(\$\S*)?/D$}}
    fpr_gates    "FPR copy, register clock gates"       {{^u_fpr\.g_bank\[\d\]\.g_register\[\d+\]\.u_(high|low)_gate\.u_icg/ENA$}}
    ram_t0_s0    "checkpoint macro t0 s0, ce, we, address" {{^u_ckpt\.u_ram_t0_s0\.u_macro/ce_in$} {^u_ckpt\.u_ram_t0_s0\.u_macro/we_in$}
                  {^u_ckpt\.u_ram_t0_s0\.u_macro/addr_in\[\d\]$}}
    ram_t0_s1    "checkpoint macro t0 s1, ce, we, address" {{^u_ckpt\.u_ram_t0_s1\.u_macro/ce_in$} {^u_ckpt\.u_ram_t0_s1\.u_macro/we_in$}
                  {^u_ckpt\.u_ram_t0_s1\.u_macro/addr_in\[\d\]$}}
    ram_t0_s2    "checkpoint macro t0 s2, ce, we, address" {{^u_ckpt\.u_ram_t0_s2\.u_macro/ce_in$} {^u_ckpt\.u_ram_t0_s2\.u_macro/we_in$}
                  {^u_ckpt\.u_ram_t0_s2\.u_macro/addr_in\[\d\]$}}
    ram_t0_s3    "checkpoint macro t0 s3, ce, we, address" {{^u_ckpt\.u_ram_t0_s3\.u_macro/ce_in$} {^u_ckpt\.u_ram_t0_s3\.u_macro/we_in$}
                  {^u_ckpt\.u_ram_t0_s3\.u_macro/addr_in\[\d\]$}}
    ram_t1_s0    "checkpoint macro t1 s0, ce, we, address" {{^u_ckpt\.u_ram_t1_s0\.u_macro/ce_in$} {^u_ckpt\.u_ram_t1_s0\.u_macro/we_in$}
                  {^u_ckpt\.u_ram_t1_s0\.u_macro/addr_in\[\d\]$}}
    ram_t1_s1    "checkpoint macro t1 s1, ce, we, address" {{^u_ckpt\.u_ram_t1_s1\.u_macro/ce_in$} {^u_ckpt\.u_ram_t1_s1\.u_macro/we_in$}
                  {^u_ckpt\.u_ram_t1_s1\.u_macro/addr_in\[\d\]$}}
    ram_t1_s2    "checkpoint macro t1 s2, ce, we, address" {{^u_ckpt\.u_ram_t1_s2\.u_macro/ce_in$} {^u_ckpt\.u_ram_t1_s2\.u_macro/we_in$}
                  {^u_ckpt\.u_ram_t1_s2\.u_macro/addr_in\[\d\]$}}
    ram_t1_s3    "checkpoint macro t1 s3, ce, we, address" {{^u_ckpt\.u_ram_t1_s3\.u_macro/ce_in$} {^u_ckpt\.u_ram_t1_s3\.u_macro/we_in$}
                  {^u_ckpt\.u_ram_t1_s3\.u_macro/addr_in\[\d\]$}}
    rf_valid     "pipeline valid, RF"                   {{^u_ports\.rf_valid(\$\S*)?/D$}}
    m1_valid     "pipeline valid, M1"                   {{^u_ctl\.m1_valid(\$\S*)?/D$}}
    m2_valid     "pipeline valid, M2"                   {{^u_ctl\.m2_valid(\$\S*)?/D$}}
    ad_valid     "pipeline valid, AD"                   {{^u_ctl\.ad_valid(\$\S*)?/D$}}
    nr_valid     "pipeline valid, NR"                   {{^u_ctl\.nr_valid(\$\S*)?/D$}}
    ck_valid     "pipeline valid, CK"                   {{^u_ctl\.ck_valid(\$\S*)?/D$}}
    wb_valid     "pipeline valid, WB"                   {{^u_ctl\.wb_valid(\$\S*)?/D$}}
    result_valid "pipeline valid, result"               {{^u_ctl\.result_valid(\$\S*)?/D$}}
    result_gate  "result register clock gate"           {{^u_ctl\.u_result_gate\.u_icg/ENA$}}
    cfg_write    "configuration write, mask and inject" {{^u_cfg\.(check_mask\[\d+\]|write_mask|inject\[\d+\])(\$\S*)?/D$}}
    c1_valid     "completion valid, C1"                 {{^u_ports\.c1_valid(\$\S*)?/D$}}
    port_valid   "west port valid"                      {{^u_ports\.port_valid(\$\S*)?/D$}}
    write_valid  "west port write valid"                {{^u_ports\.write_valid(\$\S*)?/D$}}
    issue_ready  "ready, issue"                         {{^u_ports\.issue_ready(\$\S*)?/D$}}
    compl_ready  "ready, completion"                    {{^u_ports\.compl_ready(\$\S*)?/D$}}
    load_ready   "ready, load"                          {{^u_ports\.load_ready(\$\S*)?/D$}}
    vec_ready    "ready, vector"                        {{^u_ports\.vec_ready(\$\S*)?/D$}}
}

# A build with a clock gate in front of each macro names the gates' enables as groups of their own.
if {[info exists ::env(ERROR_HOLD_MACRO_GATES)] && $::env(ERROR_HOLD_MACRO_GATES)} {
    foreach thread {0 1} {
        foreach slice {0 1 2 3} {
            lappend groups ram_t${thread}_s${slice}_gate "checkpoint macro t$thread s$slice, clock gate" \
                [list "^u_ckpt\\.u_ram_t${thread}_s${slice}\\.u_gate\\.u_icg/ENA\$"]
        }
    }
}

# A build may name groups of its own in a Tcl file that appends to the list (ERROR_HOLD_EXTRA_GROUPS).
if {[info exists ::env(ERROR_HOLD_EXTRA_GROUPS)] && $::env(ERROR_HOLD_EXTRA_GROUPS) ne ""} {
    source $::env(ERROR_HOLD_EXTRA_GROUPS)
}

# PATH SEARCH
# Each endpoint needs a timed path, captured one period after launch for setup and at the launch edge for
# hold; anything else is a false path, a multicycle path or a path delay.
proc paths_to {side to per_endpoint args} {
    global period
    set ends [find_timing_paths {*}$args -to $to -path_delay $side -group_path_count 1000000 \
                  -endpoint_path_count $per_endpoint -unique_paths_to_endpoint -sort_by_slack]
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
    return [dict create ends $ends timed $timed starts $starts excepted [lsort -unique $excepted]]
}

proc path_row {end} {
    format "%9.1f  %-36s  %s" [get_property $end slack] [get_full_name [get_property $end startpoint]] \
        [get_full_name [get_property $end endpoint]]
}

set lines {}
lappend lines "Error-to-hold paths at the $corner corner"
lappend lines ""
lappend lines "database      $input"
lappend lines "constraints   $::env(ERROR_HOLD_SDC)"
lappend lines "exceptions    [expr {[llength $exception_lines] ? "[llength $exception_lines] in the constraints" : "none in the constraints"}]"
lappend lines "parasitics    $parasitics"
lappend lines "clock         [expr {[info exists ::clock_tree_built] ? "propagated through the tree" : "ideal, no tree in the database"}]"
lappend lines "period        [format %.1f $period] ps"
lappend lines "flags         [llength $flag_cells] registers matching $::env(ERROR_HOLD_START), [llength $cone_names] endpoints in their fan-out"
lappend lines "dead ends     $dead_ends gate outputs in the fan-out that drive nothing"
foreach line $exception_lines {
    lappend lines "  $line"
}

# EVERY ENDPOINT OF THE FLAGS
set worst {}
foreach side {max min} {
    set check [expr {$side eq "max" ? "setup" : "hold"}]
    set found {ends {} timed {} starts {} excepted {}}
    if {[llength $cone]} {
        set found [paths_to $side $cone 1 -from $flag_cells]
    }
    set ends [dict get $found ends]
    set timed [dict get $found timed]
    set untimed [lmap name $cone_names { expr {[dict exists $timed $name] ? [continue] : $name} }]
    set outside [lmap start [dict keys [dict get $found starts]] { expr {[string match $::env(ERROR_HOLD_START) $start] ? [continue] : $start} }]
    set excepted [dict get $found excepted]
    dict set worst $side [lindex $ends 0]

    lappend lines ""
    lappend lines "[string totitle $check] from the flags"
    lappend lines "  endpoints timed            [dict size $timed] of [llength $cone_names]"
    lappend lines "  registers starting them   [dict size [dict get $found starts]]"
    if {[llength $outside]} {
        lappend lines "  not matching $::env(ERROR_HOLD_START)  [llength $outside] ([join [lrange $outside 0 2] ", "])"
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
        lappend faults "$check: no timed path from $::env(ERROR_HOLD_START)"
    } elseif {[get_property [lindex $ends 0] slack] < 0} {
        lappend faults "$check: negative slack [format %.1f [get_property [lindex $ends 0] slack]] ps at [get_full_name [get_property [lindex $ends 0] endpoint]]"
    }
    if {[llength $untimed]} {
        lappend faults "$check: endpoints left untimed by an exception: [llength $untimed] ([join [lrange $untimed 0 2] ", "])"
    }
    if {[llength $excepted]} {
        lappend faults "$check: paths under a multicycle or delay exception: [llength $excepted] ([join [lrange $excepted 0 2] ", "])"
    }
}

# ONE SECTION FOR EACH GROUP
set summary {}
set sections {}
foreach {name title expressions} $groups {
    set matched {}
    foreach expression $expressions {
        set pins [lsearch -all -inline -regexp $data_pins $expression]
        if {![llength $pins]} {
            lappend faults "group $name: no pin matches $expression"
        }
        lappend matched {*}$pins
    }
    set matched [lsort -unique $matched]
    set reached [lmap pin $matched { expr {[lsearch -exact -sorted $cone_names $pin] >= 0 ? $pin : [continue]} }]
    set missed [lmap pin $matched { expr {[lsearch -exact -sorted $cone_names $pin] >= 0 ? [continue] : $pin} }]
    if {[llength $matched] && ![llength $reached]} {
        lappend faults "group $name: not in the fan-out of $::env(ERROR_HOLD_START)"
    } elseif {[llength $missed]} {
        lappend faults "group $name: [llength $missed] of [llength $matched] pins not in the fan-out of $::env(ERROR_HOLD_START) ([join [lrange $missed 0 2] ", "])"
    }

    lappend sections ""
    lappend sections "Group $name: $title"
    lappend sections "  pins [llength $matched], in the fan-out of the flags [llength $reached]"
    set worst_slack {}
    foreach side {max min} {
        set check [expr {$side eq "max" ? "setup" : "hold"}]
        set ends {}
        set timed {}
        set excepted {}
        if {[llength $reached]} {
            set found [paths_to $side [lmap pin $reached { dict get $data_pin_objects $pin }] 8 -from $flag_cells]
            set ends [dict get $found ends]
            set timed [dict get $found timed]
            set excepted [dict get $found excepted]
        }
        set untimed [lmap pin $reached { expr {[dict exists $timed $pin] ? [continue] : $pin} }]
        lappend sections "  $check  [dict size $timed] of [llength $reached] timed"
        foreach end [lrange $ends 0 2] {
            lappend sections "    [path_row $end]"
        }
        if {![llength $ends]} {
            lappend sections "    (empty)"
            lappend faults "group $name $check: empty section, no timed path from $::env(ERROR_HOLD_START)"
            lappend worst_slack "-"
            continue
        }
        set slack [get_property [lindex $ends 0] slack]
        lappend worst_slack [format %.1f $slack]
        if {$slack < 0} {
            lappend faults "group $name $check: negative slack [format %.1f $slack] ps at [get_full_name [get_property [lindex $ends 0] endpoint]]"
        }
        if {[llength $untimed]} {
            lappend faults "group $name $check: endpoints left untimed by an exception: [llength $untimed] ([join [lrange $untimed 0 2] ", "])"
        }
        if {[llength $excepted]} {
            lappend faults "group $name $check: paths under a multicycle or delay exception: [llength $excepted] ([join [lrange $excepted 0 2] ", "])"
        }
    }
    lappend summary [format "  %-13s  %4d  %7d  %9s  %9s" $name [llength $matched] [llength $reached] {*}$worst_slack]
}

lappend lines ""
lappend lines "Endpoint groups"
lappend lines ""
lappend lines [format "  %-13s  %4s  %7s  %9s  %9s" group pins reached "setup ps" "hold ps"]
lappend lines {*}$summary
lappend lines {*}$sections

# VERDICT
lappend lines ""
foreach fault $faults {
    lappend lines "FAIL $fault"
}
if {[llength $faults]} {
    lappend lines "error-to-hold at $corner: [llength $faults] faults"
} else {
    lappend lines "error-to-hold at $corner: every group reached, met in one cycle with no exception"
}

file mkdir [file dirname $::env(ERROR_HOLD_REPORT)]
set report [open $::env(ERROR_HOLD_REPORT) w]
puts $report [join $lines \n]
close $report
puts [join $lines \n]

# The worst path of each check in full, below the table.
if {[dict get $worst max] ne ""} {
    report_checks -from $flag_cells -path_delay max -fields {fanout cap slew} -digits 1 >> $::env(ERROR_HOLD_REPORT)
}
if {[dict get $worst min] ne ""} {
    report_checks -from $flag_cells -path_delay min -fields {fanout cap slew} -digits 1 >> $::env(ERROR_HOLD_REPORT)
}

if {[llength $faults]} {
    exit 1
}
