source [file join [file dirname [info script]] open.tcl]

# DETAILED ROUTE
detailed_route -output_drc $::env(STAGE_OUTPUT).drc.rpt -verbose 1
check_antennas

source [file join [file dirname [info script]] save.tcl]

# REPORTS
# Extraction drops the router's patches, so it runs after the database is saved.
source [file join [file dirname [info script]] extract.tcl]
source [file join [file dirname [info script]] report.tcl]
