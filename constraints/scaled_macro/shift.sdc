# The shift mode, with the checkpoint macros scaled as in the functional mode
source [file join [file dirname [info script]] .. shift.sdc]
source [file join [file dirname [info script]] .. 1ghz macro.sdc]
