foreach lib $::env(HANDOFF_LIBS) {
    read_liberty $lib
}
read_db $::env(HANDOFF_DB)

# MODE CONSTRAINTS
# The port budgets count from the tree's mean arrival, so the extracted wires are read first.
read_spef $::env(HANDOFF_SPEF)
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_MODE_SDC)
set written_sdc $::env(HANDOFF_SDC).written
write_sdc -no_timestamp $written_sdc

# CARRIED CONSTRAINTS
# Every kind of constraint that the mode's files set, the electrical limits among them, must be in the
# written file, because the writer drops some kinds (set_ideal_network was seen to go).
proc sdc_files {file} {
    set files [list $file]
    set input [open $file]
    foreach line [split [read $input] \n] {
        if {[regexp {^\s*source\s+\[file join \[file dirname \[info script\]\]\s+([^\]]+\.sdc)\]} $line -> parts]} {
            lappend files {*}[sdc_files [file join [file dirname $file] {*}$parts]]
        } elseif {[regexp {^\s*source\s.*\.sdc} $line]} {
            error "$file: a source line that the check cannot follow: $line"
        }
    }
    close $input
    return $files
}

proc commands_in {file} {
    set input [open $file]
    set commands [regexp -all -inline -line {^\s*set_\w+} [read $input]]
    close $input
    return [lsort -unique [lmap command $commands { string trim $command }]]
}

set sources [sdc_files $::env(HANDOFF_MODE_SDC)]
set given {}
foreach file $sources {
    lappend given {*}[commands_in $file]
}
set given [lsort -unique $given]
set written [commands_in $written_sdc]
set lost [lmap command $given { expr {$command in $written ? [continue] : $command} }]
set limits [lsearch -all -inline -regexp $given {^set_(max|min)_}]
puts "limits in [join $sources {, }]: [expr {[llength $limits] ? [join $limits {, }] : "none"}]"
if {[llength $lost]} {
    puts "FAIL the written SDC lacks [join $lost {, }]"
    exit 1
}
puts "carried into [file tail $::env(HANDOFF_SDC)]: [join $given {, }]"

# The timing views are written from a copy without port drivers, which name the slow library and would
# count into every arc.
set input [open $written_sdc]
set output [open $::env(HANDOFF_VIEW_SDC) w]
foreach line [split [read $input] \n] {
    if {![string match set_driving_cell* $line]} {
        puts $output $line
    }
}
close $input
close $output
file rename -force $written_sdc $::env(HANDOFF_SDC)
