# A metal-only change takes the nearest free spare of a cell and connects it: its inputs
# leave their tie net for the given nets, and its output drives a new net.
proc take_spare {master point} {
    lassign $point x y
    set best NULL
    set best_distance Inf
    foreach inst [spare_instances] {
        if {[[$inst getMaster] getName] ne $master} {
            continue
        }
        set output [spare_output $inst]
        if {[$output getNet] ne "NULL"} {
            continue
        }
        lassign [$inst getLocation] spare_x spare_y
        set d [expr {abs($spare_x - $x) + abs($spare_y - $y)}]
        if {$d < $best_distance} {
            set best $inst
            set best_distance $d
        }
    }
    if {$best eq "NULL"} {
        error "spare cells: no free $master left"
    }
    return $best
}

proc spare_output {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    error "spare cells: [$inst getName] has no output"
}

# pins is a list of input pin and net pairs; the output net is created
proc connect_spare {inst pins output_name} {
    $inst setDoNotTouch 0
    foreach {pin net} $pins {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} {
            error "spare cells: [$inst getName] has no pin $pin"
        }
        reconnect $iterm $net
    }
    set output [odb::dbNet_create [block] $output_name]
    [spare_output $inst] connect $output
    $inst setDoNotTouch 1
    puts "spares: [$inst getName] ([[$inst getMaster] getName]) at [lmap value [$inst getLocation] {microns $value}] drives $output_name"
    return $output
}

# A pin moves from its net to another. Nets kept whole, such as the shared ties, are released
# for the move alone.
proc reconnect {iterm net} {
    set old [$iterm getNet]
    set nets [expr {$old eq "NULL" ? [list $net] : [list $old $net]}]
    set kept [lmap each $nets {$each isDoNotTouch}]
    foreach each $nets {
        $each setDoNotTouch 0
    }
    $iterm disconnect
    $iterm connect $net
    foreach each $nets flag $kept {
        $each setDoNotTouch $flag
    }
}

proc move_load {iterm net} {
    set inst [$iterm getInst]
    set kept [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    reconnect $iterm $net
    $inst setDoNotTouch $kept
}

# cells of the snapshot that are gone, or have another master, place or orientation
proc touched_cells {snapshot} {
    set changed {}
    dict for {name was} [dict get $snapshot inst] {
        set inst [[block] findInst $name]
        if {$inst eq "NULL"} {
            lappend changed $name
        } elseif {[list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]] ne $was} {
            lappend changed $name
        }
    }
    return $changed
}

proc inst_point {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
