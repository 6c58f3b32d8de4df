# LIBRARIES AND DESIGN
foreach lib $::env(CLOCK_CHECK_LIBS) {
    read_liberty $lib
}
foreach lef $::env(LEF_FILES) {
    read_lef $lef
}
set input $::env(CLOCK_CHECK_INPUT)
if {[file extension $input] eq ".def"} {
    read_def $input
} else {
    read_verilog $input
    link_design $::env(CLOCK_CHECK_TOP)
}
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $::env(CLOCK_CHECK_SDC)

# PARASITICS
source $::env(PLATFORM_DIR)/setRC.tcl
set routed_nets 0
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
        incr routed_nets
    }
}
if {[info exists ::env(CLOCK_CHECK_SPEF)] && $::env(CLOCK_CHECK_SPEF) ne ""} {
    read_spef $::env(CLOCK_CHECK_SPEF)
    set parasitics "read from $::env(CLOCK_CHECK_SPEF)"
} elseif {$routed_nets} {
    # The timer takes extracted wires only from a SPEF file.
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(CLOCK_CHECK_RULES)
    write_spef $::env(CLOCK_CHECK_WORK)/extracted.spef
    read_spef $::env(CLOCK_CHECK_WORK)/extracted.spef
    set parasitics "extracted from the routed wires of $routed_nets nets"
} else {
    set parasitics "none, the netlist is not routed"
}

# CLOCK PINS
# Every input pin that a clock reaches, tree buffers, clock gates, registers and macros alike, at its worst
# transition.
set limit $::env(CLOCK_CHECK_LIMIT_PS)
set checked 0
set over {}
set worst {0 none}
set worst_macro {0 none}
set macro_pins {}
foreach pin [get_pins */*] {
    if {[get_property $pin direction] ne "input" || ![llength [get_property $pin clocks]]} continue
    incr checked
    set name [get_full_name $pin]
    set slew [get_property $pin slew_max]
    if {$slew eq ""} {
        puts "FAIL no transition at $name"
        lappend over [list $name none]
        continue
    }
    if {$slew > [lindex $worst 0]} {
        set worst [list $slew $name]
    }
    if {[[[$block findInst [get_full_name [get_property $pin instance]]] getMaster] isBlock]} {
        dict set macro_pins $name $slew
        if {$slew > [lindex $worst_macro 0]} {
            set worst_macro [list $slew $name]
        }
    }
    if {$slew > $limit} {
        lappend over [list $name $slew]
    }
}

# MACROS
# A macro whose clock pin no clock reaches would escape the check.
set faults {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] && [$iterm getSigType] ne "CLOCK"} continue
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] ne "CLOCK" && ![string match -nocase *clk* [$mterm getName]]} continue
        set name "[$inst getName]/[$mterm getName]"
        if {![dict exists $macro_pins $name]} {
            lappend faults "no clock reaches the macro clock pin $name"
        }
    }
}

# VERDICT
puts "parasitics: $parasitics"
puts [format "clock pins: %d checked, %d of them on macros, worst %.1f ps at %s" $checked [dict size $macro_pins] \
    [lindex $worst 0] [lindex $worst 1]]
if {[dict size $macro_pins]} {
    puts [format "macro clock pins: worst %.1f ps at %s" [lindex $worst_macro 0] [lindex $worst_macro 1]]
}
if {!$checked} {
    lappend faults "no clock pin found"
}
foreach item [lsort -real -decreasing -index 1 [lmap item $over { expr {[lindex $item 1] eq "none" ? [list [lindex $item 0] 1e9] : $item} }]] {
    lassign $item name slew
    lappend faults [format "%s at %.1f ps, over %s ps" $name $slew $limit]
}
foreach fault $faults {
    puts "FAIL $fault"
}
if {[llength $faults]} {
    exit 1
}
puts [format "clock transition at SS: every clock pin within %s ps, worst %.1f ps" $limit [lindex $worst 0]]
