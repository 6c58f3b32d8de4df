# SETTINGS OF THE LOW-POWER BUILD OF THE 1 GHZ GRADE
# The grade's settings, with the macros' clock gates placed and the ECO's hold round narrowed.
source [file join [file dirname [info script]] settings_1ghz.tcl]

# PLACEMENT
# Each macro's clock gate stands on the pin edge beside its clock pin, and the tree takes its clock pin as
# a sink. The tree builder drives the 25 fF clock pin of the macro through a buffer of its own.
set macro_clock_gate ICGx4_ASAP7_75t_R

# Sites kept free on each side of the gates that read the macros' read data
set read_mux_padding 2

# CLOCK TREE
# The repair after the tree aims at a smaller setup margin than the grade's 40 ps, because at 40 ps it
# swaps a thousand cells to SLVT on paths that already meet timing.
set setup_margin 25

# ECO
# Hold is repaired only where it fails after the electrical repair, not up to the margin on every endpoint.
set eco_hold_failing_only 1

# GLOBAL ROUTE
# Slack beyond the recovery margin is given back to leakage and switching power, on every path. At the
# 40 ps setup margin nothing was left to give.
set recover_power 100
set recover_power_margin 10          ;# ps, at global route; routing gave 10 to 45 ps back in the grade
