# slew at given pins and ports of a routed level, on wires extracted here, with the scan enable
# free to switch
source [file join [file dirname [info script]] $::env(SLEW_LEVEL) setup.tcl]

read_views slow $macros [expr {[info exists partition_master] ? [partition_views] : {}}]
read_db $::env(SLEW_DB)
read_constraints $sdc_file
unset_case_analysis [get_ports scan_en]
set_load 0.020 [all_outputs]
set_routing_layers -signal $min_routing_layer-$max_routing_layer
extract_for_timing $platform_dir/rcx_patterns.rules
set_propagated_clock [all_clocks]

foreach port $::env(SLEW_PORTS) {
    puts [format "slew port %s %.3f ns" $port [get_property [get_ports $port] slew_max]]
}
foreach pin $::env(SLEW_PINS) {
    puts [format "slew pin %s %.3f ns" $pin [get_property [get_pins $pin] slew_max]]
}
