source [file join [file dirname [info script]] .. tile_sorter setup.tcl]

set derivative tile_sorter_hd
set base_flow [file normalize [file join [file dirname [info script]] .. tile_sorter]]
set bucket_bank_master RM_IHPSG13_2P_1024x16_c2_bm_bist
set macros [list $bucket_bank_master $row_buffer_master]

# outline
# Until the derivative's RTL freeze the outline follows its synthesized netlist. The top's north
# strip for the merge, the encoder and the output buffers keeps the base's height.
unset die_size
set top_aspect 1.6
set top_tiles 4
set top_channels_and_margins 148.80
set top_south_margin 26.46
set top_strip 300.0

# clock tree
# The 1024x16 read takes about 7.6 ns from the clock to the data with the late derate, 0.5 ns
# more than the 512x32's, and the placed read registers had 0.13 ns of setup slack on an ideal
# clock, while the worst bank input had 2.2 ns of setup slack and missed hold at the fast corner
# by 0.3 ns. A larger offset than the base's serves all three.
set bank_clock_offset 0.50
