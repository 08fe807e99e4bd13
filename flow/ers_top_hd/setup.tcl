source [file join [file dirname [info script]] .. ers_top setup.tcl]

set derivative ers_top_hd
set base_flow [file normalize [file join [file dirname [info script]] .. ers_top]]

# outline
# The base's floorplan sizes the die from the partition's abstract and the aspect, so the
# derivative's taller and wider partition gives its outline with no setting here.
