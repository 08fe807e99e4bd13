# Spare cells for metal-only changes. Clusters are spread so that every point of the free rows,
# sampled every 20 um, lies within the reach of one. Every cluster holds the mix, and one more
# cell taken in turn from the extra list.

proc spare_name {cluster master} {
    return [format "spare_c%02d_%s" $cluster [string map {sg13g2_ ""} $master]]
}

proc spare_instances {} {
    return [lmap inst [[block] getInsts] {
        expr {[string match spare_* [$inst getName]] && ![string match spare_tie* [$inst getName]] ? $inst : [continue]}
    }]
}

# rectangles that no spare may overlap: macros, hard blockages
proc spare_obstacles {} {
    set obstacles {}
    foreach inst [[block] getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    foreach blockage [[block] getBlockages] {
        if {![$blockage isSoft]} {
            set box [$blockage getBBox]
            lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    return $obstacles
}

proc overlaps {box boxes} {
    lassign $box x0 y0 x1 y1
    foreach other $boxes {
        lassign $other a0 b0 a1 b1
        if {$x0 < $a1 && $a0 < $x1 && $y0 < $b1 && $b0 < $y1} {
            return 1
        }
    }
    return 0
}

# points of the free row area, every few rows and a fixed step along each
proc spare_samples {obstacles step} {
    set samples {}
    set index 0
    foreach row [[block] getRows] {
        set box [$row getBBox]
        set height [expr {[$box yMax] - [$box yMin]}]
        if {$index % max(1, int($step / $height)) == 0} {
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
            for {set x [expr {[$box xMin] + $step / 2}]} {$x < [$box xMax]} {incr x $step} {
                if {![overlaps [list $x $y [expr {$x + 1}] [expr {$y + 1}]] $obstacles]} {
                    lappend samples [list $x $y]
                }
            }
        }
        incr index
    }
    return $samples
}

proc distance {a b} {
    return [expr {hypot([lindex $a 0] - [lindex $b 0], [lindex $a 1] - [lindex $b 1])}]
}

# Cluster centres: a square grid whose points move to the nearest sample, with more centres
# where a sample would lie beyond the reach. Of a few offsets of the grid, the one that needs
# the fewest centres is taken.
proc spare_grid {samples pitch reach offset_x offset_y} {
    set die [[block] getCoreArea]
    set centres {}
    for {set y [expr {[$die yMin] + $offset_y}]} {$y < [$die yMax]} {incr y $pitch} {
        for {set x [expr {[$die xMin] + $offset_x}]} {$x < [$die xMax]} {incr x $pitch} {
            set best ""
            set best_distance [expr {$pitch / 2.0}]
            foreach sample $samples {
                set d [distance $sample [list $x $y]]
                if {$d <= $best_distance} {
                    set best $sample
                    set best_distance $d
                }
            }
            if {$best ne "" && $best ni $centres} {
                lappend centres $best
            }
        }
    }

    set nearest [lmap sample $samples {
        set d Inf
        foreach centre $centres {
            set d [expr {min($d, [distance $sample $centre])}]
        }
        set d
    }]
    while 1 {
        set worst 0
        set worst_distance 0.0
        set index 0
        foreach d $nearest {
            if {$d > $worst_distance} {
                set worst $index
                set worst_distance $d
            }
            incr index
        }
        if {$worst_distance <= $reach} {
            break
        }
        set centre [lindex $samples $worst]
        lappend centres $centre
        set nearest [lmap sample $samples d $nearest {expr {min($d, [distance $sample $centre])}}]
    }
    return [list $centres $worst_distance]
}

proc spare_centres {samples pitch reach} {
    set best {}
    foreach fraction_y {0.125 0.375 0.625 0.875} {
        foreach fraction_x {0.125 0.375 0.625 0.875} {
            set result [spare_grid $samples $pitch $reach [expr {int($fraction_x * $pitch)}] [expr {int($fraction_y * $pitch)}]]
            if {$best eq "" || [llength [lindex $result 0]] < [llength [lindex $best 0]]} {
                set best $result
            }
        }
    }
    return $best
}

# a free span of the given width in a row near the point, snapped to the sites
proc spare_span {point width obstacles} {
    lassign $point x y
    set candidates {}
    foreach row [[block] getRows] {
        set box [$row getBBox]
        set row_y [expr {([$box yMin] + [$box yMax]) / 2}]
        if {abs($row_y - $y) > 20 * [$box dy]} {
            continue
        }
        set site [[$row getSite] getWidth]
        set step [expr {4 * $site}]
        for {set shift 0} {$shift <= 2 * $width} {incr shift $step} {
            foreach left [list [expr {$x - $width / 2 + $shift}] [expr {$x - $width / 2 - $shift}]] {
                set left [expr {[$box xMin] + (($left - [$box xMin]) / $site) * $site}]
                if {$left < [$box xMin] || $left + $width > [$box xMax]} {
                    continue
                }
                set span [list $left [$box yMin] [expr {$left + $width}] [$box yMax]]
                if {![overlaps $span $obstacles]} {
                    lappend candidates [list [expr {abs($row_y - $y) + $shift}] $row $left]
                    break
                }
            }
        }
    }
    if {[llength $candidates] == 0} {
        error "spare cells: no free row area near ([microns $x], [microns $y])"
    }
    return [lrange [lindex [lsort -real -index 0 $candidates] 0] 1 2]
}

proc insert_spare_cells {mix extra pitch reach tie_master} {
    set block [block]
    set obstacles [spare_obstacles]
    set samples [spare_samples $obstacles [dbu 20.0]]
    lassign [spare_centres $samples [dbu $pitch] [dbu $reach]] centres reached

    # the inputs join a tie net of the design, so that the tie cells shared out later serve both
    set tie_net NULL
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $tie_master} {
            set tie_net [[lindex [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0] getNet]
            if {$tie_net ne "NULL" && [llength [$tie_net getBTerms]] == 0} {
                break
            }
            set tie_net NULL
        }
    }
    set tie ""
    if {$tie_net eq "NULL"} {
        set tie [odb::dbInst_create $block [[ord::get_db] findMaster $tie_master] spare_tie]
        set tie_net [odb::dbNet_create $block spare_tie_net]
        [lindex [lmap iterm [$tie getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0] connect $tie_net
    }

    set cluster 0
    set cells 0
    set area 0.0
    foreach centre $centres {
        set masters [concat $mix [list [lindex $extra [expr {$cluster % [llength $extra]}]]]]
        set width 0
        foreach name $masters {
            set master [[ord::get_db] findMaster $name]
            if {$master eq "NULL"} {
                error "spare cells: no cell $name"
            }
            incr width [$master getWidth]
        }
        lassign [spare_span $centre $width $obstacles] row left
        set x $left
        foreach name $masters {
            set master [[ord::get_db] findMaster $name]
            set inst [odb::dbInst_create $block $master [spare_name $cluster $name]]
            $inst setOrient [$row getOrient]
            $inst setLocation $x [[$row getBBox] yMin]
            $inst setPlacementStatus FIRM
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal]} {
                    $iterm connect $tie_net
                }
            }
            incr x [$master getWidth]
            incr cells
            set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
        }
        lappend obstacles [list $left [[$row getBBox] yMin] $x [[$row getBBox] yMax]]
        incr cluster
    }
    if {$tie ne ""} {
        lassign [lindex $centres 0] x y
        $tie setLocation $x $y
        $tie setPlacementStatus PLACED
    }
    puts [format "spares: %d clusters, %d cells, %.1f um2, every row point within %.1f um of a cluster" \
        $cluster $cells $area [microns $reached]]
}

# Spares are kept from the repairs once their inputs are on the shared tie cells. The tree
# builder stops at a register that may not be touched, so the spare registers and clock gates
# are kept only once the tree is built.
proc protect_spare_cells {registers} {
    foreach inst [spare_instances] {
        set master [[$inst getMaster] getName]
        if {$registers || (![string match "*sdfr*" $master] && ![string match "*gcp*" $master])} {
            $inst setDoNotTouch 1
        }
    }
}

# every spare as it was placed, with its inputs on tie cells and its output free
proc spare_list {} {
    set lines {}
    foreach inst [spare_instances] {
        lappend lines [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] \
            [$inst getPlacementStatus]]
    }
    return [lsort -index 0 $lines]
}

proc write_spare_list {file} {
    set channel [open $file w]
    puts $channel [join [spare_list] \n]
    close $channel
}

proc check_spare_cells {file} {
    set expected [split [string trim [read_file $file]] \n]
    set now [spare_list]
    if {$now ne $expected} {
        error "spare cells: [llength $now] spares differ from the [llength $expected] of $file"
    }
    set faults 0
    foreach inst [spare_instances] {
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] in {POWER GROUND}} {
                continue
            }
            set net [$iterm getNet]
            if {[$iterm isInputSignal]} {
                set driver [expr {$net eq "NULL" ? "NULL" : [$net getFirstOutput]}]
                if {$driver eq "NULL" || ![string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
                    puts "spare cells: [$inst getName]/[[$iterm getMTerm] getName] is not on a tie cell"
                    incr faults
                }
            } elseif {[$iterm isOutputSignal] && $net ne "NULL"} {
                puts "spare cells: [$inst getName]/[[$iterm getMTerm] getName] drives [$net getName]"
                incr faults
            }
        }
    }
    if {$faults > 0} {
        error "spare cells: $faults pins off their tie cells or in use"
    }
    puts "spares: [llength $now] cells as placed, inputs tied, outputs free"
}
