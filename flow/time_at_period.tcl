proc fail {message} {
    puts stderr "time_at_period: $message"
    exit 1
}

# INPUTS
foreach name {LIB_FILES TIMING_DB TIMING_SDC TIMING_SPEF TIMING_REPORT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name is not set"
    }
}
foreach file [list {*}$::env(LIB_FILES) $::env(TIMING_DB) $::env(TIMING_SDC) $::env(TIMING_SPEF)] {
    if {![file isfile $file]} {
        fail "no file $file"
    }
}

# LIBRARIES AND DESIGN
foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}
read_db $::env(TIMING_DB)

# CONSTRAINTS
# The functional mode as sign-off times it: the clock propagated through the built tree, and the scan
# enable held low. The layout stages leave it free, which adds the scan-enable paths.
set ::clock_tree_built 1
read_sdc $::env(TIMING_SDC)

# PARASITICS
# The SPEF must be the extraction of this very database. Drivers without parasitics are allowed only on nets
# that have no load, such as the unused carry outputs of full adders.
read_spef $::env(TIMING_SPEF)
tee -quiet -variable annotation {report_parasitic_annotation -report_unannotated}
set unannotated ""
set listed 0
set loaded {}
foreach line [split $annotation \n] {
    if {[regexp {^Found ([0-9]+) unannotated drivers} $line -> unannotated]} continue
    if {[regexp {^Found ([0-9]+) partially unannotated drivers} $line -> partial]} {
        if {$partial} {
            fail "$partial drivers have parasitics in part only"
        }
        continue
    }
    set name [string trim $line]
    if {$name eq ""} continue
    set pin [get_pins -quiet $name]
    if {![llength $pin]} {
        set pin [get_ports -quiet $name]
    }
    if {![llength $pin]} {
        fail "no pin $name in the list of drivers without parasitics"
    }
    incr listed
    set net [get_nets -quiet -of_objects $pin]
    if {[llength $net] && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
        lappend loaded $name
    }
}
if {$unannotated eq "" || $listed != $unannotated} {
    fail "the drivers without parasitics were not all listed"
}
if {[llength $loaded]} {
    fail "[llength $loaded] loaded nets have no parasitics in $::env(TIMING_SPEF), first [lindex $loaded 0]"
}

# PATH CLASSES
# An endpoint is classed by its register, and where that names no class, by the start of its worst path.
# Input and output ports and the checkpoint macros take their paths whatever the registers. The flags start
# the error_hold net, so a path from them counts with the checkers.
set classes {
    multiplier "multiplier tree"
    aligner    "aligner and addend"
    normalize  "normalize and round"
    checkers   "checkers and error_hold"
    ports      "port paths"
    macros     "macro paths"
    other      "other"
}
set end_patterns {
    checkers   {^u_flags\. ^u_cfg\.fir_ ^u_fma\.[a-z0-9]+_parity_error}
    aligner    {^u_fma\.ad_ ^u_fma\.m2_aligned}
    normalize  {^u_fma\.nr_ ^u_fma\.ck_[a-z_]*parity ^u_fma\.ck_(result|flags|status)}
    multiplier {^u_fma\.m1_ ^u_fma\.m2_}
}
set start_patterns {
    checkers   {^u_flags\.}
    aligner    {^u_fma\.ad_ ^u_fma\.m2_aligned}
    normalize  {^u_fma\.nr_}
    multiplier {^u_fma\.m1_ ^u_fma\.m2_}
}
set macro_pattern {^u_ckpt\.[^.]+\.u_macro$}

proc instance_name {pin} {
    if {[$pin is_top_level_port]} {
        return ""
    }
    get_full_name [$pin instance]
}

proc match_class {name patterns} {
    foreach {class list} $patterns {
        foreach pattern $list {
            if {[regexp $pattern $name]} {
                return $class
            }
        }
    }
    return ""
}

proc path_class {start end} {
    if {[$start is_top_level_port] || [$end is_top_level_port]} {
        return ports
    }
    set start_name [instance_name $start]
    set end_name [instance_name $end]
    if {[regexp $::macro_pattern $start_name] || [regexp $::macro_pattern $end_name]} {
        return macros
    }
    set class [match_class $end_name $::end_patterns]
    if {$class eq ""} {
        set class [match_class $start_name $::start_patterns]
    }
    expr {$class eq "" ? "other" : $class}
}

# The register without its bit index and the synthesis suffix, for the table by register
proc family {pin} {
    set name [instance_name $pin]
    if {$name eq ""} {
        return [regsub {\[[0-9]+\]$} [get_full_name $pin] {}]
    }
    regsub {\$.*$} [regsub -all {\[[0-9]+\]} $name {}] {}
}

# ENDPOINTS
# The worst path to every constrained endpoint at once. An endpoint in more than one path group keeps its
# worst path.
set ends {}
foreach path [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    set end [get_property $path endpoint]
    set name [get_full_name $end]
    set slack [get_property $path slack]
    if {[dict exists $ends $name] && [lindex [dict get $ends $name] 0] <= $slack} continue
    set start [get_property $path startpoint]
    dict set ends $name [list $slack [get_full_name $start] [path_class $start $end] [family $end] $start $end]
}
if {![dict size $ends]} {
    fail "no constrained endpoint"
}
set ranked [lsort -real -index 1 [lmap {name data} $ends {list $name [lindex $data 0]}]]

# CLASS TOTALS
set failing 0
set total 0.0
set worst {}
foreach class [dict keys $classes] {
    dict set count $class 0
    dict set class_failing $class 0
    dict set class_total $class 0.0
}
set families {}
dict for {name data} $ends {
    lassign $data slack start_name class family start end
    dict incr count $class
    if {![dict exists $worst $class] || $slack < [lindex [dict get $worst $class] 0]} {
        dict set worst $class [list $slack $start $end]
    }
    if {$slack >= 0} continue
    incr failing
    set total [expr {$total + $slack}]
    dict incr class_failing $class
    dict set class_total $class [expr {[dict get $class_total $class] + $slack}]
    set key [list $class $family]
    if {![dict exists $families $key]} {
        dict set families $key [list 0 $slack]
    }
    lassign [dict get $families $key] number least
    dict set families $key [list [incr number] [expr {min($least, $slack)}]]
}
if {$failing != [sta::endpoint_violation_count max]} {
    fail "$failing failing endpoints found against [sta::endpoint_violation_count max] counted by the timer"
}
foreach class [dict keys $classes] {
    if {![dict get $count $class]} {
        fail "no endpoint in the class [dict get $classes $class]"
    }
}

# REPORT
set report [open $::env(TIMING_REPORT) w]
proc out {{line ""}} {
    puts $::report $line
}

out "SUMMARY"
out [format "%-14s %s" layout $::env(TIMING_DB)]
out [format "%-14s %s" parasitics $::env(TIMING_SPEF)]
out [format "%-14s %s, period %.1f ps" constraints $::env(TIMING_SDC) [get_property [get_clocks clk] period]]
out [format "%-14s %d files" libraries [llength $::env(LIB_FILES)]]
out [format "%-14s %.1f ps" WNS [sta::time_sta_ui [sta::worst_slack_cmd max]]]
out [format "%-14s %.1f ps" TNS [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
out [format "%-14s %d of %d" failing $failing [dict size $ends]]
out

out "WORST ENDPOINTS"
out [format "%9s  %-12s %-48s %s" slack class endpoint startpoint]
foreach item [lrange $ranked 0 19] {
    lassign $item name slack
    lassign [dict get $ends $name] slack start_name class
    out [format "%9.1f  %-12s %-48s %s" $slack $class $name $start_name]
}
out

out "FAILING ENDPOINTS BY CLASS"
out [format "%-12s %-26s %8s %10s %12s %10s" class "" failing worst TNS endpoints]
dict for {class title} $classes {
    out [format "%-12s %-26s %8d %10.1f %12.1f %10d" $class $title [dict get $class_failing $class] \
        [lindex [dict get $worst $class] 0] [dict get $class_total $class] [dict get $count $class]]
}
out [format "%-12s %-26s %8d %10s %12.1f %10d" all "" $failing "" $total [dict size $ends]]
out

out "FAILING ENDPOINTS BY REGISTER"
out [format "%-12s %-44s %8s %10s" class register failing worst]
set rows [lmap {key data} $families {list {*}$key {*}$data}]
foreach row [lsort -real -index 3 $rows] {
    out [format "%-12s %-44s %8d %10.1f" {*}$row]
}
if {![llength $rows]} {
    out "none"
}
out

out "WORST PATH BY CLASS"
dict for {class title} $classes {
    lassign [dict get $worst $class] slack start end
    tee -quiet -variable path [list report_checks -path_delay max -from $start -to $end -format full_clock_expanded \
        -fields {slew cap fanout} -digits 1 -no_line_splits]
    if {![regexp {slack \((VIOLATED|MET)\)} $path]} {
        fail "no path report for the class $title"
    }
    out "== $class: $title"
    out [string trim $path \n]
    out
}

out "FAILING ENDPOINTS"
out [format "%9s  %-12s %-48s %s" slack class endpoint startpoint]
foreach item $ranked {
    lassign $item name slack
    if {$slack >= 0} break
    lassign [dict get $ends $name] slack start_name class
    out [format "%9.1f  %-12s %-48s %s" $slack $class $name $start_name]
}
if {!$failing} {
    out "none"
}
close $report

# SUMMARY FOR THE LOG
puts [format "at period: WNS %.1f ps, TNS %.1f ps, %d of %d endpoints failing" \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] $failing [dict size $ends]]
dict for {class title} $classes {
    puts [format "at period: %-12s %5d failing, worst %8.1f ps" $class [dict get $class_failing $class] \
        [lindex [dict get $worst $class] 0]]
}
