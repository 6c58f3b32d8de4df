# Commands and messages of the place-and-route tool that the ECO stages (flow/eco_apply.tcl, flow/metal_eco.tcl) rely on.

# A trial that is taken back with all that it changed
proc eco_trial_begin {} {
    begin_trial
}

proc eco_trial_undo {} {
    end_trial -undo
}

# Hold repair on the ends that miss only, so that the 1.0 paths that meet keep their buffers
proc eco_repair_hold {margin} {
    repair_timing -hold -hold_margin $margin -hold_missed_only
}

# Detailed routing of a metal-only ECO: antennas are cured by metal bridges alone, since the router's
# default cure may add a repeater cell
proc eco_detailed_route_metal {report} {
    detailed_route -output_drc $report -verbose 1 -bridge_antennas
}

# Lines of the router's log: first-route overflow, tightest area, nets rerouted, a pin without access,
# the violation count
set ::eco_message_first_overflow {GRT-9038\] Overflow of the first routes: (\d+) tracks}
set ::eco_message_tightest {GRT-9011\] Tightest area (.*) um: (\d+)%}
set ::eco_message_rerouted {GRT-0009\] rerouting (\d+) nets}
set ::eco_message_no_access {DRT-1231\].*No access point for (\S+)\.\s}
set ::eco_message_violations {DRT-0199\]\s+Number of violations = (\d+)}
