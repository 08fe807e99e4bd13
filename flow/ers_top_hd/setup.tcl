source [file join [file dirname [info script]] .. ers_top setup.tcl]

set derivative ers_top_hd
set base_flow [file normalize [file join [file dirname [info script]] .. ers_top]]

# outline
# The base's floorplan sizes the die from the partition's abstract and the aspect, so the
# derivative's taller and wider partition gives its outline with no setting here.

# placement
# The first pass left the register block's clock gates up to 2.2 mm from their registers, moved
# there by the tree builder after the scan enable's tree was built, and port buffers up to
# 550 um from their pins.
set anchor_clock_gates 1
set anchor_port_drivers 1

# The side margins are a keep-out that the legalizer treats as hard, so the port buffers of scan
# pins higher on the side edges than the south margin stood more than 100 um from them. The
# side pins are packed at the south end of the edges, within 40 um of the south margin's rows.
set side_pin_start 2.0
set side_pin_pitch [expr {3 * 0.42}]
set margin_port_drivers 0
