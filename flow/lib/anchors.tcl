# The placer sees a clock gate only through its enable and scan enable, because clock nets carry
# no weight, so a gate can land far from the registers that it clocks. The tree builder then moves
# it to them after the scan enable's tree was built for the old place.
proc place_clock_gates {} {
    set moved 0
    set farthest 0.0
    foreach inst [[block] getInsts] {
        set output [$inst findITerm GCLK]
        if {$output eq "NULL" || [$output getNet] eq "NULL"} {
            continue
        }
        set points {}
        foreach iterm [[$output getNet] getITerms] {
            if {[$iterm isInputSignal]} {
                lappend points [pin_place $iterm]
            }
        }
        if {[llength $points] == 0} {
            continue
        }
        set x [mean [lmap point $points {lindex $point 0}]]
        set y [mean [lmap point $points {lindex $point 1}]]
        lassign [centre_offset $inst] offset_x offset_y
        lassign [$inst getLocation] old_x old_y
        set new_x [expr {round($x - $offset_x)}]
        set new_y [expr {round($y - $offset_y)}]
        set farthest [expr {max($farthest, hypot($new_x - $old_x, $new_y - $old_y))}]
        $inst setLocation $new_x $new_y
        incr moved
    }
    puts [format "anchors: %d clock gates placed at their registers, the farthest moved %.1f um" \
        $moved [microns $farthest]]
}

# Every output port's last buffer goes to its pin. Once legal, the buffer and its net to the pin
# are kept from repairs and the buffer from the legalizer, so that no later buffer takes its
# place and crowding near the pins cannot push it away. The repair drives the wire up to it.
# With margin_rows, the buffers of pins on the west and east edges are put on the nearest row
# beside the pin and fixed before legalizing, because the legalizer would push them out of a
# keep-out there.
proc place_port_drivers {{margin_rows 0}} {
    set core [[block] getCoreArea]
    set die [[block] getDieArea]
    set anchored {}
    set fixed {}
    array set row_fill {}
    foreach bterm [[block] getBTerms] {
        if {[$bterm getIoType] ne "OUTPUT" || [$bterm getNet] eq "NULL"} {
            continue
        }
        set net [$bterm getNet]
        set drivers {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                lappend drivers [$iterm getInst]
            }
        }
        if {[llength $drivers] != 1 || ![is_buffer_master [[lindex $drivers 0] getMaster]]} {
            puts "anchors: [$bterm getName] has no single buffer as its driver"
            continue
        }
        set inst [lindex $drivers 0]
        lassign [$bterm getFirstPinLocation] found pin_x pin_y
        if {!$found} {
            error "place_port_drivers: [$bterm getName] has no placed pin"
        }
        set master [$inst getMaster]
        $net setDoNotTouch 1
        lappend anchored $inst
        set pin_box [$bterm getBBox]
        set side [expr {[$pin_box xMin] == [$die xMin] ? "west" : [$pin_box xMax] == [$die xMax] ? "east" : ""}]
        if {$margin_rows && $side ne ""} {
            place_beside_side_pin $inst $side $pin_y row_fill
            lappend fixed $inst
            continue
        }
        set x [expr {min(max($pin_x - [$master getWidth] / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
        set y [expr {min(max($pin_y - [$master getHeight] / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
        $inst setLocation $x $y
    }
    foreach inst $fixed {
        $inst setPlacementStatus FIRM
    }
    clear_keep_outs_under $fixed
    detailed_placement
    foreach inst $anchored {
        $inst setPlacementStatus FIRM
        $inst setDoNotTouch 1
    }
    puts "anchors: [llength $anchored] output port buffers placed at their pins, [llength $fixed] of them on side rows"
}

# the row nearest the pin, from the core edge inwards after the buffers already there
proc place_beside_side_pin {inst side pin_y fill_name} {
    upvar $fill_name row_fill
    set master [$inst getMaster]
    set best ""
    foreach row [[block] getRows] {
        set box [$row getBBox]
        set distance [expr {abs(([$box yMin] + [$box yMax]) / 2 - $pin_y)}]
        if {$best eq "" || $distance < $best_distance} {
            set edge [expr {$side eq "west" ? [$box xMin] : [$box xMax]}]
            set core_edge [expr {$side eq "west" ? [[[block] getCoreArea] xMin] : [[[block] getCoreArea] xMax]}]
            if {$edge == $core_edge} {
                set best $row
                set best_distance $distance
            }
        }
    }
    if {$best eq ""} {
        error "place_beside_side_pin: no row reaches the $side edge"
    }
    set box [$best getBBox]
    set key "$side [$box yMin]"
    set used [expr {[info exists row_fill($key)] ? $row_fill($key) : 0}]
    if {$side eq "west"} {
        set x [expr {[$box xMin] + $used}]
    } else {
        set x [expr {[$box xMax] - $used - [$master getWidth]}]
    }
    set row_fill($key) [expr {$used + [$master getWidth]}]
    $inst setOrient [$best getOrient]
    $inst setLocation $x [$box yMin]
}

proc centre_offset {inst} {
    set box [$inst getBBox]
    lassign [$inst getLocation] x y
    return [list [expr {([$box xMin] + [$box xMax]) / 2 - $x}] [expr {([$box yMin] + [$box yMax]) / 2 - $y}]]
}

# A fixed cell may not stand under a placement blockage, so each blockage over such cells is
# replaced by pieces that cover all of it but their outlines.
proc clear_keep_outs_under {insts} {
    if {[llength $insts] == 0} {
        return
    }
    set cells [lmap inst $insts {
        set box [$inst getBBox]
        list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }]
    foreach blockage [[block] getBlockages] {
        if {[$blockage isSoft] || [$blockage getInstance] ne "NULL"} {
            continue
        }
        set box [$blockage getBBox]
        lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x1 y1 x2 y2
        set inside {}
        foreach cell $cells {
            lassign $cell a1 b1 a2 b2
            if {$a1 < $x2 && $x1 < $a2 && $b1 < $y2 && $y1 < $b2} {
                lappend inside $cell
            }
        }
        if {[llength $inside] == 0} {
            continue
        }
        set density [$blockage getMaxDensity]
        set bands [list $y1 $y2]
        foreach cell $inside {
            lappend bands [expr {max([lindex $cell 1], $y1)}] [expr {min([lindex $cell 3], $y2)}]
        }
        set bands [lsort -integer -unique $bands]
        set pieces 0
        foreach bottom [lrange $bands 0 end-1] top [lrange $bands 1 end] {
            set taken {}
            foreach cell $inside {
                lassign $cell a1 b1 a2 b2
                if {$b1 < $top && $bottom < $b2} {
                    lappend taken [list [expr {max($a1, $x1)}] [expr {min($a2, $x2)}]]
                }
            }
            set left $x1
            foreach span [lsort -integer -index 0 $taken] {
                lassign $span a1 a2
                if {$a1 > $left} {
                    set piece [odb::dbBlockage_create [block] $left $bottom $a1 $top]
                    $piece setMaxDensity $density
                    incr pieces
                }
                set left [expr {max($left, $a2)}]
            }
            if {$left < $x2} {
                set piece [odb::dbBlockage_create [block] $left $bottom $x2 $top]
                $piece setMaxDensity $density
                incr pieces
            }
        }
        odb::dbBlockage_destroy $blockage
        puts "anchors: a keep-out cleared under [llength $inside] fixed cells, in $pieces pieces"
    }
}
