# Mean clock arrival of each branch of the core clock at the top: the top's own registers,
# the AXI registers, and each partition, whose registers see their clock pin's arrival plus
# the mean of the partition's own tree.
proc branch_means {} {
    set means [dict create]
    foreach inst $::partitions {
        dict set means [$inst getName] [expr {[pin_arrival "[$inst getName]/core_clk"] + $::partition_mean}]
    }
    dict set means core [mean [register_arrivals core_clk]]
    dict set means axi [mean [register_arrivals s_axi_aclk]]
    return $means
}

proc net_load {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            return $iterm
        }
    }
    error "net [$net getName] has no load"
}

# where a branch takes its padding: the pin ahead of which a buffer goes, and its place
proc branch_pad_point {branch} {
    switch $branch {
        core {
            set pin clock_riser_0/A
        }
        axi {
            # the clock mux, behind the pads that already stand before it
            set load [net_load [[[block] findBTerm s_axi_aclk] getNet]]
            while {[string match *_clock_pad_* [[$load getInst] getName]]} {
                set load [net_load [[[$load getInst] findITerm X] getNet]]
            }
            set pin "[[$load getInst] getName]/[[$load getMTerm] getName]"
        }
        default {
            set pin $branch/core_clk
        }
    }
    lassign [[[block] findITerm $pin] getAvgXY] found x y
    if {$branch ni {core axi}} {
        set y [dbu $::tap_y]
    }
    return [list $pin [microns $x] [microns $y]]
}

# Pads every branch that comes earlier than the latest by more than the match with a buffer
# at a time, and returns the number of buffers. update is called after each, to time the
# change. A routed net that a pad splits loses its wires, so that the router lays them again.
proc balance_branches {update} {
    set means [branch_means]
    puts "clock branch means: $means"
    set target [tcl::mathfunc::max {*}[dict values $means]]
    set total 0
    foreach branch [dict keys $means] {
        set count 0
        while {[dict get [branch_means] $branch] < $target - $::clock_match} {
            lassign [branch_pad_point $branch] pin x y
            set load [[[block] findITerm $pin] getInst]
            set held [$load isDoNotTouch]
            set net [[[block] findITerm $pin] getNet]
            $load setDoNotTouch 0
            $net setDoNotTouch 0
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
            set name ${branch}_clock_pad_[incr ::clock_pads]
            set buffer [insert_buffer -buffer_cell $::delay_buffer -load_pins [get_pins $pin] \
                -location [list $x $y] -buffer_name $name -net_name ${name}_net]
            $net setDoNotTouch 1
            $load setDoNotTouch $held
            set inst [[block] findInst [get_name $buffer]]
            $inst setDoNotTouch 1
            [[$inst findITerm X] getNet] setDoNotTouch 1
            eval $update
            incr count
        }
        puts "clock balance: $branch padded by $count buffers"
        incr total $count
    }
    puts "clock branch means after balance: [branch_means]"
    return $total
}

# Clock arrival over every register of the core clock domain and the AXI domain, the
# partitions' registers taken as their clock pin's arrival plus the earliest, mean and latest
# of the partition's own tree.
proc report_flat_arrivals {file} {
    regexp -line {^core_clk\s+\d+\s+(\S+)\s+(\S+)\s+(\S+)} $::partition_arrivals -> earliest mean latest
    set rows {}
    foreach inst $::partitions {
        set pin [pin_arrival "[$inst getName]/core_clk"]
        lappend rows [list [$inst getName] [expr {$pin + $earliest}] [expr {$pin + $mean}] [expr {$pin + $latest}]]
    }
    foreach {name port} {core core_clk axi s_axi_aclk} {
        set values [lsort -real [register_arrivals $port]]
        lappend rows [list $name [lindex $values 0] [mean $values] [lindex $values end]]
    }
    set channel [open $file w]
    puts $channel [format "%-10s %8s %8s %8s" branch earliest mean latest]
    foreach row $rows {
        puts $channel [format "%-10s %8.3f %8.3f %8.3f" {*}$row]
    }
    set first [tcl::mathfunc::min {*}[lmap row $rows {lindex $row 1}]]
    set last [tcl::mathfunc::max {*}[lmap row $rows {lindex $row 3}]]
    puts $channel [format "insertion delay %.3f ns, skew %.3f ns" $last [expr {$last - $first}]]
    close $channel
    puts [read_file $file]
}

# Hangs a macro's clock pins on a buffer of their own, fed from the net of the tree whose
# arrival sets the macro's clock at least offset ahead of the mean of its capture registers.
# The buffer climbs one tree level at a time until the offset is met, and stays untouched.
proc offset_macro_clock {macro captures offset buffer_master update} {
    set clock_pins [lmap name {A_CLK B_CLK} {$macro findITerm $name}]
    set capture_mean [mean [lmap inst $captures {pin_arrival "[$inst getName]/CLK"}]]
    set leaf_net [[lindex $clock_pins 0] getNet]

    lassign [[lindex $clock_pins 0] getAvgXY] found ax ay
    lassign [[lindex $clock_pins 1] getAvgXY] found bx by
    set name [$macro getName]_clock
    set buffer [odb::dbInst_create [block] [[ord::get_db] findMaster $buffer_master] $name]
    $buffer setLocation [expr {($ax + $bx) / 2}] [expr {min($ay, $by)}]
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create [block] ${name}_net]
    $net setSigType CLOCK
    [$buffer findITerm X] connect $net
    foreach iterm $clock_pins {
        $iterm disconnect
        $iterm connect $net
    }

    set source $leaf_net
    while 1 {
        [$buffer findITerm A] disconnect
        [$buffer findITerm A] connect $source
        eval $update
        set found_offset [expr {$capture_mean - [pin_arrival "[$macro getName]/A_CLK"]}]
        puts [format "clock offset of %s: %.3f ns from %s" [$macro getName] $found_offset [$source getName]]
        if {$found_offset >= $offset} {
            break
        }
        set driver [$source getFirstOutput]
        if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
            error "offset_macro_clock: no tree level before [$source getName] gives [$macro getName] $offset ns"
        }
        set source [[[$driver getInst] findITerm A] getNet]
    }
    $buffer setDoNotTouch 1
    $net setDoNotTouch 1

    # tree buffers that drove only the macro go
    set net $leaf_net
    while {$net ne $source && [llength [$net getITerms]] == 1} {
        set driver [[$net getFirstOutput] getInst]
        set input [[$driver findITerm A] getNet]
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
        set net $input
    }
    return $found_offset
}
