source [file join [file dirname [info script]] open.tcl]

# FILL
filler_placement [concat $decap_cells $fill_cells]
global_connect
check_placement -verbose

source [file join [file dirname [info script]] save.tcl]
write_verilog -remove_cells [concat $decap_cells $fill_cells] $::env(STAGE_OUTPUT).v
