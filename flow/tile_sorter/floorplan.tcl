source [file join [file dirname [info script]] setup.tcl]

read_views slow $macros
read_verilog $netlist
link_design $design
read_constraints $sdc_file

# outline
# The outline was sized at RTL freeze for 52% utilization of the synthesized netlist, with the
# core width that brings the top to 1.6:1, and is frozen since, so that each release drops into
# the same boards. The floorplan check holds the synthesized netlist to 52% of this core.
lassign [cell_area] logic_area macro_area
lassign $die_size die_width die_height
lassign $core_margin margin_x margin_y
set core_width [expr {$die_width - 2 * $margin_x}]
set core_height [expr {$die_height - 2 * $margin_y}]
set core_x [expr {$margin_x + $core_width}]
set core_y [expr {$margin_y + $core_height}]
initialize_floorplan -site $site \
    -die_area [list 0 0 [expr {$core_x + $margin_x}] [expr {$core_y + $margin_y}]] \
    -core_area [list $margin_x $margin_y $core_x $core_y]
puts [format "floorplan: core %.2f x %.2f um, logic %.0f um2, macros %.0f um2, utilization %.1f%%" \
    $core_width $core_height $logic_area $macro_area \
    [expr {100.0 * ($logic_area + $macro_area) / ($core_width * $core_height)}]]

# tracks on the cell grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 2.28 -y_offset 1.64 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.00 -x_pitch 4.00 -y_offset 2.00 -y_pitch 4.00

# macro stack
# From south to north: ingress logic, bucket bank 0 with its pins up, the bucket channel,
# bucket bank 1 with its pins down, row buffer 0 back to back with it and pins up, the
# scatter channel, row buffer 1 with its pins down, and the row bus logic.
lassign [instances_of $bucket_bank_master] bank0 bank1
lassign [instances_of $row_buffer_master] row0 row1
set bank_master [[ord::get_db] findMaster $bucket_bank_master]
set row_master [[ord::get_db] findMaster $row_buffer_master]
set bank_height [microns [$bank_master getHeight]]
set row_buffer_height [microns [$row_master getHeight]]
set pin_side [expr {$macro_halo + $pin_keepout}]
set logic_height [expr {$core_height - 2 * $bank_height - 2 * $row_buffer_height \
    - 4 * $macro_halo - 4 * $pin_side}]
foreach {region share} $logic_shares {
    set region_height($region) [expr {$share * $logic_height}]
}
set y $margin_y
set placements {}
foreach {inst orientation below above} [list \
        $bank0 MX [expr {$region_height(ingress) + $macro_halo}] $pin_side \
        $bank1 R0 [expr {$region_height(bucket) + $pin_side}] $macro_halo \
        $row0 MX $macro_halo $pin_side \
        $row1 R0 [expr {$region_height(scatter) + $pin_side}] $macro_halo] {
    set master [[[block] findInst $inst] getMaster]
    set width [microns [$master getWidth]]
    set y [snap [expr {$y + $below}] $row_height]
    set x [snap [expr {$margin_x + ($core_width - $width) / 2}] $site_width]
    place_macro -macro_name $inst -location [list $x $y] -orientation $orientation
    [[block] findInst $inst] setPlacementStatus FIRM
    lappend placements $inst $orientation $x $y $width
    set y [expr {$y + [microns [$master getHeight]] + $above}]
}

# keep-outs
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo
foreach {inst orientation x y width} $placements {
    set height [microns [[[[block] findInst $inst] getMaster] getHeight]]
    set_macro_halo -macro_name $inst -halo [list $macro_halo $macro_halo $macro_halo $pin_side]
    set x1 [expr {$x - $macro_halo}]
    set x2 [expr {$x + $width + $macro_halo}]
    if {$orientation eq "MX"} {
        set y1 [expr {$y + $height + $macro_halo}]
        set y2 [expr {$y1 + $pin_keepout}]
    } else {
        set y2 [expr {$y - $macro_halo}]
        set y1 [expr {$y2 - $pin_keepout}]
    }
    create_blockage -region [list $x1 $y1 $x2 $y2] -max_density $pin_keepout_density
}

# pins
set die [[block] getDieArea]
set die_width [microns [$die dx]]
set die_height [microns [$die dy]]
set link_start [snap [expr {$link_pin_centre * $die_width - ([llength $link_pins] - 1) * $pin_pitch / 2}] $pin_pitch]
place_pin_row $link_pins south $vertical_pin_layer $link_start $pin_pitch $vertical_pin_size
place_pin_row core_clk south $vertical_pin_layer [snap [expr {$die_width / 2}] $site_width] 0 $vertical_pin_size
set north [expand_ports $north_pins]
set north_start [snap [expr {($die_width - ([llength $north] - 1) * $pin_pitch) / 2}] $pin_pitch]
place_pin_row $north north $vertical_pin_layer $north_start $pin_pitch $vertical_pin_size
set side_pitch [expr {10 * 0.42}]
set side_start [snap [expr {$margin_y + $side_pin_start}] 0.42]
place_pin_row [expand_ports $west_pins] west $horizontal_pin_layer $side_start $side_pitch $horizontal_pin_size
place_pin_row [expand_ports $east_pins] east $horizontal_pin_layer $side_start $side_pitch $horizontal_pin_size

# scan flops
puts "scan: [swap_scan_flops $scan_pairs scan_en] flops swapped"

source [file join [file dirname [info script]] pdn.tcl]

save_stage 2_floorplan
