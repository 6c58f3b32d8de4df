source [file join [file dirname [info script]] open.tcl]
source $::env(SCAN_CHAIN_PLAN)

proc port_location {bterm} {
    set box [$bterm getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc add_buffer {name input output location} {
    set buffer [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $::port_buffer] $name]
    [$buffer findITerm A] connect $input
    [$buffer findITerm Y] connect $output
    $buffer setLocation {*}$location
    $buffer setPlacementStatus PLACED
    return $buffer
}

proc output_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return NULL
}

# A tie cell that now drives nothing goes, with its net.
proc drop_unused_tie {net} {
    set tie [output_driver $net]
    if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0 && $tie ne "NULL"} {
        odb::dbInst_destroy $tie
        odb::dbNet_destroy $net
    }
}

# CHAINS
# scan_in[i] feeds chain i through a port buffer, each QN feeds the next flop's SI, and the last QN takes
# over scan_out[i] from the tie cell that held it low. QN only, so every chain inverts between flops.
set index 0
foreach chain $scan_chains {
    set scan_in [$block findBTerm "scan_in\[$index\]"]
    set in_loads [[$scan_in getNet] getITerms]
    set in_buffer [expr {[llength $in_loads] == 1 ? [[lindex $in_loads 0] getInst] : "NULL"}]
    if {$in_buffer ne "NULL" && [string match BUF* [[$in_buffer getMaster] getName]]} {
        set net [[$in_buffer findITerm Y] getNet]
    } elseif {[llength $in_loads] == 0} {
        set net [odb::dbNet_create $block scan_chain_${index}_in]
        add_buffer scan_in_buffer_$index [$scan_in getNet] $net [port_location $scan_in]
    } else {
        error "scan_in\[$index\] already has loads"
    }

    foreach name $chain {
        set flop [$block findInst $name]
        if {$flop eq "NULL"} {
            error "scan flop $name is not in the design"
        }
        [$flop findITerm SI] connect $net
        set net [[$flop findITerm QN] getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block scan_chain_${index}_[$flop getId]]
            [$flop findITerm QN] connect $net
        }
    }

    set scan_out [$block findBTerm "scan_out\[$index\]"]
    set out_net [$scan_out getNet]
    set driver [output_driver $out_net]
    if {$driver ne "NULL" && [string match BUF* [[$driver getMaster] getName]]} {
        set tie_net [[$driver findITerm A] getNet]
        [$driver findITerm A] connect $net
        drop_unused_tie $tie_net
    } elseif {$driver ne "NULL" && [string match TIELO* [[$driver getMaster] getName]]} {
        set port_net [odb::dbNet_create $block scan_chain_${index}_out]
        $scan_out connect $port_net
        drop_unused_tie $out_net
        add_buffer scan_out_buffer_$index $net $port_net [port_location $scan_out]
    } else {
        error "scan_out\[$index\] is not tied low"
    }
    puts "chain $index: [llength $chain] flops"
    incr index
}
global_connect

source [file join [file dirname [info script]] save.tcl]
write_verilog $::env(STAGE_OUTPUT).v
