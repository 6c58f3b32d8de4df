foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}
read_db $::env(HANDOFF_DB)
source $::env(PLATFORM_DIR)/setRC.tcl

# PARASITICS
# The kit has one set of extraction rules, so both corners get the same wires.
extract_parasitics -ext_model_file $::env(EXTRACTION_RULES)
write_spef $::env(HANDOFF_STEM).spef
read_spef $::env(HANDOFF_STEM).spef

# TIMING VIEW
# One corner is loaded in this session, so the view has that corner's delays throughout.
read_sdc $::env(HANDOFF_VIEW_SDC)
write_timing_model -library_name $::env(DESIGN_TOP)_$::env(HANDOFF_CORNER) $::env(HANDOFF_STEM).lib
