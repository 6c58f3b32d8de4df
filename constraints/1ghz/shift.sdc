# SHIFT MODE OF THE 1 GHZ GRADE
# Shift runs at 10 ns in both grades, with the same port budgets, so the 850 MHz constraints serve.
source [file join [file dirname [info script]] .. shift.sdc]
