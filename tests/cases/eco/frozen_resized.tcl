# The toy edit, and a 1.0 inverter swapped to its LVT twin, which has the same footprint and pins
source [file join [file dirname [info script]] toy_edit.tcl]
[[ord::get_db_block] findInst _79267_] swapMaster [[ord::get_db] findMaster INVx1_ASAP7_75t_L]
