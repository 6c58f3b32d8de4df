source [file join [file dirname [info script]] open.tcl]

# FILL
# The half-density strips only guide placement. Fill skips them while they stand, which would cut
# the wells of the rows between them off from their taps.
foreach blockage [$block getBlockages] {
    if {[$blockage getMaxDensity] > 0} {
        odb::dbBlockage_destroy $blockage
    }
}
filler_placement [concat $decap_cells $fill_cells]
global_connect
check_placement -verbose

source [file join [file dirname [info script]] save.tcl]
write_verilog -remove_cells [concat $decap_cells $fill_cells] $::env(STAGE_OUTPUT).v
