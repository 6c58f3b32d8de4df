if {[info exists ::env(HANDOFF_LIBS)]} {
    foreach lib $::env(HANDOFF_LIBS) {
        read_liberty $lib
    }
}
read_db $::env(HANDOFF_DB)

# PARASITICS
# The kit has one set of extraction rules, so one SPEF serves every corner.
if {![info exists ::env(HANDOFF_LIB)]} {
    extract_parasitics -ext_model_file $::env(EXTRACTION_RULES)
    write_spef $::env(HANDOFF_SPEF)
} else {
    read_spef $::env(HANDOFF_SPEF)

    # TIMING VIEW
    # Only this corner's libraries are loaded, so the view has its delays throughout.
    set corner $::env(HANDOFF_CORNER)
    read_sdc $::env(HANDOFF_VIEW_SDC)
    set written $::env(HANDOFF_LIB).written
    write_timing_model -library_name $::env(DESIGN_TOP)_$corner $written

    set input [open $written]
    set text [read $input]
    close $input
    set first_line_end [string first \n $text]
    set output [open $::env(HANDOFF_LIB) w]
    puts $output [string range $text 0 $first_line_end-1]
    puts $output "/* [string toupper $corner] timing view of the routed $::env(DESIGN_TOP), functional mode, written by flow/handoff_views.tcl (make handoff) */"
    puts -nonewline $output [string range $text $first_line_end+1 end]
    close $output
    file delete $written
}
