# placement and connections, to find the nets that an edit touched
proc layout_snapshot {} {
    set snapshot [dict create]
    foreach inst [[block] getInsts] {
        dict set snapshot inst [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    foreach net [[block] getNets] {
        dict set snapshot net [$net getName] [lsort [lmap iterm [$net getITerms] {
            list [[$iterm getInst] getName] [[$iterm getMTerm] getName]
        }]]
    }
    return $snapshot
}

proc touched_nets {snapshot} {
    set nets [dict create]
    foreach inst [[block] getInsts] {
        set name [$inst getName]
        set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
        if {[dict exists $snapshot inst $name] && [dict get $snapshot inst $name] eq $now} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                dict set nets [$net getName] $net
            }
        }
    }
    foreach net [[block] getNets] {
        if {[$net getSigType] in {POWER GROUND}} {
            continue
        }
        set name [$net getName]
        set now [lsort [lmap iterm [$net getITerms] {
            list [[$iterm getInst] getName] [[$iterm getMTerm] getName]
        }]]
        if {![dict exists $snapshot net $name] || [dict get $snapshot net $name] ne $now} {
            dict set nets $name $net
        }
    }
    return [dict values $nets]
}

# wires of the touched nets go, so that the router lays them again
proc remove_wires {nets} {
    set removed 0
    foreach net $nets {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr removed
        }
    }
    return $removed
}

# the input pins of a net's gates outside the macros, into a group of place_pin_diodes
proc add_gates {targets_name group net} {
    upvar $targets_name targets
    foreach sink [$net getITerms] {
        set master [[$sink getInst] getMaster]
        if {[$master isBlock] || [$master getType] ne "CORE" || [[$sink getMTerm] getIoType] ne "INPUT"} {
            continue
        }
        dict set targets $group "[[$sink getInst] getName]/[[$sink getMTerm] getName]" $sink
    }
}

# antenna diodes at macro pins
# The router's antenna check reads a macro, partition or memory, from its abstract, and sees
# neither the metal nor the gates inside it; a stricter antenna deck, run on the merged GDS,
# counts a driver's or a diode's diffusion on a layer only where that layer and those below
# join it. A top's wire into a partition's input reaches the gates inside with no diffusion, a
# partition's output driver joins a top net only through the partition's own wires, and a
# memory's wire from its pin to its gates takes part of the ratio before the net's own wire is
# counted. So every input of a macro gets a diode beside its pin; where a partition (a master
# in partition_masters) drives a net, every gate on that net outside the macros gets a diode
# beside its input; and with ports set, so does every gate that an input port of the level
# drives, for the level that is placed as a partition. Supply nets are left out; nets kept from
# repair are opened for the diode alone. The diodes are named partition_diode_N,
# memory_diode_N, driven_diode_N and port_diode_N, and their counts are returned in that order.
proc place_pin_diodes {diode_cell {partition_masters {}} {ports 0}} {
    set block [ord::get_db_block]
    set diode_master [[ord::get_db] findMaster $diode_cell]
    set diode_pin ""
    foreach mterm [$diode_master getMTerms] {
        if {[$mterm getSigType] eq "SIGNAL"} {
            set diode_pin [$mterm getName]
        }
    }
    if {$diode_pin eq ""} {
        error "place_pin_diodes: $diode_cell has no signal pin"
    }
    set groups {partition_diode_ memory_diode_ driven_diode_ port_diode_}
    set targets [dict create]
    foreach group $groups {
        dict set targets $group {}
    }
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![$master isBlock]} {
            continue
        }
        set partition [expr {[$master getName] in $partition_masters}]
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
                continue
            }
            set direction [[$iterm getMTerm] getIoType]
            if {$direction eq "INPUT"} {
                dict set targets [expr {$partition ? "partition_diode_" : "memory_diode_"}] \
                    "[$inst getName]/[[$iterm getMTerm] getName]" $iterm
            } elseif {$direction eq "OUTPUT" && $partition} {
                add_gates targets driven_diode_ $net
            }
        }
    }
    if {$ports} {
        foreach bterm [$block getBTerms] {
            set net [$bterm getNet]
            if {[$bterm getIoType] eq "INPUT" && $net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                add_gates targets port_diode_ $net
            }
        }
    }
    set counts {}
    foreach group $groups {
        set count 0
        set members [dict get $targets $group]
        foreach name [lsort [dict keys $members]] {
            set iterm [dict get $members $name]
            set net [$iterm getNet]
            set box [$iterm getBBox]
            set diode [odb::dbInst_create $block $diode_master "$group$count"]
            $diode setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
            $diode setPlacementStatus PLACED
            set kept [$net isDoNotTouch]
            $net setDoNotTouch 0
            [$diode findITerm $diode_pin] connect $net
            $net setDoNotTouch $kept
            incr count
        }
        lappend counts $count
    }
    return $counts
}

# antenna diodes where the routes come within a margin of the limits
# The router's repair leaves some gates above the margin that it keeps, where no bridge fits and
# no diode of its own goes in. Each net's routed wires are judged pin by pin, and every gate whose
# cumulative ratio on some layer is above (100 - margin)% of the limit there gets a diode beside
# it, named margin_diode_N. Only the new diodes are legalized; every other cell stays where it
# is. Returns the number of diodes.
proc place_margin_diodes {diode_cell margin} {
    set block [ord::get_db_block]
    set diode_master [[ord::get_db] findMaster $diode_cell]
    set diode_pin ""
    foreach mterm [$diode_master getMTerms] {
        if {[$mterm getSigType] eq "SIGNAL"} {
            set diode_pin [$mterm getName]
        }
    }
    set bound [expr {1.0 - $margin / 100.0}]
    set targets {}
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
            continue
        }
        with_output_to_variable report {
            check_antennas -net [$net getName] -verbose
        }
        set pins [dict create]
        foreach iterm [$net getITerms] {
            dict set pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" $iterm
        }
        set pin ""
        set ratio ""
        foreach line [split $report "\n"] {
            if {[regexp {^\s*Pin:\s+(\S+)} $line -> name]} {
                if {![dict exists $pins $name]} {
                    error "place_margin_diodes: the antenna report names pin $name, which net [$net getName] lacks"
                }
                set pin [dict get $pins $name]
            } elseif {[regexp {^\s*Cumulative area ratio:\s+(\S+)} $line -> ratio]} {
            } elseif {[regexp {^\s*Required ratio:\s+(\S+) \(Cumulative area\)} $line -> required]} {
                if {$pin ne "" && $ratio ne "" && $required > 0 && $ratio > $bound * $required
                    && [[$pin getInst] getMaster] ne $diode_master} {
                    dict set targets "[[$pin getInst] getName]/[[$pin getMTerm] getName]" $pin
                }
                set ratio ""
            }
        }
    }
    set diodes {}
    foreach name [lsort [dict keys $targets]] {
        set iterm [dict get $targets $name]
        set net [$iterm getNet]
        set box [$iterm getBBox]
        set diode [odb::dbInst_create $block $diode_master "margin_diode_[llength $diodes]"]
        $diode setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
        $diode setPlacementStatus PLACED
        set kept [$net isDoNotTouch]
        $net setDoNotTouch 0
        [$diode findITerm $diode_pin] connect $net
        $net setDoNotTouch $kept
        lappend diodes $diode
    }
    if {[llength $diodes] > 0} {
        # every other cell is held while the diodes are legalized
        set held {}
        foreach inst [$block getInsts] {
            if {[lsearch -exact $diodes $inst] < 0 && [$inst getPlacementStatus] in {PLACED SUGGESTED}} {
                $inst setPlacementStatus FIRM
                lappend held $inst
            }
        }
        detailed_placement
        foreach inst $held {
            $inst setPlacementStatus PLACED
        }
    }
    return [llength $diodes]
}
