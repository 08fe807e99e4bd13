# kit views
foreach lef $::env(FLAT_LEF) { read_lef $lef }
foreach lib $::env(FLAT_LIBERTY) { read_liberty $lib }

# both levels, linked with the partition's netlist in each of its instances
read_verilog $::env(FLAT_PARTITION_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design -hier $::env(FLAT_TOP)

# parasitics of each level, the partition's once for each instance
read_spef $::env(FLAT_TOP_SPEF)
foreach instance $::env(FLAT_PARTITIONS) { read_spef -path $instance $::env(FLAT_PARTITION_SPEF) }

# constraints of the top on the routed trees
set ::clock_tree_built 1
foreach sdc $::env(FLAT_SDC) { read_sdc $sdc }
set_propagated_clock [all_clocks]

set results [open $::env(FLAT_RESULTS).tsv w]
proc record {name value} { puts $::results "$name\t$value" }

# a path lies in a partition when both of its ends do, and crosses the boundary when they lie apart
proc region {pin} {
    set first [lindex [split [get_full_name $pin] /] 0]
    expr {$first in $::env(FLAT_PARTITIONS) ? $first : "top"}
}

# worst slack at every endpoint
foreach {side check} {max setup min hold} {
    set worst [dict create all 1e30 partition 1e30 top 1e30 boundary 1e30]
    set total 0.0
    set failing 0
    set ends [sta::find_timing_paths -path_delay $side -group_path_count 100000000 -endpoint_path_count 1 -unique_paths_to_endpoint]
    foreach end $ends {
        set slack [get_property $end slack]
        set from [region [get_property $end startpoint]]
        set to [region [get_property $end endpoint]]
        set kind [expr {$from ne $to ? "boundary" : ($to eq "top" ? "top" : "partition")}]
        foreach key [list all $kind] {
            if {$slack < [dict get $worst $key]} { dict set worst $key $slack }
        }
        if {$slack < 0} {
            set total [expr {$total + $slack}]
            incr failing
        }
    }
    record ${check}_endpoints [llength $ends]
    record ${check}_failing $failing
    record ${check}_tns_ns [format %.3f $total]
    dict for {key slack} $worst {
        record ${check}_wns_${key}_ns [expr {$slack > 1e29 ? "none" : [format %.3f $slack]}]
    }
    set paths [sta::find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
    if {[llength $paths]} {
        set path [lindex $paths 0]
        record ${check}_worst_path "[get_full_name [get_property $path startpoint]] -> [get_full_name [get_property $path endpoint]]"
    }
    report_checks -path_delay $side -group_path_count 5 -endpoint_path_count 1 -sort_by_slack \
      -format full_clock_expanded -fields {slew cap fanout} -digits 3 > $::env(FLAT_RESULTS).$check.rpt
}

# endpoints without a check, and register clock pins without a clock
# An input port that drives nothing shows up as an unconstrained endpoint too. It is no path
# endpoint, so it is listed apart, as an unread input. The spare registers' clock pins are
# tied, and are counted apart.
foreach {flag key} {-unconstrained_endpoints unconstrained -no_clock unclocked} {
    set text ""
    with_output_to_variable text [list check_setup -verbose $flag]
    set names {}
    set unread {}
    set spares {}
    foreach line [split $text \n] {
        if {![regexp {^\s+(\S.*)$} $line -> name]} continue
        set ports [get_ports -quiet $name]
        if {$key eq "unconstrained" && [llength $ports] && [get_property [lindex $ports 0] direction] eq "input"} {
            lappend unread $name
        } elseif {$key eq "unclocked" && [regexp {(^|/)spare_[^/]*/CLK$} $name] \
                  && [sta::pin_sim_logic_value [get_pins $name]] in {0 1}} {
            lappend spares $name
        } else {
            lappend names $name
        }
    }
    if {$key eq "unclocked"} { record spare_clock_pins [llength $spares] }
    record $key [llength $names]
    record ${key}_names [join [lrange $names 0 19] " "]
    if {$key eq "unconstrained"} { record unread_inputs [join $unread " "] }
}

# clock arrival at every register, midway between early and late, and the latest late arrival
# Macros are left out, as they are no registers of the tree. The arrival is taken for the
# clock's rising edge, whatever edge the pin sees.
proc is_macro {pin} {
    [[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock
}

proc clock_arrival {pin clock} {
    set vertex [lindex [$pin vertices] 0]
    set found {}
    foreach edge {rise fall} {
        foreach side {min max} {
            set paths [$vertex path_iterator $edge $side]
            while {[$paths has_next]} {
                set path [$paths next]
                if {[regexp {^\S+ \S+ \S+ (\S+) \^ \(clock prop\)} [$path tag] -> name] && $name eq $clock} {
                    dict lappend found $side [$path arrival]
                }
            }
            $paths finish
        }
    }
    if {![dict exists $found min] || ![dict exists $found max]} { return {} }
    list [tcl::mathfunc::min {*}[dict get $found min]] [tcl::mathfunc::max {*}[dict get $found max]]
}

if {[info exists ::env(FLAT_CLOCKS)]} {
    foreach clock $::env(FLAT_CLOCKS) {
        set edge [[sta::find_clock $clock] time rise]
        set count 0
        set elsewhere 0
        set latest -1e30
        set lowest 1e30
        set highest -1e30
        set sums {}
        set insertions {}
        foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
            if {[is_macro $pin]} continue
            set arrival [clock_arrival $pin $clock]
            if {![llength $arrival]} {
                incr elsewhere
                continue
            }
            lassign $arrival early late
            set middle [expr {(($early + $late) / 2 - $edge) * 1e9}]
            set late [expr {($late - $edge) * 1e9}]
            incr count
            if {$late > $latest} { set latest $late; set latest_pin [get_full_name $pin] }
            if {$middle < $lowest} { set lowest $middle; set lowest_pin [get_full_name $pin] }
            if {$middle > $highest} { set highest $middle; set highest_pin [get_full_name $pin] }
            set where [region $pin]
            foreach key [list all $where] {
                dict incr counts $key
                dict set sums $key [expr {([dict exists $sums $key] ? [dict get $sums $key] : 0.0) + $middle}]
            }
            if {![dict exists $insertions $where] || $late > [dict get $insertions $where]} {
                dict set insertions $where $late
            }
        }
        record ${clock}_registers $count
        record ${clock}_elsewhere $elsewhere
        if {!$count} continue
        record ${clock}_insertion_ns [format %.3f $latest]
        record ${clock}_insertion_pin $latest_pin
        record ${clock}_earliest_ns [format %.3f $lowest]
        record ${clock}_earliest_pin $lowest_pin
        record ${clock}_latest_ns [format %.3f $highest]
        record ${clock}_latest_pin $highest_pin
        record ${clock}_skew_ns [format %.3f [expr {$highest - $lowest}]]
        dict for {key sum} $sums {
            record ${clock}_mean_${key}_ns [format %.3f [expr {$sum / [dict get $counts $key]}]]
        }
        dict for {key late} $insertions {
            record ${clock}_insertion_in_${key}_ns [format %.3f $late]
        }
        unset counts
    }
}

close $results
puts "FLAT session done"
