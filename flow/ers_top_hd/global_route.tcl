source [file join [file dirname [info script]] setup.tcl]
source [file join $base_flow global_route.tcl]

# diodes at partition inputs
# A partition input whose gate the abstract gives on a layer above the pin's own, with no
# diffusion, is judged by the sign-off's antenna check as if the gate hung on the pin's layer, and
# the top's scan enable reached one such pin over a long Metal4 wire. Each such input, clocks and
# shared tie nets aside, gets a diode beside its pin, on the net that the stage's repairs left.
global_route -start_incremental
set block [ord::get_db_block]
set diode_master [[ord::get_db] findMaster $antenna_cell]
set diode_pin ""
foreach mterm [$diode_master getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL"} {
        set diode_pin [$mterm getName]
    }
}
set diodes 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        set net [$iterm getNet]
        if {$net eq "NULL" || [$mterm getIoType] ne "INPUT" || [$mterm getSigType] eq "CLOCK"} {
            continue
        }
        if {[llength [$mterm getDiffArea]] > 0} {
            continue
        }
        set model [$mterm getDefaultAntennaModel]
        if {$model eq "NULL"} {
            continue
        }
        set pin_level 99
        foreach mpin [$mterm getMPins] {
            foreach shape [$mpin getGeometry] {
                set layer [$shape getTechLayer]
                if {$layer ne "NULL" && [$layer getRoutingLevel] > 0} {
                    set pin_level [expr {min($pin_level, [$layer getRoutingLevel])}]
                }
            }
        }
        set gate_above 0
        foreach pair [$model getGateArea] {
            if {[[lindex $pair 1] getRoutingLevel] > $pin_level} {
                set gate_above 1
            }
        }
        if {!$gate_above || [$net getSigType] eq "CLOCK" || [$net isDoNotTouch]} {
            continue
        }
        set box [$iterm getBBox]
        set diode [odb::dbInst_create $block $diode_master "partition_diode_$diodes"]
        $diode setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
        $diode setPlacementStatus PLACED
        [$diode findITerm $diode_pin] connect $net
        incr diodes
    }
}
puts "partition diodes: $diodes"
global_connect
detailed_placement
check_placement -verbose
global_route -end_incremental
check_antennas -report_file $results_dir/5_1_antennas.rpt
save_stage 5_1_global_route
