# Each plain flop is replaced by the scan flop of the same function. The scan master has more
# pins than the plain one, so the database cannot swap masters in place: a new instance takes
# over the connections and the name of the old one.
proc swap_scan_flops {pairs scan_enable} {
    set block [block]
    set db [ord::get_db]
    set enable_net [[$block findBTerm $scan_enable] getNet]
    set flops {}
    foreach inst [$block getInsts] {
        if {[dict exists $pairs [[$inst getMaster] getName]]} {
            lappend flops $inst
        }
    }
    foreach inst $flops {
        set name [$inst getName]
        set scan_master [$db findMaster [dict get $pairs [[$inst getMaster] getName]]]
        set scan_inst [odb::dbInst_create $block $scan_master "${name}_scan_swap"]
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL"} {
                [$scan_inst findITerm [[$iterm getMTerm] getName]] connect $net
            }
        }
        [$scan_inst findITerm SCE] connect $enable_net
        odb::dbInst_destroy $inst
        $scan_inst rename $name
    }
    return [llength $flops]
}

proc output_net {inst pin} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [block] "[$inst getName]_$pin"]
        $iterm connect $net
    }
    return $net
}

# A flop whose output feeds only the data input of another flop may be the first stage of
# a synchronizer, and no chain may end there.
proc feeds_one_flop {inst} {
    set net [[$inst findITerm Q] getNet]
    if {$net eq "NULL"} {
        return 0
    }
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "SCD"} {
            lappend loads $iterm
        }
    }
    if {[llength $loads] != 1} {
        return 0
    }
    set load [lindex $loads 0]
    return [expr {[[$load getMTerm] getName] eq "D" && [[$load getInst] findITerm SCD] ne "NULL"}]
}

proc connect_port {port_name net} {
    set bterm [[block] findBTerm $port_name]
    set old_net [$bterm getNet]
    if {$old_net ne "NULL"} {
        $bterm disconnect
        # drop the tie cell that held the unstitched output
        set loads 0
        set ties {}
        foreach iterm [$old_net getITerms] {
            if {[$iterm isOutputSignal]} {
                lappend ties [$iterm getInst]
            } else {
                incr loads
            }
        }
        if {$loads == 0 && [llength [$old_net getBTerms]] == 0} {
            foreach tie $ties {
                if {[string match "*tie*" [[$tie getMaster] getName]]} {
                    odb::dbInst_destroy $tie
                }
            }
            odb::dbNet_destroy $old_net
        }
    }
    $bterm connect $net
}

# Flops are taken in serpentine order over bands of rows, from south to north, and the
# order is cut into chains of equal length, so that each chain stays in one part of the block.
proc stitch_scan_chains {scan_in_ports scan_out_ports scan_clock band_height} {
    set band [dbu $band_height]
    set keys {}
    foreach inst [[block] getInsts] {
        if {[$inst findITerm SCD] eq "NULL"} {
            continue
        }
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        set row [expr {$y / $band}]
        set along [expr {$row % 2 == 0 ? $x : -$x}]
        lappend keys [list $row $along $inst]
    }
    set ordered {}
    foreach key [lsort -integer -index 0 [lsort -integer -index 1 $keys]] {
        lappend ordered [lindex $key 2]
    }
    set chain_count [llength $scan_in_ports]
    set total [llength $ordered]
    set lengths {}
    for {set chain 0} {$chain < $chain_count} {incr chain} {
        set first [expr {$chain * $total / $chain_count}]
        set last [expr {($chain + 1) * $total / $chain_count - 1}]
        set flops [lrange $ordered $first $last]

        # Both ends sit on the scan ports' own clock, so that the ports see no crossing, and
        # the last flop is no synchronizer stage.
        set index [lsearch -exact [lmap inst $flops {expr {[clock_port $inst] eq $scan_clock}}] 1]
        if {$index < 0} {
            error "scan chain $chain has no flop on $scan_clock"
        }
        set flops [concat [list [lindex $flops $index]] [lreplace $flops $index $index]]
        for {set index [expr {[llength $flops] - 1}]} {$index > 0} {incr index -1} {
            set inst [lindex $flops $index]
            if {[clock_port $inst] eq $scan_clock && ![feeds_one_flop $inst]} {
                break
            }
        }
        if {$index == 0} {
            error "scan chain $chain has no flop that may end it"
        }
        set flops [concat [lreplace $flops $index $index] [list [lindex $flops $index]]]

        set scan_in [[block] findBTerm [lindex $scan_in_ports $chain]]
        set net [$scan_in getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create [block] [$scan_in getName]]
            $scan_in connect $net
        }
        foreach inst $flops {
            set scan_data [$inst findITerm SCD]
            if {[$scan_data getNet] ne "NULL"} {
                $scan_data disconnect
            }
            $scan_data connect $net
            set net [output_net $inst Q]
        }
        connect_port [lindex $scan_out_ports $chain] $net
        lappend lengths [llength $flops]
    }
    return $lengths
}
