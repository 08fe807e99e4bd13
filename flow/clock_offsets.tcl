# worst setup and hold slack of the paths between two clocks, on a routed level with its
# extracted wires at one corner, in the functional mode
source [file join [file dirname [info script]] $::env(OFFSET_LEVEL) setup.tcl]

set corner $::env(OFFSET_CORNER)
read_views $corner $macros [expr {[info exists partition_master] ? [partition_views] : {}}]
read_db $::env(OFFSET_DB)
read_spef $::env(OFFSET_SPEF)
set ::clock_tree_built 1
read_constraints $sdc_file
set_propagated_clock [all_clocks]

# The reset ports are bounded by a maximum delay, which no clock offset or period changes.
# Scan data inputs are read only in shift, where every domain runs on the test clock, so they
# are kept apart from the functional paths.
proc path_kind {path} {
    set start [get_full_name [get_property $path startpoint]]
    set end [get_full_name [get_property $path endpoint]]
    if {[llength [get_ports -quiet $start]] && [regexp {rst_n$|aresetn$} $start]} {
        return reset
    }
    if {[regexp {(^|/)(SCD|scan_in\[[0-9]+\])$} $end] || [regexp {^scan_out\[[0-9]+\]$} $end]} {
        return scan
    }
    return data
}

set results [open $::env(OFFSET_RESULTS) w]
puts $results [join {corner from to check kind paths slack_ns startpoint endpoint} \t]

foreach {from to} $::env(OFFSET_CLOCKS) {
    foreach {side check} {max setup min hold} {
        set paths [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay $side \
            -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint -sort_by_slack]
        foreach kind {data scan} {
            set count 0
            set worst ""
            foreach path $paths {
                if {[path_kind $path] ne $kind} continue
                incr count
                if {$worst eq "" || [get_property $path slack] < [get_property $worst slack]} {
                    set worst $path
                }
            }
            if {$worst eq ""} {
                puts $results [join [list $corner $from $to $check $kind 0 none - -] \t]
                continue
            }
            puts $results [join [list $corner $from $to $check $kind $count \
                [format %.3f [get_property $worst slack]] \
                [get_full_name [get_property $worst startpoint]] [get_full_name [get_property $worst endpoint]]] \t]
            if {$kind eq "data"} {
                report_checks -from [get_property $worst startpoint] -to [get_property $worst endpoint] \
                    -path_delay $side -format full_clock_expanded -digits 3
            }
        }
    }
}

close $results
