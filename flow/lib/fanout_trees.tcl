# Planned buffer trees for the nets that reach most of a level: inputs held constant in the
# functional mode (the scan enable) and nets that drive mostly asynchronous clears and presets
# (the synchronized resets). The loads of each net are grouped by place into clusters of at
# most the fanout limit, a buffer is put at the centre of each cluster, and the buffers are
# grouped again until the driver has no more than the limit.

proc is_buffer_master {master} {
    set name [$master getName]
    if {![info exists ::buffer_masters($name)]} {
        set cell [get_lib_cells -quiet $name]
        set ::buffer_masters($name) [expr {[llength $cell] == 1 && [get_property $cell is_buffer]}]
    }
    return $::buffer_masters($name)
}

# pins that clear or preset a register without the clock, found by their timing arcs
proc is_async_pin {iterm} {
    set master [[$iterm getInst] getMaster]
    set name [$master getName]
    if {![info exists ::async_pins($name)]} {
        set pins {}
        set cell [get_lib_cells -quiet $name]
        if {[llength $cell] == 1} {
            foreach arc_set [$cell timing_arc_sets] {
                if {[$arc_set role] eq "Reg Set/Clr"} {
                    lappend pins [[$arc_set from] name]
                }
            }
        }
        set ::async_pins($name) $pins
    }
    return [expr {[[$iterm getMTerm] getName] in $::async_pins($name)}]
}

proc signal_pin {inst direction} {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ni {POWER GROUND} && [$iterm getIoType] eq $direction} {
            return $iterm
        }
    }
    return NULL
}

# The loads behind a net's buffers, and those buffers. A buffer that is kept from changes or
# drives a port counts as a load.
proc tree_loads {net} {
    set loads {}
    set buffers {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set output [signal_pin $inst OUTPUT]
        if {[is_buffer_master [$inst getMaster]] && ![$inst isDoNotTouch] && $output ne "NULL"
            && [$output getNet] ne "NULL" && [llength [[$output getNet] getBTerms]] == 0
            && ![[$output getNet] isDoNotTouch]} {
            lassign [tree_loads [$output getNet]] inner_loads inner_buffers
            lappend loads {*}$inner_loads
            lappend buffers $inst {*}$inner_buffers
        } else {
            lappend loads $iterm
        }
    }
    return [list $loads $buffers]
}

# roots of the planned trees, while the functional case values still hold
proc fanout_tree_roots {min_loads} {
    set roots {}
    foreach port [all_inputs -no_clocks] {
        if {[sta::pin_sim_logic_value [sta::get_port_pin $port]] ni {0 1}} {
            continue
        }
        set net [[[block] findBTerm [get_full_name $port]] getNet]
        if {$net ne "NULL" && [llength [lindex [tree_loads $net] 0]] > $min_loads} {
            lappend roots $net
        }
    }

    # Tie cells and other constant drivers are left to the tie sharing.
    foreach net [[block] getNets] {
        if {[$net getSigType] in {POWER GROUND CLOCK} || [llength [$net getBTerms]] > 0} {
            continue
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || [is_buffer_master [[$driver getInst] getMaster]]
            || [signal_pin [$driver getInst] INPUT] eq "NULL"} {
            continue
        }
        set loads [lindex [tree_loads $net] 0]
        if {[llength $loads] <= $min_loads} {
            continue
        }
        set pin [get_pins -quiet "[[$driver getInst] getName]/[[$driver getMTerm] getName]"]
        if {[llength $pin] == 1 && [sta::pin_sim_logic_value $pin] in {0 1}} {
            continue
        }
        set async 0
        foreach iterm $loads {
            incr async [is_async_pin $iterm]
        }
        if {2 * $async > [llength $loads]} {
            lappend roots $net
        }
    }
    return $roots
}

# Items {x y payload} are cut into as few clusters of at most size items as the count allows.
# Each cut goes across the longer side of the items' bounding box.
proc place_clusters {items size} {
    return [split_clusters $items [expr {([llength $items] + $size - 1) / $size}] $size]
}

proc split_clusters {items count size} {
    if {$count <= 1} {
        return [list $items]
    }
    set xs [lmap item $items {lindex $item 0}]
    set ys [lmap item $items {lindex $item 1}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $items]

    set total [llength $items]
    set lower [expr {$count / 2}]
    set first [expr {round(double($total) * $lower / $count)}]
    set first [expr {min($first, $lower * $size)}]
    set first [expr {max($first, $total - ($count - $lower) * $size)}]
    return [concat [split_clusters [lrange $sorted 0 [expr {$first - 1}]] $lower $size] \
        [split_clusters [lrange $sorted $first end] [expr {$count - $lower}] $size]]
}

proc pin_place {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        set box [[$iterm getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    return [list $x $y]
}

# With keep_buffers set, the buffers are kept from every change, else only their nets are,
# so that the repairs may still size a buffer.
proc build_fanout_tree {net max_fanout buffers max_slew keep_buffers {upper_slew ""}} {
    set block [block]
    lassign [tree_loads $net] loads old_buffers
    set items {}
    foreach iterm $loads {
        lappend items [list {*}[pin_place $iterm] $iterm]
        $iterm disconnect
    }
    foreach inst $old_buffers {
        set inner [[signal_pin $inst OUTPUT] getNet]
        odb::dbInst_destroy $inst
        if {$inner ne "NULL"} {
            odb::dbNet_destroy $inner
        }
    }

    # clusters, level by level from the loads
    set master [[ord::get_db] findMaster [lindex $buffers 0]]
    set created {}
    set levels 0
    while {[llength $items] > $max_fanout} {
        set next {}
        foreach cluster [place_clusters $items $max_fanout] {
            while {[$block findInst fanout_tree_$::fanout_tree_count] ne "NULL"} {
                incr ::fanout_tree_count
            }
            set name fanout_tree_$::fanout_tree_count
            set buffer [odb::dbInst_create $block $master $name]
            set output [odb::dbNet_create $block ${name}_net]
            set sum_x 0
            set sum_y 0
            foreach item $cluster {
                lassign $item x y iterm
                incr sum_x $x
                incr sum_y $y
                $iterm connect $output
            }
            set x [expr {$sum_x / [llength $cluster]}]
            set y [expr {$sum_y / [llength $cluster]}]
            $buffer setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
            $buffer setPlacementStatus PLACED
            [signal_pin $buffer OUTPUT] connect $output
            lappend created $buffer
            lappend next [list $x $y [signal_pin $buffer INPUT]]
        }
        set items $next
        incr levels
    }
    foreach item $items {
        [lindex $item 2] connect $net
    }
    global_connect

    size_fanout_tree $created $buffers $max_slew $upper_slew
    foreach inst $created {
        $inst setDoNotTouch $keep_buffers
        [[signal_pin $inst OUTPUT] getNet] setDoNotTouch 1
    }
    puts "fanout tree: [$net getName], [llength $loads] loads, [llength $created] buffers in $levels levels\
        (floor [expr {max(0, ([llength $loads] - 2) / ($max_fanout - 1))}],\
        [llength $old_buffers] buffers removed)"
    return $created
}

# Each buffer gets the smallest size whose drive resistance and load give an edge within
# max_slew, from the leaves up, so that a buffer sees the sizes of those it drives. Buffers that
# drive other buffers of the tree run long wires beside switching nets and are held to the
# sharper upper_slew, because a weak driver there lets its neighbours couple a glitch onto the
# resets and scan enables below.
proc size_fanout_tree {created buffers max_slew {upper_slew ""}} {
    estimate_parasitics -placement
    set scene [sta::cmd_scene]
    set masters {}
    foreach name $buffers {
        foreach pin [get_lib_pins $name/*] {
            if {[get_property $pin direction] eq "output"} {
                lappend masters [list $name [get_property $pin drive_resistance]]
            }
        }
    }
    set masters [lsort -real -decreasing -index 1 $masters]
    foreach inst $created {
        set output_net [[signal_pin $inst OUTPUT] getNet]
        set load [expr {1e12 * [[get_nets [$output_net getName]] capacitance $scene max]}]
        set limit $max_slew
        if {$upper_slew ne ""} {
            foreach iterm [$output_net getITerms] {
                if {[$iterm isInputSignal] && [string match fanout_tree_* [[$iterm getInst] getName]]} {
                    set limit $upper_slew
                }
            }
        }
        set chosen [lindex $masters end 0]
        foreach entry $masters {
            lassign $entry name resistance
            if {$resistance * $load <= $limit} {
                set chosen $name
                break
            }
        }
        if {$chosen ne [[$inst getMaster] getName]} {
            replace_cell [$inst getName] $chosen
        }
    }
    set worst 0.0
    foreach inst $created {
        set worst [expr {max($worst, [get_property [get_pins [$inst getName]/[[[signal_pin $inst OUTPUT] getMTerm] getName]] slew_max])}]
    }
    set sizes [dict create]
    foreach inst $created {
        dict incr sizes [[$inst getMaster] getName]
    }
    puts "fanout tree: sizes $sizes, worst edge [format %.3f $worst] ns"
}

proc release_fanout_trees {} {
    set released 0
    foreach inst [[block] getInsts] {
        if {![string match fanout_tree_* [$inst getName]]} {
            continue
        }
        $inst setDoNotTouch 0
        set net [[signal_pin $inst OUTPUT] getNet]
        if {$net ne "NULL"} {
            $net setDoNotTouch 0
        }
        incr released
    }
    puts "fanout trees: $released buffers released"
}

set fanout_tree_count 0

