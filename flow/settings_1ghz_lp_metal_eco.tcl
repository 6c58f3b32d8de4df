# SETTINGS OF THE METAL-ONLY ECO OF RELEASE 1.4
# The ECO changes no cell, so the base's settings stand.
source [file join [file dirname [info script]] settings_1ghz_lp_spares.tcl]
