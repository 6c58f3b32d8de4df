# FLOW_SETTINGS may name another settings file, which sources this folder's settings.tcl and changes some.
if {[info exists ::env(FLOW_SETTINGS)]} {
    source $::env(FLOW_SETTINGS)
} else {
    source [file join [file dirname [info script]] settings.tcl]
}

# LIBRARIES
# From the clock tree on, the stages time hold at the fast corner too.
if {[info exists ::env(FAST_LIB_FILES)]} {
    define_corners slow fast
    foreach lib $::env(LIB_FILES) {
        read_liberty -corner slow $lib
    }
    foreach lib $::env(FAST_LIB_FILES) {
        read_liberty -corner fast $lib
    }
} else {
    foreach lib $::env(LIB_FILES) {
        read_liberty $lib
    }
}

# DESIGN
if {[file extension $::env(STAGE_INPUT)] eq ".odb"} {
    read_db $::env(STAGE_INPUT)
} else {
    foreach lef $::env(LEF_FILES) {
        read_lef $lef
    }
    read_verilog $::env(STAGE_INPUT)
    link_design $::env(DESIGN_TOP)
}
set_dont_use $::env(LAYOUT_DONT_USE)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]

# CONSTRAINTS
# Scan enable stays free in layout, so that the scan paths are timed and repaired too.
set ::scan_enable_free 1
if {[info exists ::env(CLOCK_TREE_BUILT)]} {
    set ::clock_tree_built 1
}
read_sdc $::env(FLOW_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
if {[llength [$block getRows]]} {
    set_routing_layers -signal $signal_layers -clock $clock_layers
}
