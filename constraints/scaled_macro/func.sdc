# The 850 MHz functional mode, with the checkpoint macros' typical view scaled to each corner as the 1 GHz
# grade scales it. The scaling replaces the 10% macro derate of electrical.sdc.
source [file join [file dirname [info script]] .. func.sdc]
source [file join [file dirname [info script]] .. 1ghz macro.sdc]
