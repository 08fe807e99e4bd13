# setup and hold slack of the change's hops in one mode at one corner, on given parasitics
source [file join [file dirname [info script]] .. flow ers_top setup.tcl]

set corner $::env(HOP_CORNER)
read_views $corner $macros [partition_views]
read_db $::env(HOP_DB)
set ::clock_tree_built 1
read_constraints $::env(HOP_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(HOP_SPEF)

proc worst_path {pin delay} {
    set worst ""
    foreach path [find_timing_paths -to [get_pins $pin] -path_delay $delay] {
        if {$worst eq "" || [get_property $path slack] < [get_property $worst slack]} {
            set worst $path
        }
    }
    return $worst
}

set mode [file rootname [file tail $::env(HOP_SDC)]]
set channel [open $::env(HOP_REPORT) w]
foreach pin [split [string trim [read_file $::env(HOP_PINS)]] \n] {
    foreach delay {max min} {
        set path [worst_path $pin $delay]
        if {$path eq ""} {
            puts $channel [format "%-8s %-5s %-5s %-55s %9s %s" $mode $corner $delay $pin untimed -]
            continue
        }
        puts $channel [format "%-8s %-5s %-5s %-55s %9.3f %s" $mode $corner $delay $pin \
            [get_property $path slack] [get_full_name [get_property $path startpoint]]]
    }
}
foreach line [split [string trim [read_file $::env(HOP_PAIRS)]] \n] {
    lassign $line from pin
    foreach delay {max min} {
        set path [find_timing_paths -from [get_cells $from] -to [get_pins $pin] -path_delay $delay]
        set label "from $from"
        if {$path eq ""} {
            puts $channel [format "%-8s %-5s %-5s %-55s %9s %s" $mode $corner $delay $pin untimed $label]
            continue
        }
        puts $channel [format "%-8s %-5s %-5s %-55s %9.3f %s" $mode $corner $delay $pin [get_property [lindex $path 0] slack] $label]
    }
}
close $channel
sta::redirect_file_begin $::env(HOP_REPORT).paths
foreach pin [split [string trim [read_file $::env(HOP_PINS)]] \n] {
    report_checks -to [get_pins $pin] -path_delay min -fields {slew cap} -digits 3
}
foreach line [split [string trim [read_file $::env(HOP_PAIRS)]] \n] {
    lassign $line from pin
    report_checks -from [get_cells $from] -to [get_pins $pin] -path_delay min -fields {slew cap} -digits 3
}
sta::redirect_file_end
