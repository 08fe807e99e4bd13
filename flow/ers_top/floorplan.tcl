source [file join [file dirname [info script]] setup.tcl]

read_views slow $macros [partition_views]
read_verilog $netlist
link_design $design
read_constraints $sdc_file

# outline: the partitions in a row along the south edge set the width, the aspect the height
set partition [[ord::get_db] findMaster $partition_master]
set partition_width [microns [$partition getWidth]]
set partition_height [microns [$partition getHeight]]
lassign $core_margin margin_x margin_y
set die_width [expr {$tiles * $partition_width + ($tiles - 1) * $channel + 2 * $side_margin}]
set core_height [snap [expr {$die_width / $aspect - 2 * $margin_y}] $row_height]
set die_height [expr {$core_height + 2 * $margin_y}]
initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin_x $margin_y [expr {$die_width - $margin_x}] [expr {$die_height - $margin_y}]]
lassign [cell_area] logic_area macro_area
puts [format "floorplan: die %.2f x %.2f um (%.3f:1), logic %.0f um2, macros and partitions %.0f um2" \
    $die_width $die_height [expr {$die_width / $die_height}] $logic_area $macro_area]

# tracks on the cell grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 2.28 -y_offset 1.64 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.00 -x_pitch 4.00 -y_offset 2.00 -y_pitch 4.00

# partitions in tile order from west to east
set partition_x {}
foreach inst [instances_of $partition_master] {
    set x [expr {$side_margin + [llength $partition_x] * ($partition_width + $channel)}]
    place_macro -macro_name $inst -location [list $x $south_margin] -orientation R0 -exact
    [[block] findInst $inst] setPlacementStatus FIRM
    lappend partition_x $x
}

# Output buffers under the north edge, pins down towards the top logic, on either side of a
# middle column that holds the AXI4-Lite and stream pins above the logic that serves them.
set north [concat [expand_ports $axi_pins] [expand_ports $stream_pins]]
set buffer_gap [expr {([llength $north] - 1) * $pin_pitch + 2 * $north_pin_margin}]
set buffers [instances_of $output_buffer_master]
set buffer [[ord::get_db] findMaster $output_buffer_master]
set buffer_width [microns [$buffer getWidth]]
set buffer_height [microns [$buffer getHeight]]
set buffer_y [expr {floor(($die_height - $margin_y - $macro_halo - $buffer_height) / $row_height) * $row_height}]
set buffer_x [snap [expr {($die_width - [llength $buffers] * $buffer_width - ([llength $buffers] - 1) * $buffer_gap) / 2}] $site_width]
foreach inst $buffers {
    place_macro -macro_name $inst -location [list $buffer_x $buffer_y] -orientation R0
    [[block] findInst $inst] setPlacementStatus FIRM
    set_macro_halo -macro_name $inst -halo [list $macro_halo [expr {$macro_halo + $pin_keepout}] $macro_halo $macro_halo]
    create_blockage -region [list [expr {$buffer_x - $macro_halo}] [expr {$buffer_y - $macro_halo - $pin_keepout}] \
        [expr {$buffer_x + $buffer_width + $macro_halo}] [expr {$buffer_y - $macro_halo}]] -max_density $pin_keepout_density
    set buffer_x [expr {$buffer_x + $buffer_width + $buffer_gap}]
}

# keep-outs
# The channels and side margins keep room for the wires into the partitions and the clock
# trunk, so the top logic is held to a low density there.
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo
set partition_top [expr {$south_margin + $partition_height}]
set edges [concat $margin_x [lmap x $partition_x {list $x [expr {$x + $partition_width}]}] [expr {$die_width - $margin_x}]]
foreach {x1 x2} [join $edges] {
    create_blockage -region [list $x1 $margin_y $x2 $partition_top] -max_density $channel_density
}

# link pins right under the partitions' own
foreach inst [instances_of $partition_master] x $partition_x {
    regexp {(\d+)$} $inst -> tile
    foreach port [link_pin_order link${tile}_] inner [link_pin_order link_] {
        set box [[$partition findMTerm $inner] getBBox]
        set pin_x [expr {$x + [microns [expr {([$box xMin] + [$box xMax]) / 2}]]}]
        place_pin_row [list $port] south $vertical_pin_layer $pin_x 0 $vertical_pin_size
    }
}

# core clock and reset at the southwest corner, the rest by interface
place_pin_row $corner_pins south $vertical_pin_layer [expr {4 * $pin_pitch}] $pin_pitch $vertical_pin_size
set north_start [snap [expr {($die_width - ([llength $north] - 1) * $pin_pitch) / 2}] $pin_pitch]
place_pin_row $north north $vertical_pin_layer $north_start $pin_pitch $vertical_pin_size
set side_pitch $side_pin_pitch
set side_start [snap [expr {$margin_y + $side_pin_start}] 0.42]

# Each chain's scan pins lie on the edge nearer to it: the top's own chains and those of the
# western tiles on the west edge, the others on the east edge.
set west [expand_ports $west_pins]
set east {}
foreach scan_in [expand_ports scan_in] scan_out [expand_ports scan_out] {
    regexp {\[(\d+)\]} $scan_in -> chain
    set tile [expr {($chain - $own_scan_chains) / $chains_per_tile}]
    if {$chain < $own_scan_chains || $tile < $tiles / 2} {
        lappend west $scan_in $scan_out
    } else {
        lappend east $scan_in $scan_out
    }
}
place_pin_row $west west $horizontal_pin_layer $side_start $side_pitch $horizontal_pin_size
place_pin_row $east east $horizontal_pin_layer $side_start $side_pitch $horizontal_pin_size

# scan flops
puts "scan: [swap_scan_flops $scan_pairs scan_en] flops swapped"

source [file join [file dirname [info script]] pdn.tcl]

save_stage 2_floorplan
