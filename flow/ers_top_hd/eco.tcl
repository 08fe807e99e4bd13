source [file join [file dirname [info script]] setup.tcl]
source [file join $base_flow setup.tcl]
source [file join [file dirname [info script]] .. lib eco.tcl]

read_views {slow fast} $macros [partition_views]
read_db $results_dir/5_2_route.odb
set ::clock_tree_built 1
read_modes $sdc_file $test_sdc_files
read_parasitic_model
set_dont_use $dont_use
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_layers

# timing at the sign-off corners
read_corner_parasitics $extraction_rules $results_dir/5_3_eco.spef $corner_capacitance
report_scenes $results_dir/5_3_eco.before.rpt

# repair
# The routed design is timed on extracted wires. Cells with slack to spare are sized down first,
# and hold is padded to a margin at the fast corner in every mode. New and moved cells lose
# their nets' wires, which are routed again.
set before [layout_snapshot]
remove_fillers
global_route -start_incremental
repair_timing -recover_power 100 -setup_margin $recover_setup_margin
repair_timing -hold -hold_margin $eco_hold_margin -setup_margin $hold_setup_margin
repair_timing -setup -setup_margin $eco_setup_margin

# diodes at partition inputs
# A partition input whose gate the abstract gives on a layer above the pin's own, with no
# diffusion, is judged by the sign-off's antenna check as if the gate hung on the pin's layer, and
# the top's scan enable reached one such pin over a long Metal4 wire. Each such input, clocks and
# shared tie nets aside, gets a diode beside its pin, on the net that the repairs above left.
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
        set tied 0
        foreach net_iterm [$net getITerms] {
            if {[lsearch $tie_cells [[[$net_iterm getInst] getMaster] getName]] >= 0} {
                set tied 1
            }
        }
        if {!$gate_above || $tied || [$net getSigType] eq "CLOCK"} {
            continue
        }
        set box [$iterm getBBox]
        set diode [odb::dbInst_create $block $diode_master "partition_diode_$diodes"]
        $diode setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
        $diode setPlacementStatus PLACED
        # the scan enable's tree is kept from repair, and is opened for the diode alone
        set kept [$net isDoNotTouch]
        $net setDoNotTouch 0
        [$diode findITerm $diode_pin] connect $net
        $net setDoNotTouch $kept
        incr diodes
    }
}
puts "partition diodes: $diodes"

detailed_placement
global_route -end_incremental
set touched [touched_nets $before]
puts "eco: [llength $touched] touched nets to route again, [remove_wires $touched] of them with wires to remove"
filler_placement $fill_cells
global_connect
check_placement -verbose

detailed_route -output_drc $results_dir/5_3_eco.drc.rpt \
    -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer
set antenna_violations [check_antennas -report_file $results_dir/5_3_antennas.rpt]
set wiring_faults [count_wiring_faults]

# timing after the edits
read_corner_parasitics $extraction_rules $results_dir/5_3_eco.spef $corner_capacitance
report_scenes $results_dir/5_3_eco.rpt
report_design_area
puts "eco: $antenna_violations antenna violations, $wiring_faults wiring faults"
check_spare_cells $results_dir/spares.txt
save_stage 5_3_eco
