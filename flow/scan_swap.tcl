source [file join [file dirname [info script]] open.tcl]

# SCAN FLOPS
# Each plain flop becomes the scan flop of its threshold flavour, under its own name. The flop's master
# can't simply be swapped, since the scan flop has two more pins, so it is made anew and wired as before.
# SI stays open until the chains are stitched after global placement.
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
    if {![regexp "^${scan_flop_plain}(_ASAP7_.*)\$" [[$inst getMaster] getName] -> flavour]} continue
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
        lappend nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block [[ord::get_db] findMaster $scan_flop$flavour] $name]
    foreach {pin net} $nets {
        if {$net ne "NULL"} {
            [$flop findITerm $pin] connect $net
        }
    }
    [$flop findITerm SE] connect $scan_enable
    incr swapped
}
global_connect
puts "scan flops: $swapped"

source [file join [file dirname [info script]] save.tcl]
