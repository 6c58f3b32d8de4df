# LIBRARIES AND DESIGN
foreach lib $::env(MACRO_CLOCK_LIBS) {
    read_liberty $lib
}
foreach lef $::env(LEF_FILES) {
    read_lef $lef
}
read_def $::env(MACRO_CLOCK_DEF)
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $::env(MACRO_CLOCK_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
if {[info exists ::env(MACRO_CLOCK_SPEF)] && $::env(MACRO_CLOCK_SPEF) ne ""} {
    read_spef $::env(MACRO_CLOCK_SPEF)
} else {
    # The timer takes extracted wires only from a SPEF file.
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(MACRO_CLOCK_RULES)
    write_spef [file rootname $::env(MACRO_CLOCK_REPORT)].spef
    read_spef [file rootname $::env(MACRO_CLOCK_REPORT)].spef
}

proc latency {pin} {
    get_property $pin arrival_max_rise
}

proc clock_pin_of {data_pin} {
    set cell [get_property $data_pin instance]
    if {[string match fakeram* [get_property $cell ref_name]]} {
        return ""
    }
    lindex [get_pins -of_objects $cell -filter "is_clock == 1 && direction == input"] 0
}

proc spread {pins} {
    set values [lsort -real [lmap pin $pins { latency $pin }]]
    if {![llength $values]} {
        return {none none 0}
    }
    list [lindex $values 0] [lindex $values end] [llength $values]
}

# MACROS
# The clock pin's latency and transition at SS, the gate's clock pin where there is one, and the latencies
# of the registers that launch the macro's address, data and enables and of those that take its read data.
set report [open $::env(MACRO_CLOCK_REPORT) w]
puts $report [format "%-28s %7s %6s %-20s %-20s %7s %17s %17s %8s %8s" Macro Clock Slew Driver Gate "Gate" \
    "Launch min-max" "Capture min-max" "In skew" "Out skew"]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set clock_pin [get_pins $name/clk]

    # The driver of the pin, and the clock gate above it through at most four buffers
    set driver [lindex [get_pins -of_objects [get_nets -of_objects $clock_pin] -filter "direction == output"] 0]
    set driver_cell [expr {$driver eq "" ? "none" : [get_property [get_property $driver instance] ref_name]}]
    set gate_cell "-"
    set gate_latency "-"
    set pin $driver
    for {set depth 0} {$depth < 5 && $pin ne ""} {incr depth} {
        set cell [get_property $pin instance]
        if {[string match ICG* [get_property $cell ref_name]]} {
            set gate_cell [get_property $cell ref_name]
            set gate_latency [format %.1f [latency [get_pins -of_objects $cell -filter "is_clock == 1"]]]
            break
        }
        set input [lindex [get_pins -of_objects $cell -filter "direction == input"] 0]
        set pin [expr {$input eq "" ? "" : [lindex [get_pins -of_objects [get_nets -of_objects $input] -filter "direction == output"] 0]}]
    }

    set inputs [get_pins -of_objects [get_cells $name] -filter "direction == input && is_clock == 0"]
    set launch {}
    foreach start [get_fanin -to $inputs -startpoints_only -flat] {
        if {[get_property $start is_port]} continue
        set pin [clock_pin_of $start]
        if {$pin ne ""} {
            lappend launch $pin
        }
    }
    set outputs [get_pins -of_objects [get_cells $name] -filter "direction == output"]
    set capture {}
    foreach end [get_fanout -from $outputs -endpoints_only -flat] {
        if {[get_property $end is_port]} continue
        set pin [clock_pin_of $end]
        if {$pin ne ""} {
            lappend capture $pin
        }
    }
    set macro_latency [latency $clock_pin]
    lassign [spread [lsort -unique $launch]] launch_min launch_max launch_count
    lassign [spread [lsort -unique $capture]] capture_min capture_max capture_count
    puts $report [format "%-28s %7.1f %6.1f %-20s %-20s %7s %8.1f-%-8.1f %8.1f-%-8.1f %8.1f %8.1f" $name $macro_latency \
        [get_property $clock_pin slew_max] [regsub {_ASAP7_75t} $driver_cell ""] [regsub {_ASAP7_75t} $gate_cell ""] \
        $gate_latency $launch_min $launch_max $capture_min $capture_max [expr {$macro_latency - $launch_min}] \
        [expr {$macro_latency - $capture_max}]]
}
puts $report ""
puts $report "Latencies and transitions in ps at SS. Driver is the cell on the macro's clock pin, gate the clock gate"
puts $report "above it and its clock pin's latency. In skew is the macro's clock less the earliest launching register's,"
puts $report "out skew the macro's clock less the latest capturing register's."
close $report
puts "macro clock report: $::env(MACRO_CLOCK_REPORT)"
