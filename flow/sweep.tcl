# DEAD CELLS
# Repair can leave a buffer, and the tie cell behind it, that drive nothing. Such cells are removed, again
# and again until none is left, when the settings ask for it. Registers, clock gates and cells under
# dont_touch stay.
proc sweep_dead_cells {block} {
    set removed 0
    while 1 {
        set dead {}
        foreach inst [$block getInsts] {
            set master [$inst getMaster]
            if {[$master getType] ne "CORE" || [$master isSequential] || [$inst isDoNotTouch]} continue
            if {[string match ICG* [$master getName]]} continue
            set outputs 0
            set loaded 0
            foreach iterm [$inst getITerms] {
                if {![$iterm isOutputSignal]} continue
                incr outputs
                set net [$iterm getNet]
                if {$net eq "NULL"} continue
                if {[llength [$net getBTerms]]} {
                    incr loaded
                    continue
                }
                foreach other [$net getITerms] {
                    if {$other ne $iterm && [$other isInputSignal]} {
                        incr loaded
                        break
                    }
                }
            }
            if {$outputs && !$loaded} {
                lappend dead $inst
            }
        }
        if {![llength $dead]} break
        foreach inst $dead {
            set nets {}
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net ne "NULL" && ![$net isSpecial]} {
                    lappend nets $net
                }
                $iterm disconnect
            }
            puts "sweep: removed [$inst getName] ([[$inst getMaster] getName])"
            odb::dbInst_destroy $inst
            foreach net $nets {
                if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
                    odb::dbNet_destroy $net
                }
            }
            incr removed
        }
    }
    puts "sweep: $removed dead cells removed"
}
