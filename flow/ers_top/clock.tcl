source [file join [file dirname [info script]] setup.tcl]

read_views {slow fast} $macros [partition_views]
read_db $results_dir/3_place.odb
read_constraints $sdc_file
read_parasitic_model
set_dont_use $dont_use
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_layers

proc add_buffer {name master x y input output} {
    set inst [odb::dbInst_create [block] [[ord::get_db] findMaster $master] $name]
    $inst setLocation [dbu $x] [dbu $y]
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $input
    [$inst findITerm X] connect $output
    lappend ::clock_structure $inst
    return $inst
}

proc new_net {name} {
    set net [odb::dbNet_create [block] $name]
    $net setSigType CLOCK
    return $net
}

set clock_structure {}
set root_net [[[block] findBTerm core_clk] getNet]
set partitions [lmap name [instances_of $partition_master] {[block] findInst $name}]

set top_loads {}
foreach iterm [$root_net getITerms] {
    $iterm disconnect
    if {[[[$iterm getInst] getMaster] getName] ne $partition_master} {
        lappend top_loads $iterm
    }
}

# core clock trunk
# The trunk runs east along the south margin from the clock port. Its buffers stand under each
# partition's clock pin and in each channel between partitions; the one in the centre channel
# also drives the riser to the north strip.
set pin_x {}
foreach inst $partitions {
    set box [[[$inst getMaster] findMTerm core_clk] getBBox]
    lappend pin_x [microns [expr {[[$inst getBBox] xMin] + ([$box xMin] + [$box xMax]) / 2}]]
}
set channel_x {}
foreach west [lrange $partitions 0 end-1] east [lrange $partitions 1 end] {
    lappend channel_x [microns [expr {([[$west getBBox] xMax] + [[$east getBBox] xMin]) / 2}]]
}
set centre_x [lindex $channel_x [expr {[llength $channel_x] / 2}]]
set port_box [[[block] findBTerm core_clk] getBBox]
set trunk_x [lsort -real [concat [microns [$port_box xMax]] $pin_x $channel_x]]
set net $root_net
set index 0
foreach x $trunk_x {
    set output [new_net clock_trunk_net_$index]
    add_buffer clock_trunk_$index $trunk_buffer $x $trunk_y $net $output
    set trunk_net($x) $output
    set net $output
    incr index
}

# partition taps, one buffer under each clock pin to start with
foreach inst $partitions x $pin_x {
    set name [$inst getName]
    set output [new_net ${name}_clock_tap_net]
    add_buffer ${name}_clock_tap $tap_buffer $x $tap_y $trunk_net($x) $output
    [$inst findITerm core_clk] connect $output
}

# riser through the centre channel to the north strip, whose last net feeds the top's tree
set partition_top [microns [[[lindex $partitions 0] getBBox] yMax]]
set strip_y [expr {$partition_top + $macro_halo + $row_height}]
set riser_count [expr {int(ceil(($strip_y - $tap_y) / $riser_pitch))}]
set net $trunk_net($centre_x)
for {set index 0} {$index <= $riser_count} {incr index} {
    set y [expr {min($tap_y + $index * $riser_pitch, $strip_y)}]
    set output [new_net clock_riser_net_$index]
    add_buffer clock_riser_$index $trunk_buffer $centre_x $y $net $output
    set net $output
}
foreach iterm $top_loads {
    $iterm connect $net
}
global_connect
detailed_placement

# tree of the top's own registers
# The tree builder starts at a clock's source, so for this step core_clk is taken to start at
# the end of the riser: the tree then serves the top's registers, clock gates and memories
# from the middle of the strip, and the trunk stays as it is.
create_clock -name core_clk -period [get_property [get_clocks core_clk] period] \
    [get_pins clock_riser_$riser_count/X]
# The tree builder picks the root cells itself. A fixed root buffer stood with a fanout of one at
# the start of every clock net (the port, the test mux and each clock gate) and only added latency.
clock_tree_synthesis -buf_list $clock_buffers \
    -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter \
    {*}[tool_options clock_tree]
protect_spare_cells 1
read_constraints $sdc_file
set_propagated_clock [all_clocks]
detailed_placement
estimate_parasitics -placement

# balance
# Every register, here and in the partitions, is brought to the latest branch's mean: the near
# partition taps, the riser and the AXI clock port are padded.
set partition_arrivals [read_file $partition_views/${partition_master}_slow.arrivals]
regexp -line {^core_clk\s+\d+\s+\S+\s+(\S+)} $partition_arrivals -> partition_mean
set clock_pads 0

# The trunk, taps, riser and their pads are kept as built from here on.
foreach inst $clock_structure {
    $inst setDoNotTouch 1
    [[$inst findITerm X] getNet] setDoNotTouch 1
}
balance_branches {estimate_parasitics -placement}
detailed_placement

# timing repair behind the tree, with port budgets from the registers' mean arrival
set ::clock_tree_built 1
read_modes $sdc_file $test_sdc_files
estimate_parasitics -placement
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin -setup_margin $hold_setup_margin
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_register_arrivals $results_dir/4_clock.arrivals.rpt
report_scenes $results_dir/4_clock.rpt
report_worst_paths $results_dir/4_clock.paths.rpt $worst_path_count
report_design_area
check_spare_cells $results_dir/spares.txt
save_stage 4_clock
