foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}
read_db $::env(HANDOFF_DB)
source $::env(PLATFORM_DIR)/setRC.tcl

# ABSTRACT
if {[info exists ::env(HANDOFF_LEF)]} {
    write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_LEF)
}

# MODE CONSTRAINTS
# The port budgets count from the tree's mean arrival, so the extracted wires are read first.
extract_parasitics -ext_model_file $::env(EXTRACTION_RULES)
write_spef $::env(HANDOFF_SDC).spef
read_spef $::env(HANDOFF_SDC).spef
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_MODE_SDC)
write_sdc -no_timestamp $::env(HANDOFF_SDC)

# The timing views are written from a copy without port drivers, which name the slow library and would
# count into every arc.
set input [open $::env(HANDOFF_SDC)]
set output [open $::env(HANDOFF_VIEW_SDC) w]
foreach line [split [read $input] \n] {
    if {![string match set_driving_cell* $line]} {
        puts $output $line
    }
}
close $input
close $output
file delete $::env(HANDOFF_SDC).spef
