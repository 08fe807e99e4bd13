source [file join [file dirname [info script]] $::env(PNR_LEVEL) setup.tcl]

set report [expr {[info exists ::env(FANOUT_REPORT)] ? $::env(FANOUT_REPORT) : "$results_dir/fanout.rpt"}]
set classes_report $::env(FANOUT_CLASSES)
set blocks [expr {[info procs partition_views] ne "" ? [partition_views] : {}}]
set top_count 30

# limits of the level
set cell_library [read_file $platform_dir/lib/sg13g2_stdcell_$cell_corner(slow).lib]
if {![regexp {default_max_fanout\s*:\s*([0-9.]+)} $cell_library -> fanout_limit]} {
    error "fanout: no default_max_fanout in the slow cell library"
}
if {![regexp {default_max_transition\s*:\s*([0-9.]+)} $cell_library -> slew_limit]} {
    error "fanout: no default_max_transition in the slow cell library"
}
set fanout_limit [expr {int($fanout_limit)}]
if {[info exists repair_max_transition]} {
    set slew_limit $repair_max_transition
}
set length_limit [expr {[dict exists $design_margins -max_wire_length] ? [dict get $design_margins -max_wire_length] : 0}]
if {![regexp {set_wire_rc\s+-signal\s+-resistance\s+\S+\s+-capacitance\s+(\S+)} \
        [read_file $platform_dir/setRC.tcl] -> wire_capacitance]} {
    error "fanout: no signal wire capacitance in the platform's wire model"
}
unset cell_library

# A driver takes the limit in pins, and each buffer takes one of them and gives the limit.
proc floor_buffers {loads} {
    if {$loads <= $::fanout_limit} {
        return 0
    }
    return [expr {int(ceil(double($loads - $::fanout_limit) / ($::fanout_limit - 1)))}]
}

proc is_buffer_master {name} {
    return [regexp {_(buf|inv|dlygate[0-9a-z]*)_[0-9]+$} $name]
}

proc pin_key {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# clock flag and input capacitance of each library pin, from one instance pin of it
proc port_facts {iterm} {
    set master [[$iterm getInst] getMaster]
    set key "[$master getName]/[[$iterm getMTerm] getName]"
    if {![info exists ::port_facts($key)]} {
        set pin [sta::find_pin [pin_key $iterm]]
        set port [expr {$pin eq "" ? "" : [get_property $pin liberty_port]}]
        if {$port eq ""} {
            if {![$master isBlock] && [$master getType] ni {CORE_ANTENNACELL}} {
                error "fanout: no library view of $key"
            }
            set ::port_facts($key) {0 0.0 0.0}
        } else {
            set resistance [get_property $port drive_resistance]
            set ::port_facts($key) [list [get_property $port is_clock] [get_property $port capacitance] \
                [expr {$resistance eq "" ? 0.0 : $resistance}]]
        }
    }
    return $::port_facts($key)
}

proc scan_load {key} {
    return [expr {[string match */SCD $key] || [string match port:scan_out* $key]}]
}

proc is_spare {inst} {
    return [string match spare_* [$inst getName]]
}

# synthesized netlist
read_views slow $macros $blocks
read_db $results_dir/2_floorplan.odb

foreach inst [[block] getInsts] {
    set original([$inst getName]) 1
}

# Nets are gathered into trees through the synthesized buffers and inverters, because placement
# takes many of them out and builds the tree again. The floor is given for both. Scan data pins
# and scan outputs are left out, because the flow stitches the chains after the floorplan.
foreach net [[block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$net getName]
    set loads {}
    set driver ""
    set kind other
    foreach iterm [$net getITerms] {
        if {[is_spare [$iterm getInst]]} {
            continue
        }
        set key [pin_key $iterm]
        set net_of($key) $name
        if {[scan_load $key]} {
            continue
        }
        if {[$iterm isInputSignal]} {
            lappend loads $key
            lappend inst_inputs([[$iterm getInst] getName]) $name
            if {[lindex [port_facts $iterm] 0]} {
                set clock_net($name) 1
            }
        } elseif {[$iterm isOutputSignal]} {
            set driver $key
            set master [[[$iterm getInst] getMaster] getName]
            if {[string match *tie* $master]} {
                set kind tie
            } elseif {[regexp {_buf_[0-9]+$} $master]} {
                set kind buffer
            } elseif {[regexp {_inv_[0-9]+$} $master]} {
                set kind inverter
            } elseif {[regexp {_mux2_[0-9]+$} $master]} {
                set kind mux
            }
        }
    }
    foreach bterm [$net getBTerms] {
        set key port:[$bterm getName]
        set net_of($key) $name
        if {[scan_load $key]} {
            continue
        }
        if {[$bterm getIoType] eq "OUTPUT"} {
            lappend loads $key
        } else {
            set driver $key
            set kind port
        }
    }
    set net_loads($name) $loads
    set net_driver($name) [list $driver $kind]
}

proc driver_input {name pins} {
    lassign $::net_driver($name) driver kind
    set inst [lindex [split $driver /] 0]
    return [lmap pin $pins {expr {[info exists ::net_of($inst/$pin)] ? $::net_of($inst/$pin) : [continue]}}]
}

# clock nets reach clock pins through buffers, inverters and the clock inputs of muxes
set pending [array names clock_net]
while {[llength $pending] > 0} {
    set name [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    switch [lindex $net_driver($name) 1] {
        buffer - inverter { set inputs [driver_input $name A] }
        mux { set inputs [driver_input $name {A0 A1}] }
        default { set inputs {} }
    }
    foreach input $inputs {
        if {![info exists clock_net($input)]} {
            set clock_net($input) 1
            lappend pending $input
        }
    }
}

# root net of a tree, and whether the net carries its complement
proc tree_root {name} {
    set parity 0
    for {set depth 0} {[lindex $::net_driver($name) 1] in {buffer inverter}} {incr depth} {
        set inputs [driver_input $name A]
        if {[llength $inputs] != 1 || $depth > 1000} {
            error "fanout: [lindex $::net_driver($name) 0] has no input net"
        }
        set parity [expr {$parity ^ ([lindex $::net_driver($name) 1] eq "inverter")}]
        set name [lindex $inputs 0]
    }
    return [list $name $parity]
}

set synthesized_nets {}
foreach name [array names net_loads] {
    lassign [tree_root $name] root parity
    set tree_of($name) $root
    set net_parity($name) $parity
    lappend tree_nets($root) $name
    set count [llength $net_loads($name)]
    set group [expr {[lindex $net_driver($name) 1] eq "tie" ? "constant" :
        [info exists clock_net($name)] ? "clock" : "data"}]
    set net_group($name) $group
    if {$count > $fanout_limit} {
        lappend synthesized_nets [list $name $group $count [floor_buffers $count]]
    }
}

foreach root [array names tree_nets] {
    set buffers {}
    set group data
    foreach name $tree_nets($root) {
        if {$name ne $root} {
            lappend buffers [lindex [split [lindex $net_driver($name) 0] /] 0]
        }
        if {[info exists clock_net($name)]} {
            set group clock
        }
    }
    if {[lindex $net_driver($root) 1] eq "tie"} {
        set group constant
    }
    set loads {}
    foreach name $tree_nets($root) {
        foreach key $net_loads($name) {
            if {[lindex [split $key /] 0] ni $buffers} {
                lappend loads $key
            }
        }
    }
    set tree_loads($root) $loads
    set tree_buffers($root) $buffers
    set tree_group($root) $group
}
puts "fanout: [array size net_loads] synthesized nets in [array size tree_nets] trees"

# final database, timed at the slow corner on its extracted wires
ord::clear
array unset port_facts
read_views slow $macros $blocks
read_db $results_dir/final.odb
set ::clock_tree_built 1
read_constraints $sdc_file
set_propagated_clock [all_clocks]
read_spef $results_dir/final_slow.spef
report_worst_slack -max -digits 3

# input ports drive as the constraints' driving cell
set port_resistance 0.0
if {[regexp {set_driving_cell\s+-lib_cell\s+(\S+)\s+-pin\s+(\S+)\s+\[all_inputs} [read_file $sdc_file] -> cell pin]} {
    set port_resistance [get_property [lindex [get_lib_pins */$cell/$pin] 0] drive_resistance]
}

# Added buffers are classed by the name that the adding command gave them, as in the cell
# classes. Other added cells are not walked through.
set buffer_rules {
    input_buffer*       {port buffers}
    input[0-9]*         {port buffers}
    output[0-9]*        {port buffers}
    rebuffer[0-9]*      {timing buffers}
    split[0-9]*         {timing buffers}
    fanout_tree_*       {fanout tree buffers}
    fanout[0-9]*        {repair buffers, fanout}
    load_slew[0-9]*     {repair buffers, slew}
    max_cap[0-9]*       {repair buffers, capacitance}
    max_length[0-9]*    {repair buffers, wire length}
    wire[0-9]*          {repair buffers, wire length}
    clkbuf_*            {clock tree buffers}
    clkinv_*            {clock tree buffers}
    clock_trunk_*       {clock trunk, riser and taps}
    clock_riser_*       {clock trunk, riser and taps}
    *_clock_tap         {clock trunk, riser and taps}
    *_clock_pad_*       {clock balance pads}
    *.u_macro_clock     {memory clock offset buffers}
    hold[0-9]*          {hold buffers}
}
set class_order [lsort -unique [lmap {pattern class} $buffer_rules {set class}]]
set class_short {
    {port buffers} port {fanout tree buffers} tree {timing buffers} timing {repair buffers, fanout} fanout
    {repair buffers, slew} slew {repair buffers, capacitance} cap {repair buffers, wire length} length
    {clock tree buffers} clock {clock trunk, riser and taps} trunk {clock balance pads} pad
    {memory clock offset buffers} offset {hold buffers} hold
}

set faults {}
set added_buffers {}
foreach inst [[block] getInsts] {
    set name [$inst getName]
    if {[info exists original($name)]} {
        continue
    }
    set master [[$inst getMaster] getName]
    set class ""
    foreach {pattern rule_class} $buffer_rules {
        if {[string match $pattern $name]} {
            set class $rule_class
            break
        }
    }
    if {$class eq ""} {
        if {![regexp {^(FILLER_|tie_share_|spare_|remap[0-9]|clone[0-9]|ANTENNA_|partition_diode_|memory_diode_|driven_diode_|port_diode_|margin_diode_)} $name]} {
            lappend faults "$name ($master) has no class"
        }
        continue
    }
    if {![is_buffer_master $master]} {
        lappend faults "$name ($master) is named as a buffer"
        continue
    }
    set buffer_class($name) $class
    set inverting($name) [regexp {_inv_[0-9]+$} $master]
    lappend added_buffers $inst
}

proc single_pin {inst direction} {
    set test [expr {$direction eq "INPUT" ? "isInputSignal" : "isOutputSignal"}]
    set pins [lmap iterm [$inst getITerms] {expr {[$iterm $test] ? $iterm : [continue]}}]
    if {[llength $pins] != 1} {
        error "fanout: [$inst getName] has [llength $pins] signal pins of direction $direction"
    }
    return [lindex $pins 0]
}

# driver of a net, as an instance pin or an input port
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] ne "OUTPUT"} {
            return $bterm
        }
    }
    return ""
}

proc object_key {object} {
    if {[string match *dbBTerm* $object]} {
        return port:[$object getName]
    }
    return [pin_key $object]
}

proc passes {inst} {
    return [expr {![is_spare $inst] && [is_buffer_master [[$inst getMaster] getName]]}]
}

# The repair takes synthesized buffers and inverters into its trees and may turn the polarity of
# their outputs, so the layout's trees are walked through every buffer and inverter, from the
# first other driver.
proc final_root {inst} {
    set parity 0
    set seen {}
    while {1} {
        set name [$inst getName]
        if {$name in $seen} {
            error "fanout: buffers $seen form a loop"
        }
        lappend seen $name
        set parity [expr {$parity ^ [regexp {_inv_[0-9]+$} [[$inst getMaster] getName]]}]
        set net [[single_pin $inst INPUT] getNet]
        set driver [expr {$net eq "NULL" ? "" : [net_driver $net]}]
        if {$driver eq ""} {
            lappend ::faults "$name has no driven input"
            return ""
        }
        if {[string match *dbBTerm* $driver] || ![passes [$driver getInst]]} {
            return $driver
        }
        set inst [$driver getInst]
    }
}

# loads behind a driver through buffers and inverters, with the buffers passed and the polarity
proc reach {driver} {
    set pending [list [list [$driver getNet] 0]]
    set loads {}
    set buffers {}
    while {[llength $pending] > 0} {
        lassign [lindex $pending end] net parity
        set pending [lrange $pending 0 end-1]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[passes $inst]} {
                lappend buffers [$inst getName]
                set output [[single_pin $inst OUTPUT] getNet]
                if {$output ne "NULL"} {
                    set inverting [regexp {_inv_[0-9]+$} [[$inst getMaster] getName]]
                    lappend pending [list $output [expr {$parity ^ $inverting}]]
                }
            } elseif {[[$inst getMaster] getType] ne "CORE_ANTENNACELL" && ![is_spare $inst]} {
                lappend loads [list [pin_key $iterm] $parity]
            }
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} {
                lappend loads [list port:[$bterm getName] $parity]
            }
        }
    }
    return [list $loads $buffers]
}

# synthesized nets that a load was on, as {tree polarity}; the repair may swap equal input pins
proc load_trees {key} {
    if {[string match port:* $key]} {
        set nets [expr {[info exists ::net_of($key)] ? [list $::net_of($key)] : {}}]
    } else {
        set inst [lindex [split $key /] 0]
        set nets [expr {[info exists ::inst_inputs($inst)] ? $::inst_inputs($inst) : {}}]
    }
    return [lmap net $nets {list $::tree_of($net) $::net_parity($net)}]
}

# attribution
set roots {}
foreach inst $added_buffers {
    set driver [final_root $inst]
    if {$driver eq ""} {
        continue
    }
    set key [object_key $driver]
    if {![info exists root_driver($key)]} {
        set root_driver($key) $driver
        lappend roots $key
    }
}

foreach key $roots {
    lassign [reach $root_driver($key)] loads buffers
    set loads [lmap load $loads {expr {[scan_load [lindex $load 0]] || [load_trees [lindex $load 0]] eq "" ? [continue] : $load}}]
    if {[info exists net_of($key)]} {
        set tree $tree_of($net_of($key))
        set polarity $net_parity($net_of($key))
    } else {
        # A cell that the flow added, a shared tie or rebuilt logic, serves the loads of one tree,
        # and of the trees that all its loads were on, rebuilt logic takes the place of the one
        # whose driver is gone.
        set candidates {}
        foreach load $loads {
            lassign $load load_key parity
            set options [lmap option [load_trees $load_key] {
                list [lindex $option 0] [expr {[lindex $option 1] ^ $parity}]
            }]
            set candidates [expr {$load eq [lindex $loads 0] ? [lsort -unique $options] :
                [lmap option $candidates {expr {$option in $options ? $option : [continue]}}]}]
        }
        if {[llength $candidates] > 1} {
            set candidates [lmap option $candidates {
                set driver [lindex [split [lindex $net_driver([lindex $option 0]) 0] /] 0]
                expr {[[block] findInst $driver] eq "NULL" ? $option : [continue]}
            }]
        }
        if {[llength $candidates] == 1} {
            lassign [lindex $candidates 0] tree polarity
        } elseif {[regexp {^(remap|clone)[0-9]+/} $key]} {
            # rebuilt logic that stands for several synthesized gates is a tree of its own
            set tree $key
            set polarity 0
            set tree_nets($tree) {}
            set tree_loads($tree) [lmap load [lindex [reach $root_driver($key)] 0] {lindex $load 0}]
            set tree_buffers($tree) {}
            set tree_group($tree) rebuilt
            set net_driver($tree) [list $key logic]
            set loads {}
        } else {
            lappend faults "$key, which synthesis did not place, drives loads of [llength $candidates] trees"
            continue
        }
    }
    foreach load $loads {
        lassign $load load_key parity
        if {[list $tree [expr {$polarity ^ $parity}]] ni [load_trees $load_key]} {
            lappend faults "$load_key gets tree $tree at polarity [expr {$polarity ^ $parity}] from $key,\
                but its inputs were on [load_trees $load_key] (tree and polarity)"
        }
    }
    foreach buffer $buffers {
        if {[info exists buffer_tree($buffer)]} {
            lappend faults "$buffer is reached from two drivers"
        }
        set buffer_tree($buffer) $tree
        if {[info exists buffer_class($buffer)]} {
            dict incr tree_added($tree) $buffer_class($buffer)
        }
    }
}
foreach inst $added_buffers {
    if {![info exists buffer_tree([$inst getName])]} {
        lappend faults "[$inst getName] ($buffer_class([$inst getName])) is reached from no driver"
    }
}

# scan data pins and scan outputs on each tree, which the stitching added
set scan_pins {}
foreach inst [[block] getInsts] {
    set iterm [$inst findITerm SCD]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL" && ![is_spare $inst]} {
        lappend scan_pins [list [pin_key $iterm] [$iterm getNet]]
    }
}
foreach bterm [[block] getBTerms] {
    if {[scan_load port:[$bterm getName]] && [$bterm getNet] ne "NULL"} {
        lappend scan_pins [list port:[$bterm getName] [$bterm getNet]]
    }
}
foreach item $scan_pins {
    lassign $item pin net
    set driver [net_driver $net]
    if {$driver ne "" && ![string match *dbBTerm* $driver] && [passes [$driver getInst]]} {
        set driver [final_root [$driver getInst]]
    }
    if {$driver eq ""} {
        lappend faults "scan pin $pin has no driver"
        continue
    }
    set key [object_key $driver]
    if {[info exists net_of($key)]} {
        lappend tree_scan($tree_of($net_of($key))) $pin
    } elseif {[info exists tree_group($key)]} {
        lappend tree_scan($key) $pin
    }
}

# Shared tie cells by the value that they give. Those that serve spare inputs alone are
# counted apart with the spare inputs.
set tie_pins [dict create]
set spare_inputs [dict create]
set spare_ties [dict create]
set spare_only_ties [dict create]
foreach inst [[block] getInsts] {
    if {![string match tie_share_* [$inst getName]] && ![string match spare_tie* [$inst getName]]} {
        continue
    }
    set output [single_pin $inst OUTPUT]
    set pin [[$output getMTerm] getName]
    set design_loads 0
    set spare_loads 0
    if {[$output getNet] ne "NULL"} {
        foreach iterm [[$output getNet] getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            if {[is_spare [$iterm getInst]]} {
                incr spare_loads
            } else {
                incr design_loads
            }
        }
    }
    if {$design_loads > 0 || $spare_loads == 0} {
        dict incr tie_pins $pin
    }
    if {$spare_loads > 0} {
        dict incr spare_inputs $pin $spare_loads
        dict incr spare_ties $pin
        dict incr spare_only_ties $pin [expr {$design_loads == 0}]
    }
}

if {[llength $faults] > 0} {
    puts "fanout: [llength $faults] faults"
    foreach fault [lrange $faults 0 19] {
        puts "  $fault"
    }
    error "fanout: [llength $faults] buffers or cells that cannot be attributed, first: [lindex $faults 0]"
}

# span, load and worst setup slack of a tree on the final layout
proc pin_place {key} {
    if {[string match port:* $key]} {
        set bterm [[block] findBTerm [string range $key 5 end]]
        if {$bterm eq "NULL"} {
            return ""
        }
        set box [$bterm getBBox]
        return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    set pin [split_pin $key]
    if {$pin eq ""} {
        return ""
    }
    lassign [$pin getAvgXY] found x y
    return [expr {$found ? [list $x $y] : ""}]
}

proc split_pin {key} {
    set slash [string last / $key]
    set inst [[block] findInst [string range $key 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL"} {
        return ""
    }
    set iterm [$inst findITerm [string range $key [expr {$slash + 1}] end]]
    return [expr {$iterm eq "NULL" ? "" : $iterm}]
}

proc tree_figures {root} {
    set xs {}
    set ys {}
    set capacitance 0.0
    set worst ""
    set driver [lindex $::net_driver($root) 0]
    set scan [expr {[info exists ::tree_scan($root)] ? $::tree_scan($root) : {}}]
    foreach key [concat [list $driver] $::tree_loads($root) $scan] {
        set place [pin_place $key]
        if {$place ne ""} {
            lappend xs [lindex $place 0]
            lappend ys [lindex $place 1]
        }
        if {$key eq $driver || [string match port:* $key]} {
            continue
        }
        set iterm [split_pin $key]
        if {$iterm eq ""} {
            continue
        }
        set capacitance [expr {$capacitance + [lindex [port_facts $iterm] 1]}]
        set pin [sta::find_pin $key]
        if {$pin ne ""} {
            set slack [get_property $pin slack_max]
            if {[string is double -strict $slack] && abs($slack) < 1e6 && ($worst eq "" || $slack < $worst)} {
                set worst $slack
            }
        }
    }
    set span 0.0
    if {[llength $xs] > 1} {
        set span [microns [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] +
            [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
    }
    set capacitance [expr {$capacitance + $span * $::wire_capacitance}]
    set resistance $::port_resistance
    if {![string match port:* $driver]} {
        set iterm [split_pin $driver]
        set resistance [expr {$iterm eq "" ? 0.0 : [lindex [port_facts $iterm] 2]}]
    }
    set slew [expr {$resistance > 0.0 ? 2.2 * $resistance * $capacitance : ""}]
    return [list $span $capacitance $slew $worst]
}

# reasons that the unbuffered tree gives
proc tree_reasons {root span slew worst} {
    set reasons {}
    set added [expr {[info exists ::tree_added($root)] ? $::tree_added($root) : {}}]
    set count [llength $::tree_loads($root)]
    set scan [expr {[info exists ::tree_scan($root)] ? [llength $::tree_scan($root)] : 0}]
    if {$count > $::fanout_limit} {
        lappend reasons fanout
    } elseif {$count + $scan > $::fanout_limit} {
        lappend reasons "fanout with scan"
    }
    if {$::length_limit > 0 && $span > $::length_limit} {
        lappend reasons length
    }
    if {$slew ne "" && $slew > $::slew_limit} {
        lappend reasons slew
    }
    if {[dict exists $added {hold buffers}]} {
        lappend reasons hold
    }
    if {$::tree_group($root) eq "clock"} {
        lappend reasons clock
    }
    if {[dict exists $added {port buffers}]} {
        lappend reasons port
    }
    if {$count + $scan <= $::fanout_limit && $scan > 0} {
        lappend reasons scan
    }
    if {[llength $reasons] == 0 && $worst ne ""} {
        lappend reasons "setup path"
    }
    return [expr {[llength $reasons] ? [join $reasons ,] : "none told"}]
}

proc short_classes {added} {
    set parts {}
    foreach class $::class_order {
        if {[dict exists $added $class]} {
            lappend parts "[dict get $::class_short $class] [dict get $added $class]"
        }
    }
    return [join $parts ", "]
}

# totals of the trees
set totals [dict create]
foreach root [array names tree_nets] {
    set count [llength $tree_loads($root)]
    set group $tree_group($root)
    set size [expr {$count > $fanout_limit ? "over" : "within"}]
    set kept [llength [lmap buffer $tree_buffers($root) {expr {[[block] findInst $buffer] ne "NULL" ? 1 : [continue]}}]]
    set added [expr {[info exists tree_added($root)] ? [tcl::mathop::+ 0 {*}[dict values $tree_added($root)]] : 0}]
    if {$count > $fanout_limit || $added > 0} {
        set tree_kept($root) $kept
    }
    foreach {field value} [list trees 1 loads $count floor [floor_buffers $count] \
            synthesized [llength $tree_buffers($root)] kept $kept added $added] {
        dict incr totals "$group,$size,$field" $value
    }
    if {[info exists tree_added($root)]} {
        dict for {class value} $tree_added($root) {
            dict incr totals "$group,$size,class,$class" $value
            dict incr totals "all,class,$class" $value
        }
    }
}

proc total {key} {
    return [expr {[dict exists $::totals $key] ? [dict get $::totals $key] : 0}]
}

# cell classes of the final database
set classes_text [read_file $classes_report]
set in_cells 0
foreach line [split $classes_text \n] {
    if {$line eq "cells"} {
        set in_cells 1
        continue
    }
    if {$in_cells && $line eq ""} {
        break
    }
    if {$in_cells && [regexp {^(\S.*?)\s{2,}(\S.*)$} $line -> row values]} {
        set final_count([string trim $row]) [lindex $values end]
    }
}
if {![info exists final_count(class)]} {
    error "fanout: no table of cells in $classes_report"
}

# report
set channel [open $report w]
puts $channel "fanout of [[block] getName]: synthesized netlist $results_dir/2_floorplan.odb, layout $results_dir/final.odb"
puts $channel "The fanout limit is $fanout_limit, the library's default, so n loads need at least"
puts $channel "ceil((n - $fanout_limit) / [expr {$fanout_limit - 1}]) buffers. Scan data pins and scan outputs are not loads,"
puts $channel "because the chains are stitched after the floorplan, but they count in the span and load."
puts $channel "Inputs of spare cells are never loads, and those on tie cells are counted apart."
puts $channel "A tree is a synthesized net with the nets behind its synthesized buffers and inverters,"
puts $channel "since placement takes many of these out and buffers the tree again. Kept counts the"
puts $channel "synthesized buffers and inverters of a tree that the layout still has, and excess is kept"
puts $channel "and added less the floor."
puts $channel ""
puts $channel "Span, load and slew describe the tree without buffers: the half perimeter of its pins on"
puts $channel "the layout, the pins' capacitance with the span's wire at [format %.3f [expr {$wire_capacitance * 1000}]] fF/um, and 2.2 RC"
puts $channel "with the driver's drive resistance, against the level's slew limit of $slew_limit ns. Slack is"
puts $channel "setup slack at the slow corner in the functional mode, on the extracted wires, at the worst"
puts $channel "load."
if {$length_limit > 0} {
    puts $channel "The level's repair cuts wires over $length_limit um."
}
puts $channel ""

puts $channel "floor of the synthesized nets over the limit"
puts $channel [format "%-10s %8s %8s %8s" group nets loads floor]
foreach group {data clock constant} {
    set nets [lmap item $synthesized_nets {expr {[lindex $item 1] eq $group ? $item : [continue]}}]
    set loads [tcl::mathop::+ 0 {*}[lmap item $nets {lindex $item 2}]]
    set floor [tcl::mathop::+ 0 {*}[lmap item $nets {lindex $item 3}]]
    puts $channel [format "%-10s %8d %8d %8d" $group [llength $nets] $loads $floor]
}
puts $channel ""

puts $channel "floor of the trees and the buffers on them in the final layout"
puts $channel [format "%-10s %-14s %7s %8s %7s %12s %7s %8s" group loads trees "loads" floor "synthesized" kept added]
foreach group {data clock constant rebuilt} {
    foreach size {over within} {
        set label [expr {$size eq "over" ? "over $fanout_limit" : "$fanout_limit or fewer"}]
        if {[total "$group,$size,trees"] == 0} {
            continue
        }
        set trees [expr {$size eq "over" ? [total "$group,$size,trees"] : "-"}]
        puts $channel [format "%-10s %-14s %7s %8d %7d %12d %7d %8d" $group $label $trees \
            [total "$group,$size,loads"] [total "$group,$size,floor"] [total "$group,$size,synthesized"] \
            [total "$group,$size,kept"] [total "$group,$size,added"]]
    }
}
puts $channel ""

foreach root [lsort [array names tree_group]] {
    if {$tree_group($root) ne "constant"} {
        continue
    }
    set pin [lindex [split [lindex $net_driver($root) 0] /] end]
    set count [llength $tree_loads($root)]
    set ties [expr {[dict exists $tie_pins $pin] ? [dict get $tie_pins $pin] : 0}]
    puts $channel "constant tree $root ($pin): $count loads on $ties shared tie cells, at least [expr {($count + $fanout_limit - 1) / $fanout_limit}] at the limit"
}
foreach pin [lsort [dict keys $spare_inputs]] {
    puts $channel "spare inputs ($pin): [dict get $spare_inputs $pin] pins on [dict get $spare_ties $pin] tie cells,\
        [dict get $spare_only_ties $pin] of them serving spares alone and not counted above"
}
if {[dict size $spare_inputs] == 0} {
    puts $channel "spare inputs: none on the tie cells"
}
puts $channel ""

puts $channel "added buffers by class, on trees over the limit and within it, and the cell classes of the final database"
puts $channel [format "%-30s %8s %8s %8s %8s %8s %8s %8s %8s %7s %7s %5s" class \
    "data >" "data <=" "clock >" "clock <=" "const >" "const <=" "rebuilt>" "rebuilt<" total classes diff]
set differences {}
foreach class $class_order {
    set values {}
    foreach group {data clock constant rebuilt} {
        foreach size {over within} {
            lappend values [total "$group,$size,class,$class"]
        }
    }
    set sum [total "all,class,$class"]
    set rows [lsearch -all -inline -glob [array names final_count] $class*]
    set listed [tcl::mathop::+ 0 {*}[lmap row $rows {expr {$final_count($row) eq "-" ? 0 : $final_count($row)}}]]
    if {$listed != $sum} {
        lappend differences "$class: $sum attributed, $listed in the cell classes"
    }
    puts $channel [format "%-30s %8d %8d %8d %8d %8d %8d %8d %8d %7d %7d %5d" $class {*}$values $sum $listed \
        [expr {$sum - $listed}]]
}
puts $channel ""

set rows {}
foreach root [array names tree_added] {
    lappend rows [list $root [tcl::mathop::+ 0 {*}[dict values $tree_added($root)]]]
}
set rows [lsort -integer -decreasing -index 1 [lsort -dictionary -index 0 $rows]]

proc tree_line {root added_count} {
    lassign [tree_figures $root] span capacitance slew worst
    set count [llength $::tree_loads($root)]
    set floor [floor_buffers $count]
    return [format "%-40s %-8s %6d %6d %6d %6d %6d %8.0f %7.3f %7s %7s  %-20s %s" \
        [string range $root 0 39] $::tree_group($root) $count $floor $::tree_kept($root) $added_count \
        [expr {$::tree_kept($root) + $added_count - $floor}] $span $capacitance \
        [if {$slew eq ""} {string cat -} {format %.2f $slew}] [if {$worst eq ""} {string cat -} {format %.3f $worst}] \
        [tree_reasons $root $span $slew $worst] [short_classes $::tree_added($root)]]
}

set heading [format "%-40s %-8s %6s %6s %6s %6s %6s %8s %7s %7s %7s  %-20s %s" net group loads floor kept \
    added excess "span um" "load pF" "slew ns" "slack" reasons "added by class"]
puts $channel "the $top_count trees with the most added buffers"
puts $channel $heading
foreach row [lrange $rows 0 [expr {$top_count - 1}]] {
    puts $channel [tree_line {*}$row]
}
puts $channel ""

# small trees by what their buffers serve
set served [dict create]
set small {}
foreach row $rows {
    lassign $row root count
    if {[llength $tree_loads($root)] > $fanout_limit} {
        continue
    }
    lappend small $row
    lassign [tree_figures $root] span capacitance slew worst
    set reasons [tree_reasons $root $span $slew $worst]
    dict for {class value} $tree_added($root) {
        dict incr served "$class|$reasons" $value
        dict incr served_trees "$class|$reasons" 1
    }
}
puts $channel "buffers on trees of $fanout_limit loads or fewer, by class and by what the tree shows"
puts $channel [format "%-30s %-24s %8s %8s" class "reasons of the tree" buffers trees]
foreach key [lsort [dict keys $served]] {
    lassign [split $key |] class reasons
    puts $channel [format "%-30s %-24s %8d %8d" $class $reasons [dict get $served $key] [dict get $served_trees $key]]
}
puts $channel ""
puts $channel "the $top_count trees of $fanout_limit loads or fewer with the most added buffers"
puts $channel $heading
foreach row [lrange $small 0 [expr {$top_count - 1}]] {
    puts $channel [tree_line {*}$row]
}
puts $channel ""

puts $channel "synthesized nets over the limit"
puts $channel [format "%-40s %-8s %6s %6s" net group loads floor]
foreach item [lsort -integer -decreasing -index 2 [lsort -dictionary -index 0 $synthesized_nets]] {
    lassign $item name group count floor
    puts $channel [format "%-40s %-8s %6d %6d" [string range $name 0 39] $group $count $floor]
}
close $channel

if {[llength $differences] > 0} {
    error "fanout: attributed buffers differ from the cell classes: [join $differences {; }]"
}
puts [read_file $report]
