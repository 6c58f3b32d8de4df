# Shift runs at 10 ns in both grades, with the same port budgets, so the 850 MHz constraints serve, with
# the grade's view of the macros.
source [file join [file dirname [info script]] .. shift.sdc]
source [file join [file dirname [info script]] macro.sdc]
