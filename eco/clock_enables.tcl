source [file join [file dirname [info script]] .. flow ers_top setup.tcl]
source [file join [file dirname [info script]] .. flow lib eco.tcl]
source [file join [file dirname [info script]] spares.tcl]

read_views {slow fast} $macros [partition_views]
read_db $::env(ECO_BASE)/final.odb
set ::clock_tree_built 1
read_modes $sdc_file $test_sdc_files
read_parasitic_model
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_layers
check_spare_cells $::env(ECO_BASE)/spares.txt

# narrowed enables
# Each gate keeps its enable and adds the valid bits of the stage that it loads: the new enable
# is the old one and (any of the listed pins). A valid register's D pin carries its next value.
set enables {
    u_out_stream.u_out_gate.u_cell     {u_out_stream.out_valid$* Q u_out_stream.out_valid$* D}
    u_row_merge.u_job0_gate.u_cell     {u_row_merge.job0_valid$* Q u_row_merge.job0_valid$* D}
    u_row_merge.u_job1_gate.u_cell     {u_row_merge.job1_valid$* D}
    u_row_merge.u_merge_gate.u_cell    {u_row_merge.merge_valid$* Q u_row_merge.merge_valid$* D}
    u_rice_encoder.u_run_gate.u_cell   {u_rice_encoder.run_valid$* D u_rice_encoder.run_valid$* Q u_rice_encoder.out_valid$* Q}
}

proc register_pin_net {pattern pin} {
    set names [instances_of *]
    set matches [lsearch -all -inline -glob $names $pattern]
    set matches [lmap name $matches {expr {[[block] findInst $name] ne "NULL" && [[[block] findInst $name] findITerm Q] ne "NULL" ? $name : [continue]}}]
    if {[llength $matches] != 1} {
        error "eco: $pattern matches [llength $matches] registers"
    }
    set net [[[[block] findInst [lindex $matches 0]] findITerm $pin] getNet]
    if {$net eq "NULL"} {
        error "eco: [lindex $matches 0]/$pin is not connected"
    }
    return $net
}

set before [layout_snapshot]
set cell_count [llength [[block] getInsts]]
global_route -start_incremental

set new_nets {}
foreach {gate terms} $enables {
    set inst [[block] findInst $gate]
    if {$inst eq "NULL"} {
        error "eco: no clock gate $gate"
    }
    set gate_pin [$inst findITerm GATE]
    set enable [$gate_pin getNet]
    set place [$inst getLocation]
    set nets [lmap {pattern pin} $terms {register_pin_net $pattern $pin}]
    set prefix eco_[string map {. _} [file rootname $gate]]

    # old enable and (a | b): OAI21 and an inverter; old enable and a: NAND2 and an inverter;
    # old enable and (a | b | c): (enable and (a | b)) or (enable and c) from two NAND2
    switch [llength $nets] {
        1 {
            set cell [take_spare sg13g2_nand2_1 $place]
            set low [connect_spare $cell [list A $enable B [lindex $nets 0]] ${prefix}_n]
            set cell [take_spare sg13g2_inv_1 $place]
            set narrow [connect_spare $cell [list A $low] ${prefix}_enable]
        }
        2 {
            set cell [take_spare sg13g2_o21ai_1 $place]
            set low [connect_spare $cell [list A1 [lindex $nets 0] A2 [lindex $nets 1] B1 $enable] ${prefix}_n]
            set cell [take_spare sg13g2_inv_1 $place]
            set narrow [connect_spare $cell [list A $low] ${prefix}_enable]
        }
        3 {
            set cell [take_spare sg13g2_o21ai_1 $place]
            set first [connect_spare $cell [list A1 [lindex $nets 0] A2 [lindex $nets 1] B1 $enable] ${prefix}_n0]
            set cell [take_spare sg13g2_nand2_1 $place]
            set second [connect_spare $cell [list A $enable B [lindex $nets 2]] ${prefix}_n1]
            set cell [take_spare sg13g2_nand2_1 $place]
            set narrow [connect_spare $cell [list A $first B $second] ${prefix}_enable]
        }
        default {
            error "eco: no mapping for [llength $nets] terms"
        }
    }
    move_load $gate_pin $narrow
    lappend new_nets [$narrow getName]
    puts "eco: $gate enable [$enable getName] narrowed by [lmap net $nets {$net getName}]"
}

# routing of the touched nets
# Only nets whose pins changed lose their wires; the cells, their places and the fill stay.
# The router cures antenna violations with metal bridges alone, since a diode would be a new
# cell in place of fill.
set touched [touched_nets $before]
puts "eco: [llength $touched] touched nets to route again, [remove_wires $touched] of them with wires to remove"
global_route -end_incremental
detailed_route -output_drc $results_dir/eco.drc.rpt -bridge_antennas \
    -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer

# hold and slew on the new nets, with spares alone
# A gate's enable that misses hold gets a pair of spare inverters ahead of its pin, and the
# pair's nets are routed as before.
read_corner_parasitics $extraction_rules $results_dir/eco.spef $corner_capacitance
set short_pins {}
foreach {gate terms} $enables {
    set pin [get_pins $gate/GATE]
    foreach scene [sta::scenes] {
        if {[string match *fast [$scene name]]} {
            set slack [get_property $pin slack_min]
            if {$slack ne "" && $slack < $eco_hold_margin} {
                lappend short_pins $gate
                break
            }
        }
    }
}
if {[llength $short_pins] > 0} {
    set before [layout_snapshot]
    global_route -start_incremental
    foreach gate [lsort -unique $short_pins] {
        set inst [[block] findInst $gate]
        set gate_pin [$inst findITerm GATE]
        set narrow [$gate_pin getNet]
        set place [$inst getLocation]
        set prefix eco_[string map {. _} [file rootname $gate]]
        set first [connect_spare [take_spare sg13g2_inv_1 $place] [list A $narrow] ${prefix}_hold0]
        set second [connect_spare [take_spare sg13g2_inv_1 $place] [list A $first] ${prefix}_hold1]
        move_load $gate_pin $second
        puts "eco: $gate enable delayed by two spare inverters for hold"
    }
    set touched [touched_nets $before]
    remove_wires $touched
    global_route -end_incremental
    detailed_route -output_drc $results_dir/eco.drc.rpt -bridge_antennas \
        -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer
    read_corner_parasitics $extraction_rules $results_dir/eco.spef $corner_capacitance
}
set slew_faults 0
foreach name $new_nets {
    foreach pin [get_pins -of_objects [get_nets $name]] {
        if {[get_property $pin direction] eq "input"} {
            set slew [get_property $pin slew_max]
            if {$slew > $repair_max_transition} {
                puts "eco: $name reaches [get_full_name $pin] with a $slew ns edge"
                incr slew_faults
            }
        }
    }
}
if {$slew_faults > 0} {
    error "eco: $slew_faults slow edges on the new nets, which no spare can drive faster"
}

# checks and results
if {[llength [[block] getInsts]] != $cell_count || [touched_cells $before] ne ""} {
    error "eco: cells were added, removed, moved or resized: [touched_cells $before]"
}
set antenna_violations [check_antennas -report_file $results_dir/eco_antennas.rpt]
set wiring_faults [count_wiring_faults]
if {$antenna_violations > 0 || $wiring_faults > 0} {
    error "eco: $antenna_violations antenna violations, $wiring_faults wiring faults"
}
report_scenes $results_dir/eco.rpt
sta::redirect_file_begin $results_dir/eco_paths.rpt
foreach name $new_nets {
    report_checks -path_delay max -through [get_nets $name] -fields {fanout cap slew} -digits 3
    report_checks -path_delay min -through [get_nets $name] -fields {fanout cap slew} -digits 3
}
sta::redirect_file_end
report_design_area

write_db $results_dir/final.odb
write_def $results_dir/final.def
write_verilog -remove_cells $fill_cells $results_dir/final.v
read_corner_parasitics $extraction_rules $results_dir/final.spef $corner_capacitance
report_scenes $results_dir/final.rpt
report_worst_paths $results_dir/final.paths.rpt $worst_path_count
