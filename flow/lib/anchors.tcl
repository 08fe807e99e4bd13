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
proc place_port_drivers {} {
    set core [[block] getCoreArea]
    set anchored {}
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
        set x [expr {min(max($pin_x - [$master getWidth] / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
        set y [expr {min(max($pin_y - [$master getHeight] / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
        $inst setLocation $x $y
        $net setDoNotTouch 1
        lappend anchored $inst
    }
    detailed_placement
    foreach inst $anchored {
        $inst setPlacementStatus FIRM
        $inst setDoNotTouch 1
    }
    puts "anchors: [llength $anchored] output port buffers placed at their pins"
}

proc centre_offset {inst} {
    set box [$inst getBBox]
    lassign [$inst getLocation] x y
    return [list [expr {([$box xMin] + [$box xMax]) / 2 - $x}] [expr {([$box yMin] + [$box yMax]) / 2 - $y}]]
}
