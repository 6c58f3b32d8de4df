proc fail {message} {
    puts stderr "scaled macro timing: $message"
    exit 1
}

# INPUTS
foreach name {LIB_FILES EXTRACTION_RULES TIMING_DB TIMING_SDC TIMING_RELEASE TIMING_MODE TIMING_CORNER TIMING_WORK TIMING_PATH} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name is not set"
    }
}
foreach file [list {*}$::env(LIB_FILES) $::env(EXTRACTION_RULES) $::env(TIMING_DB) $::env(TIMING_SDC)] {
    if {![file isfile $file]} {
        fail "no file $file"
    }
}
set mode $::env(TIMING_MODE)
set corner $::env(TIMING_CORNER)

# LIBRARIES AND DESIGN
# One corner a session, as sign-off times it.
foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}
read_db $::env(TIMING_DB)

# CONSTRAINTS
# The mode as sign-off reads it: the clock propagated through the built tree, and in the functional mode
# the scan enable held low.
set ::clock_tree_built 1
read_sdc $::env(TIMING_SDC)

# PARASITICS
# The router's own extraction of this database. Drivers without parasitics are allowed only on nets that
# have no load, such as the unused carry outputs of full adders.
file mkdir $::env(TIMING_WORK)
set spef [file join $::env(TIMING_WORK) ${mode}_${corner}.spef]
extract_parasitics -ext_model_file $::env(EXTRACTION_RULES)
write_spef $spef
read_spef $spef
tee -quiet -variable annotation {report_parasitic_annotation -report_unannotated}
set unannotated ""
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
    if {![llength $pin]} continue
    set net [get_nets -quiet -of_objects $pin]
    if {[llength $net] && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
        lappend loaded $name
    }
}
if {$unannotated eq ""} {
    fail "the annotation report told no count of drivers without parasitics"
}
if {[llength $loaded]} {
    fail "[llength $loaded] loaded nets have no parasitics, first [lindex $loaded 0]"
}

# MACRO PINS
set macros [get_cells -quiet -filter "ref_name == fakeram_32x46" *]
if {[llength $macros] != 8} {
    fail "[llength $macros] checkpoint macros found, not 8"
}
set read_pins [get_pins -of_objects $macros -filter "direction == output"]
set write_pins {}
foreach pin [get_pins -of_objects $macros -filter "direction == input"] {
    if {[get_property $pin lib_pin_name] ne "clk"} {
        lappend write_pins $pin
    }
}

# WORST PATHS
# The worst path of a class, or of the whole block, as its slack and its path object.
proc worst_path {side args} {
    set worst {}
    foreach path [find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1 {*}$args] {
        set slack [get_property $path slack]
        if {![llength $worst] || $slack < [lindex $worst 0]} {
            set worst [list $slack $path]
        }
    }
    if {![llength $worst]} {
        fail "no $side path [join $args]"
    }
    return $worst
}

set figures {}
foreach side {max min} {
    lappend figures [lindex [worst_path $side] 0] [sta::endpoint_violation_count $side]
}
lassign [worst_path max -from $read_pins] read_setup read_path
lappend figures $read_setup [lindex [worst_path min -from $read_pins] 0]
foreach side {max min} {
    lappend figures [lindex [worst_path $side -to $write_pins] 0]
}

# REPORT
# One line of figures for the summary, and the worst setup path of the macro read class in full.
set start [get_property $read_path startpoint]
set end [get_property $read_path endpoint]
puts [format "scaled timing: %-7s %-5s %-6s %8.1f %7d %8.1f %7d %10.1f %10.1f %11.1f %11.1f  %s" $::env(TIMING_RELEASE) \
    $mode $corner {*}$figures [get_full_name $end]]
tee -quiet -variable report [list report_checks -path_delay max -from $start -to $end -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 -no_line_splits]
if {![regexp {slack \((VIOLATED|MET)\)} $report]} {
    fail "no report of the worst macro read path"
}
set output [open $::env(TIMING_PATH) w]
puts $output "== release $::env(TIMING_RELEASE), $mode at $corner: worst macro read path, [get_full_name $start] to [get_full_name $end]"
puts $output [string trim $report \n]
close $output
