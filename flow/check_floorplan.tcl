source [file join [file dirname [info script]] lib common.tcl]

# targets of the specification
set target_utilization 0.52
set target_top_layer(tile_sorter) TopMetal1
set target_top_layer(ers_top) TopMetal2
set target_aspect 1.6
set target_channel 30.0
set target_south_margin 30.0
set least_halo 5.0
set chains(tile_sorter) 4
set chains(ers_top) 20
set tiles 4

# A derivative's levels (tile_sorter_hd, ers_top_hd) are held to the targets of the base's
# module that they build.
set level $::env(CHECK_LEVEL)
regexp {^(tile_sorter|ers_top)(.*)$} $level -> module part
set ::env(PNR_RESULTS) $::env(CHECK_DIR)/$level
set ::env(PNR_NETLIST) $::env(CHECK_NETLIST)
set ::env(PNR_SDC) ""
set ::env(PNR_PARTITION_VIEWS) $::env(CHECK_DIR)/tile_sorter$part/views
source $::env(CHECK_FLOW)/$level/setup.tcl

read_lef $platform_dir/lef/sg13g2_tech.lef
read_lef $platform_dir/lef/sg13g2_stdcell.lef
foreach lef $::env(CHECK_LEFS) {
    if {[file exists $lef]} {
        read_lef $lef
    }
}
read_def $results_dir/3_place.def

set failures 0

# A miss that the project lists in signoff/pending, under check-floorplan-ITEM-LEVEL, is printed
# as open and does not fail; a listed item that passes fails, so that its row is removed.
set pending_rows {}
if {[file exists signoff/pending]} {
    set pending_file [open signoff/pending]
    foreach line [split [read $pending_file] \n] {
        if {[regexp "^check-floorplan-(\\S+)-$level\\s+(.+)$" $line -> item reason]} {
            dict set pending_rows $item $reason
        }
    }
    close $pending_file
}
set pending_seen {}
proc verdict {ok item detail} {
    if {[dict exists $::pending_rows $item]} {
        set passed [expr {$ok && (![dict exists $::pending_seen $item] || [dict get $::pending_seen $item])}]
        dict set ::pending_seen $item $passed
        if {!$ok} {
            puts [format "%-4s %-28s %s (pending: %s)" open $item $detail [dict get $::pending_rows $item]]
            return
        }
    }
    puts [format "%-4s %-28s %s" [expr {$ok ? "pass" : "FAIL"}] $item $detail]
    if {!$ok} {
        incr ::failures
    }
}

proc box_um {box} {
    return [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

proc inst_box {name} {
    return [box_um [[[block] findInst $name] getBBox]]
}

# edge of the die that a port lies on, and its position along that edge
proc pin_place {port} {
    set bterm [[block] findBTerm $port]
    if {$bterm eq "NULL"} {
        return {none 0}
    }
    set box [$bterm getBBox]
    set die [[block] getDieArea]
    set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    set distance [dict create \
        south [expr {$y - [microns [$die yMin]]}] north [expr {[microns [$die yMax]] - $y}] \
        west [expr {$x - [microns [$die xMin]]}] east [expr {[microns [$die xMax]] - $x}]]
    set edge [lindex [lsort -real -stride 2 -index 1 $distance] 0]
    return [list $edge [expr {$edge eq "south" || $edge eq "north" ? $x : $y}]]
}

proc ports_on_edge {ports edge} {
    set wrong {}
    foreach port $ports {
        if {[lindex [pin_place $port] 0] ne $edge} {
            lappend wrong $port
        }
    }
    return $wrong
}

proc in_order {ports} {
    set previous -1e9
    foreach port $ports {
        set position [lindex [pin_place $port] 1]
        if {$position <= $previous} {
            return 0
        }
        set previous $position
    }
    return 1
}

proc layer_level {name} {
    return [[[[ord::get_db] getTech] findLayer $name] getRoutingLevel]
}

proc highest_shape_layer {} {
    set highest 0
    foreach bterm [[block] getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                set highest [expr {max($highest, [[$box getTechLayer] getRoutingLevel])}]
            }
        }
    }
    foreach net [[block] getNets] {
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {![$box isVia]} {
                    set highest [expr {max($highest, [[$box getTechLayer] getRoutingLevel])}]
                }
            }
        }
    }
    return $highest
}

# cell area of the synthesized netlist, from the instances' masters
proc synthesized_area {netlist} {
    set area 0.0
    set masters {}
    set channel [open $netlist]
    while {[gets $channel line] >= 0} {
        if {[regexp {^\s*([A-Za-z_][A-Za-z0-9_]*)\s+\S+\s*\($} $line -> cell] ||
            [regexp {^\s*([A-Za-z_][A-Za-z0-9_]*)\s+\S+\s*\(\s*\.} $line -> cell]} {
            set master [[ord::get_db] findMaster $cell]
            if {$master ne "NULL" && ![$master isBlock]} {
                set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
            }
        }
    }
    close $channel
    return $area
}

proc is_flop {inst} {
    return [expr {[$inst findITerm SCD] ne "NULL" || [string match "*df*" [[$inst getMaster] getName]]}]
}

# the next stage of a scan chain behind a net: scan inputs of flops and of blocks, and output
# ports, found through buffers and inverters, with the number of inversions on the way
proc chain_successors {net block_scan_pin} {
    set found {}
    set nets [list [list $net 0]]
    set seen {}
    while {[llength $nets] > 0} {
        lassign [lindex $nets 0] net inversions
        set nets [lrange $nets 1 end]
        if {[dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        foreach bterm [$net getBTerms] {
            if {[regexp {^scan_out\[} [$bterm getName]]} {
                lappend found [list port [$bterm getName] $inversions]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            set pin [[$iterm getMTerm] getName]
            if {$pin eq "SCD"} {
                lappend found [list flop $inst $inversions]
            } elseif {[[$inst getMaster] isBlock] && [regexp $block_scan_pin $pin]} {
                lappend found [list block $iterm $inversions]
            } elseif {[regexp {^sg13g2_(buf|inv)_} $master -> kind]} {
                set output [[$inst findITerm [expr {$kind eq "buf" ? "X" : "Y"}]] getNet]
                if {$output ne "NULL"} {
                    lappend nets [list $output [expr {$inversions + ($kind eq "inv")}]]
                }
            }
        }
    }
    return $found
}

# A flop whose output feeds only the data input of another flop may be the first stage of a
# synchronizer.
proc may_be_first_stage {inst} {
    set net [[$inst findITerm Q] getNet]
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "SCD"} {
            lappend loads $iterm
        }
    }
    return [expr {[llength $loads] == 1 && [[[lindex $loads 0] getMTerm] getName] eq "D"}]
}

# Each chain is followed from its input port to an output port. A hardened block passes the
# chain from its scan input to the scan output of the same bit.
proc trace_chains {scan_in_ports} {
    set results {}
    foreach port $scan_in_ports {
        set net [[[block] findBTerm $port] getNet]
        set flops 0
        set blocks {}
        set last ""
        set end ""
        set fault ""
        while {$net ne "NULL"} {
            set next [chain_successors $net {^scan_in\[}]
            if {[llength $next] != 1} {
                set fault "[llength $next] successors after [$net getName]"
                break
            }
            lassign [lindex $next 0] kind object inversions
            if {$inversions % 2 != 0} {
                set fault "inverted after [$net getName]"
                break
            }
            if {$kind eq "port"} {
                set end $object
                break
            } elseif {$kind eq "flop"} {
                if {[dict exists $results visited [$object getName]]} {
                    set fault "flop [$object getName] twice"
                    break
                }
                dict set results visited [$object getName] 1
                incr flops
                set last $object
                set net [[$object findITerm Q] getNet]
            } else {
                set inst [$object getInst]
                regexp {\[(\d+)\]} [[$object getMTerm] getName] -> bit
                lappend blocks "[$inst getName]/$bit"
                set last ""
                set net [[$inst findITerm "scan_out\[$bit\]"] getNet]
            }
        }
        dict set results chain $port [list $end $flops $blocks $last $fault]
    }
    return $results
}

# outline, macros and keep-outs
set die [box_um [[block] getDieArea]]
lassign $die die_x1 die_y1 die_x2 die_y2
set macro_insts {}
foreach inst [[block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macro_insts $inst
    }
}
if {[info exists macro_halo]} {
    verdict [expr {$macro_halo >= $least_halo}] keep-out "halo $macro_halo um, at least $least_halo"
    set intruders {}
    foreach macro $macro_insts {
        lassign [box_um [$macro getBBox]] x1 y1 x2 y2
        set keepout [list [dbu [expr {$x1 - $macro_halo}]] [dbu [expr {$y1 - $macro_halo}]] \
            [dbu [expr {$x2 + $macro_halo}]] [dbu [expr {$y2 + $macro_halo}]]]
        foreach inst [[block] getInsts] {
            if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
                continue
            }
            set box [$inst getBBox]
            if {[$box xMin] < [lindex $keepout 2] && [$box xMax] > [lindex $keepout 0] &&
                [$box yMin] < [lindex $keepout 3] && [$box yMax] > [lindex $keepout 1]} {
                lappend intruders [$inst getName]
            }
        }
    }
    verdict [expr {[llength $intruders] == 0}] keep-out "[llength $intruders] cells within a macro's halo [lrange $intruders 0 4]"
}

# routing layers
verdict [expr {$max_routing_layer eq $target_top_layer($module)}] routing-layer \
    "flow's top routing layer $max_routing_layer, target $target_top_layer($module)"
set highest [highest_shape_layer]
verdict [expr {$highest <= [layer_level $target_top_layer($module)]}] routing-layer \
    "highest pin or grid layer is routing level $highest"

# scan
set scan_in_ports [expand_ports scan_in]
set scan_out_ports [expand_ports scan_out]
verdict [expr {[llength $scan_in_ports] == $chains($module) && [llength $scan_out_ports] == $chains($module)}] \
    scan-ports "[llength $scan_in_ports] scan inputs, [llength $scan_out_ports] scan outputs, target $chains($module)"
verdict [expr {$scan_chains == $chains($module)}] scan-chains "flow's chain count $scan_chains"
set traced [trace_chains $scan_in_ports]
set plain_flops {}
set flop_count 0
set spare_flops 0
foreach inst [[block] getInsts] {
    if {[$inst findITerm SCD] ne "NULL" && [string match spare_* [$inst getName]]} {
        incr spare_flops
    } elseif {[$inst findITerm SCD] ne "NULL"} {
        incr flop_count
    } elseif {[dict exists $scan_pairs [[$inst getMaster] getName]]} {
        lappend plain_flops [$inst getName]
    }
}
verdict [expr {[llength $plain_flops] == 0}] scan-flops "[llength $plain_flops] flops without scan [lrange $plain_flops 0 4]"
set chained 0
dict for {port chain} [dict get $traced chain] {
    lassign $chain end flops blocks last fault
    incr chained $flops
    regexp {\[(\d+)\]} $port -> bit
    set ok [expr {$fault eq "" && $end eq "scan_out\[$bit\]"}]
    verdict $ok scan-chain "$port to [expr {$end eq "" ? "nothing" : $end}]: $flops flops [join $blocks { }] $fault"
    if {$last ne ""} {
        verdict [expr {![may_be_first_stage $last]}] scan-chain-end "$port ends on [$last getName]"
    }
}
verdict [expr {$chained == $flop_count}] scan-coverage \
    "$chained of $flop_count scan flops on the chains, $spare_flops spare flops off them"
set enable_loads [llength [[[[block] findBTerm scan_en] getNet] getITerms]]
verdict [expr {$enable_loads <= 8}] scan-enable "scan_en port drives $enable_loads pins"

if {$module eq "tile_sorter"} {
    # utilization of the synthesized netlist over the core
    lassign $core_margin margin_x margin_y
    set core_area [expr {($die_x2 - $die_x1 - 2 * $margin_x) * ($die_y2 - $die_y1 - 2 * $margin_y)}]
    set macro_area 0.0
    foreach macro $macro_insts {
        lassign [box_um [$macro getBBox]] x1 y1 x2 y2
        set macro_area [expr {$macro_area + ($x2 - $x1) * ($y2 - $y1)}]
    }
    set logic_area [synthesized_area $netlist]
    set start [expr {($logic_area + $macro_area) / $core_area}]
    verdict [expr {abs($start - $target_utilization) <= 0.005 && $utilization == $target_utilization}] utilization \
        [format "%.1f%% of the core from the synthesized netlist (%.0f + %.0f um2), flow setting %.2f" \
            [expr {100 * $start}] $logic_area $macro_area $utilization]

    # macro stack from south to north and the sides of their pins
    set banks [instances_of $bucket_bank_master]
    set rows [instances_of $row_buffer_master]
    set stack [concat $banks $rows]
    set orientations {}
    set bottoms {}
    foreach name $stack {
        lappend orientations [[[block] findInst $name] getOrient]
        lappend bottoms [lindex [inst_box $name] 1]
    }
    verdict [expr {[llength $banks] == 2 && [llength $rows] == 2}] macros "bucket banks $banks, row buffers $rows"
    verdict [expr {$orientations eq {MX R0 MX R0}}] macro-orientation "[join $orientations { }] for [join $stack { }]"
    verdict [expr {$bottoms eq [lsort -real $bottoms]}] macro-stack "south to north: [join $stack { }]"

    # pin-side keep-outs in the two channels
    set partial 0
    foreach blockage [[block] getBlockages] {
        if {[$blockage getMaxDensity] > 0} {
            incr partial
        }
    }
    verdict [expr {$partial >= [llength $stack]}] keep-out "$partial partial blockages in front of macro pins"

    # pins
    set link [link_pin_order link_]
    set wrong [ports_on_edge $link south]
    verdict [expr {[llength $wrong] == 0 && [in_order $link]}] link-pins "south edge, inherited order; off edge: $wrong"
    lassign [pin_place core_clk] edge position
    set middle [expr {($die_x1 + $die_x2) / 2}]
    verdict [expr {$edge eq "south" && abs($position - $middle) <= $pin_pitch}] clock-pin \
        "core_clk on the $edge edge at $position um, middle at $middle um"
    set north [expand_ports {row_valid row_tag row_index row_words row_ack row_skip row_credit row_data_valid
        row_data_addr row_data cfg_enable cfg_frame_rows_m1 stat_stall stat_late stat_overflow}]
    set wrong [ports_on_edge $north north]
    verdict [expr {[llength $wrong] == 0}] north-pins "row bus, cfg and stat on the north edge; off edge: $wrong"
    set wrong {}
    foreach port [expand_ports {scan_en test_mode scan_in scan_out}] {
        if {[lindex [pin_place $port] 0] ni {west east}} {
            lappend wrong $port
        }
    }
    verdict [expr {[llength $wrong] == 0}] scan-pins "scan pins west and east; off edge: $wrong"
}

if {$module eq "ers_top"} {
    set width [expr {$die_x2 - $die_x1}]
    set height [expr {$die_y2 - $die_y1}]
    verdict [expr {abs($width / $height - $target_aspect) <= 0.01 * $target_aspect}] aspect \
        [format "%.1f x %.1f um, %.3f:1" $width $height [expr {$width / $height}]]

    # partitions along the south edge, in tile order
    set tile_names {}
    for {set tile 0} {$tile < $tiles} {incr tile} {
        lappend tile_names u_tile$tile
    }
    set previous_x2 ""
    foreach name $tile_names {
        set inst [[block] findInst $name]
        if {$inst eq "NULL"} {
            verdict 0 partitions "no $name"
            continue
        }
        lassign [inst_box $name] x1 y1 x2 y2
        verdict [expr {[$inst getOrient] eq "R0"}] partition-orientation "$name [$inst getOrient]"
        verdict [expr {$y1 - $die_y1 <= $target_south_margin}] south-margin [format "%s %.2f um" $name [expr {$y1 - $die_y1}]]
        if {$previous_x2 ne ""} {
            verdict [expr {$x1 > $previous_x2 && $x1 - $previous_x2 <= $target_channel}] channel \
                [format "west of %s %.2f um" $name [expr {$x1 - $previous_x2}]]
        }
        set previous_x2 $x2
    }

    # link pins in tile order, each below its partition's pin
    set link {}
    for {set tile 0} {$tile < $tiles} {incr tile} {
        set link [concat $link [link_pin_order link${tile}_]]
    }
    set wrong [ports_on_edge $link south]
    verdict [expr {[llength $wrong] == 0 && [in_order $link]}] link-pins "south edge, tile and inherited order; off edge: $wrong"
    set misaligned {}
    for {set tile 0} {$tile < $tiles} {incr tile} {
        set inst [[block] findInst u_tile$tile]
        foreach port [link_pin_order link${tile}_] inner [link_pin_order link_] {
            set box [[[$inst getMaster] findMTerm $inner] getBBox]
            set inner_x [microns [expr {[[$inst getBBox] xMin] + ([$box xMin] + [$box xMax]) / 2}]]
            if {abs([lindex [pin_place $port] 1] - $inner_x) > 0.01} {
                lappend misaligned $port
            }
        }
    }
    verdict [expr {[llength $misaligned] == 0}] link-alignment "top pins not below their partition pin: [lrange $misaligned 0 4]"
    set west_end [lindex [pin_place link0_rst_n] 1]
    set corner {}
    foreach port {core_clk core_rst_n} {
        lassign [pin_place $port] edge position
        if {!($edge eq "west" || ($edge eq "south" && $position < $west_end))} {
            lappend corner $port
        }
    }
    verdict [expr {[llength $corner] == 0}] corner-pins "core_clk and core_rst_n at the southwest corner; elsewhere: $corner"
    set north {}
    foreach bterm [[block] getBTerms] {
        if {[regexp {^(out_|s_axi_)} [$bterm getName]]} {
            lappend north [$bterm getName]
        }
    }
    set wrong [ports_on_edge $north north]
    verdict [expr {[llength $wrong] == 0}] north-pins "out_ and s_axi_ on the north edge; off edge: [lrange $wrong 0 4]"
    set wrong {}
    foreach port [expand_ports {scan_en test_mode scan_in scan_out}] {
        if {[lindex [pin_place $port] 0] ni {west east}} {
            lappend wrong $port
        }
    }
    verdict [expr {[llength $wrong] == 0}] scan-pins "scan pins west and east; off edge: [lrange $wrong 0 4]"

    # output buffers in the north strip, above the partitions
    set partition_top [lindex [inst_box u_tile0] 3]
    foreach name [instances_of $output_buffer_master] {
        lassign [inst_box $name] x1 y1 x2 y2
        verdict [expr {$y1 > $partition_top}] output-buffers "$name from $y1 um, partitions end at $partition_top um"
    }
}

dict for {item reason} $pending_rows {
    if {![dict exists $pending_seen $item] || [dict get $pending_seen $item]} {
        puts [format "%-4s %-28s %s" FAIL $item "listed in signoff/pending but not failing: remove its row"]
        incr failures
    }
}

puts "check_floorplan $level: $failures failed"
if {$failures > 0} {
    exit 1
}
