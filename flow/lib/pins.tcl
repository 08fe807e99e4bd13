proc link_pin_order {prefix} {
    set pins [list ${prefix}rst_n ${prefix}credit ${prefix}valid]
    for {set bit 0} {$bit < 16} {incr bit} {
        lappend pins "${prefix}data\[$bit\]"
    }
    lappend pins ${prefix}clk
    for {set bit 16} {$bit < 32} {incr bit} {
        lappend pins "${prefix}data\[$bit\]"
    }
    return $pins
}

# pins in a row along one edge of the die, the first at start, west to east or south to north
proc place_pin_row {pins edge layer start pitch size} {
    set die [[block] getDieArea]
    set position $start
    foreach pin $pins {
        switch $edge {
            south { set location [list $position [microns [$die yMin]]] }
            north { set location [list $position [microns [$die yMax]]] }
            west  { set location [list [microns [$die xMin]] $position] }
            east  { set location [list [microns [$die xMax]] $position] }
        }
        place_pin -pin_name $pin -layer $layer -location $location -pin_size $size -force_to_die_boundary
        set position [expr {$position + $pitch}]
    }
}

# a name stands for its port, or for the bits of its bus in order
proc expand_ports {names} {
    set ports {}
    foreach name $names {
        if {[[block] findBTerm $name] ne "NULL"} {
            lappend ports $name
            continue
        }
        set bits {}
        set prefix "$name\["
        foreach bterm [[block] getBTerms] {
            set port [$bterm getName]
            set bit [string range $port [string length $prefix] end-1]
            if {[string first $prefix $port] == 0 && [string is digit -strict $bit]} {
                lappend bits [list $bit $port]
            }
        }
        if {[llength $bits] == 0} {
            error "no port $name"
        }
        foreach bit [lsort -integer -index 0 $bits] {
            lappend ports [lindex $bit 1]
        }
    }
    return $ports
}
