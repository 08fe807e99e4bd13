source [file join [file dirname [info script]] .. tile_sorter setup.tcl]

set derivative tile_sorter_hd
set base_flow [file normalize [file join [file dirname [info script]] .. tile_sorter]]
set bucket_bank_master RM_IHPSG13_2P_1024x16_c2_bm_bist
set macros [list $bucket_bank_master $row_buffer_master]

# outline
# Derived from the first synthesis for 52% utilization, with the core width that brings the top,
# four partitions wide with the base's channels, margins and north strip, to 1.6:1, and frozen at
# the derivative's RTL freeze.
set die_size {878.40 1961.82}
# the taller die leaves the bucket channel room at a smaller share than the base's, and its
# routes close without the routability-driven placement
set logic_shares {ingress 0.05 bucket 0.51 scatter 0.40 rowbus 0.04}
set place_options {}

# clock tree
# The 1024x16 read takes about 7.6 ns from the clock to the data with the late derate, 0.5 ns
# more than the 512x32's, and the placed read registers had 0.13 ns of setup slack on an ideal
# clock, while the worst bank input had 2.2 ns of setup slack and missed hold at the fast corner
# by 0.3 ns. A larger offset than the base's serves all three.
set bank_clock_offset 0.50

# placement
# The first pass left clock gates up to 400 um from their registers, moved there by the tree
# builder after the scan enable's tree was built, and port buffers up to 1.7 mm from their pins.
set anchor_clock_gates 1
set anchor_port_drivers 1
