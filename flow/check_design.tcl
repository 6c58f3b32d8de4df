if {[info exists ::env(FLOW_SETTINGS)]} {
    source $::env(FLOW_SETTINGS)
} else {
    source [file join [file dirname [info script]] settings.tcl]
}
foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set faults {}

# CONSTRAINTS
# Every query of the constraints must find something; the queries are wrapped while they are read.
namespace eval ::query {}
set ::query::unmatched {}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename ::$command ::query::$command
    proc ::$command {args} [string map [list COMMAND $command] {
        set found [uplevel 1 [list ::query::COMMAND {*}$args]]
        if {![llength $found] && "-quiet" ni $args} {
            lappend ::query::unmatched "COMMAND $args"
        }
        return $found
    }]
}
read_sdc $::env(CHECK_SDC)
foreach query $::query::unmatched {
    lappend faults "constraint matches nothing: $query"
}

# ENDPOINTS
set report [file join $::env(CHECK_DIR) check_setup.txt]
check_setup -verbose > $report
set text [string trim [read [set channel [open $report]]]]
close $channel
if {$text ne ""} {
    lappend faults "check_setup: [lindex [split $text \n] 0]"
}

# MACROS
set core [$block getCoreArea]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set macros [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? $inst : [continue]} }]
foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend faults "macro $name is not fixed ([$inst getPlacementStatus])"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend faults "macro $name is not inside the core"
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid || $y % $grid} {
        lappend faults "macro $name is off the manufacturing grid"
    }
    foreach other $macros {
        if {$other eq $inst} continue
        set them [$other getBBox]
        if {[$box xMin] < [$them xMax] && [$them xMin] < [$box xMax] && [$box yMin] < [$them yMax] && [$them yMin] < [$box yMax]} {
            lappend faults "macro $name overlaps [$other getName]"
        }
    }
    foreach row [$block getRows] {
        set them [$row getBBox]
        if {[$box xMin] < [$them xMax] && [$them xMin] < [$box xMax] && [$box yMin] < [$them yMax] && [$them yMin] < [$box yMax]} {
            lappend faults "macro $name lies on row [$row getName]"
            break
        }
    }
}

# SUPPLY PINS
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
            lappend faults "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
        }
    }
}

foreach fault [lrange $faults 0 49] {
    puts "FAULT: $fault"
}
if {[llength $faults]} {
    error "[llength $faults] faults in [file tail $::env(CHECK_DB)] under [file tail $::env(CHECK_SDC)]"
}
puts "clean: [file tail $::env(CHECK_DB)] under [file tail $::env(CHECK_SDC)]"
