# antenna diodes at the partitions' edges
# The router's antenna check and repair see no diffusion behind a partition's outputs, and
# the deck can pass a long wire into a partition that only a higher metal joins. A diode
# therefore stands beside each partition input and beside each gate that a partition drives.
proc add_partition_diodes {partition_master antenna_cell {only_nets {}}} {
    set master [[ord::get_db] findMaster $antenna_cell]
    set names [lmap net $only_nets {$net getName}]
    set added 0
    foreach name [instances_of $partition_master] {
        foreach iterm [[[block] findInst $name] getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ni {SIGNAL RESET} || [$net isDoNotTouch]} {
                continue
            }
            if {[llength $only_nets] > 0 && [$net getName] ni $names} {
                continue
            }
            if {[$iterm isInputSignal]} {
                lassign [$iterm getAvgXY] found x y
                add_diode $master $net $x $y
                incr added
            } elseif {[$iterm isOutputSignal]} {
                foreach load [$net getITerms] {
                    set inst [$load getInst]
                    if {[$load isInputSignal] && ![[$inst getMaster] isBlock] && [$inst getMaster] ne $master} {
                        set box [$inst getBBox]
                        add_diode $master $net [$box xMin] [$box yMin]
                        incr added
                    }
                }
            }
        }
    }
    return $added
}

proc add_diode {master net x y} {
    set index [llength [instances_of [$master getName]]]
    while {[[block] findInst "partition_diode_$index"] ne "NULL"} {
        incr index
    }
    set inst [odb::dbInst_create [block] $master "partition_diode_$index"]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $net
}

proc remove_partition_diodes {nets} {
    set removed 0
    foreach net $nets {
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[string match "partition_diode_*" [$inst getName]]} {
                odb::dbInst_destroy $inst
                incr removed
            }
        }
    }
    return $removed
}
