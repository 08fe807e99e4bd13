source [file join [file dirname [info script]] .. flow ers_top setup.tcl]
source [file join [file dirname [info script]] .. flow lib eco.tcl]
source [file join [file dirname [info script]] spares.tcl]
source [file join [file dirname [info script]] gates.tcl]
source $::env(ECO_TOOL_OPTIONS)

read_views {slow fast} $macros [partition_views]
read_db $::env(ECO_BASE)/final.odb
set ::clock_tree_built 1
read_modes $sdc_file $test_sdc_files
read_parasitic_model
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_layers
check_spare_cells $::env(ECO_BASE)/spares.txt
set used_spares {}

# queries
proc find_cell {name} {
    foreach inst [[block] getInsts] {
        if {[string map {\\ {}} [$inst getName]] eq $name} {
            return $inst
        }
    }
    error "eco: no cell $name"
}

# a register of the RTL by its name, which synthesis extends with the register's kind
proc find_register {name} {
    foreach inst [[block] getInsts] {
        set plain [string map {\\ {}} [$inst getName]]
        if {[string first "$name\$" $plain] == 0 && [$inst findITerm Q] ne "NULL"} {
            return $inst
        }
    }
    error "eco: no register $name"
}

proc pin_net {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
        error "eco: [$inst getName]/$pin is not connected"
    }
    return $net
}

# an input port's signal after its input buffer and hold delays
proc input_net {port} {
    set net [[[block] findBTerm $port] getNet]
    while 1 {
        set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
        if {[llength $loads] != 1} {
            return $net
        }
        set cell [[lindex $loads 0] getInst]
        if {![string match sg13g2_buf_* [[$cell getMaster] getName]] && ![string match sg13g2_dlygate* [[$cell getMaster] getName]]} {
            return $net
        }
        set net [pin_net $cell X]
    }
}

# the signal that an output port's buffer takes
proc output_source {port} {
    set driver [[[[block] findBTerm $port] getNet] getFirstOutput]
    if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
        error "eco: $port has no output buffer"
    }
    return [pin_net [$driver getInst] A]
}

proc nearest_register {names point} {
    set best ""
    set best_distance Inf
    foreach inst $names {
        lassign [inst_point $inst] x y
        set d [expr {abs($x - [lindex $point 0]) + abs($y - [lindex $point 1])}]
        if {$d < $best_distance} {
            set best $inst
            set best_distance $d
        }
    }
    return $best
}

proc registers_matching {pattern} {
    return [lmap inst [[block] getInsts] {
        expr {[$inst findITerm Q] ne "NULL" && [string match $pattern [string map {\\ {}} [$inst getName]]] ? $inst : [continue]}
    }]
}

# signals of the change
foreach bit {2 3 4 5 6 7 8 9 10 11} {
    set write_address($bit) [input_net "s_axi_awaddr\[$bit\]"]
    set read_address($bit) [input_net "s_axi_araddr\[$bit\]"]
}
foreach bit {0 1 2} {
    set write_data($bit) [input_net "s_axi_wdata\[$bit\]"]
}
set write_strobe [input_net "s_axi_wstrb\[0\]"]
set write_address_valid [input_net s_axi_awvalid]
set write_data_valid [input_net s_axi_wvalid]
set read_address_valid [input_net s_axi_arvalid]
set write_ready [output_source s_axi_awready]
set read_ready [output_source s_axi_arready]

# each tile's event as the counter's clock gate takes it
set kinds {stalls late overflows}
foreach kind $kinds {
    foreach tile {0 1 2 3} {
        set event($kind,$tile) [pin_net [find_cell "u_axil_regs.g_tile\[$tile\].u_$kind.u_gate.u_cell"] GATE]
    }
}
set write_response [find_register "u_axil_regs.s_axi_bresp\[1\]"]
set read_response [find_register "u_axil_regs.s_axi_rresp\[1\]"]
foreach bit {0 1 2} {
    set read_data($bit) [find_register "u_axil_regs.s_axi_rdata\[$bit\]"]
}
set core_anchor [centre [concat [lmap kind $kinds {inst_point [find_cell "u_axil_regs.g_tile\[0\].u_$kind.u_gate.u_cell"]}] \
    [lmap bit {0 1 2} {inst_point $read_data($bit)}]]]
set write_anchor [centre [lmap bit {2 3 4 5 6 7 8 9 10 11} {net_point $write_address($bit)}]]
set read_anchor [centre [lmap bit {2 3 4 5 6 7 8 9 10 11} {net_point $read_address($bit)}]]
puts "eco: core logic near [lmap v $core_anchor {microns $v}], write decode near [lmap v $write_anchor {microns $v}], read decode near [lmap v $read_anchor {microns $v}]"

set before [layout_snapshot]
set cell_count [llength [[block] getInsts]]

# registers of the change
# The flags and the marker are core_clk registers near the counters' clock gates and the read
# data; the clear registers and the pending bit are s_axi_aclk registers between the write
# decode and the flags.
# the ungated leaves of both clocks in the base, from the fast-corner report
set leaf_reach [dbu 200.0]
set leaves {}
foreach line [split [read_file $::env(ECO_LEAVES)] \n] {
    if {[lindex $line 0] eq "leaf"} {
        lassign $line keyword name port sinks x y early late
        lappend leaves [list $name $port [dbu $x] [dbu $y] $early]
    }
}

# A register takes the nearest free spare register that has an ungated leaf of its clock within
# reach, so that no leaf grows a long branch.
proc leaf_within_reach {point port} {
    lassign $point x y
    foreach leaf $::leaves {
        lassign $leaf name leaf_port leaf_x leaf_y early
        if {$leaf_port eq $port && abs($leaf_x - $x) + abs($leaf_y - $y) <= $::leaf_reach} {
            return 1
        }
    }
    return 0
}
proc take_register {point name port} {
    lassign $point x y
    set best NULL
    set best_distance Inf
    foreach inst [spare_instances] {
        if {[[$inst getMaster] getName] ne "sg13g2_sdfrbpq_1" || ![free_spare $inst] || ![leaf_within_reach [inst_point $inst] $port]} {
            continue
        }
        lassign [inst_point $inst] spare_x spare_y
        set d [expr {abs($spare_x - $x) + abs($spare_y - $y)}]
        if {$d < $best_distance} {
            set best $inst
            set best_distance $d
        }
    }
    if {$best eq "NULL"} {
        error "eco: no free spare register near a $port leaf"
    }
    set net [connect_spare $best {} $name]
    $best setDoNotTouch 0
    return [list $best $net]
}
proc inst_point_list {insts} {
    return [lmap inst $insts {inst_point $inst}]
}
foreach bit {0 1 2} {
    lassign [take_register $core_anchor eco_event_flags_$bit core_clk] flag($bit) flag_net($bit)
}
lassign [take_register $core_anchor eco_clear_seen core_clk] seen seen_net
set axi_anchor [centre [list $write_anchor $core_anchor $write_anchor]]
foreach bit {0 1 2} {
    lassign [take_register $axi_anchor eco_event_clear_$bit s_axi_aclk] clear($bit) clear_net($bit)
}
lassign [take_register $axi_anchor eco_clear_pending s_axi_aclk] pending pending_net
set core_registers [list $flag(0) $flag(1) $flag(2) $seen]
set axi_registers [list $clear(0) $clear(1) $clear(2) $pending]
foreach inst [concat $core_registers $axi_registers] {
    lappend used_spares [list [$inst getName] sg13g2_sdfrbpq_1 register [[[$inst findITerm Q] getNet] getName]]
}

# shared signals
# The slave's own decode already has the test of address bits 11:6 for zero, and its read
# accept; the change takes them where the query finds them, and decodes the rest itself.
proc port_nets {name bits} {
    return [lmap bit $bits {set net [[[block] findBTerm "$name\[$bit\]"] getNet]}]
}
# bits 11 down to the given bit all zero, over bits 2 to 11
proc high_zero_pattern {lowest} {
    set pattern 0
    for {set value 0} {$value < 1024} {incr value} {
        if {($value >> ($lowest - 2)) == 0} {
            set pattern [expr {$pattern | (1 << $value)}]
        }
    }
    return $pattern
}
proc shared_signal {what inputs pattern} {
    set found [find_function [net_functions $inputs] $pattern]
    if {$found eq ""} {
        puts "eco: no net of the design gives $what"
        return {}
    }
    lassign $found net polarity
    puts "eco: $what is [expr {$polarity ? {} : {the complement of }}][$net getName]"
    return $found
}
set address_bits {2 3 4 5 6 7 8 9 10 11}
proc high_zero {bus} {
    foreach lowest {6 7 8 9} {
        set found [shared_signal "$bus bits 11:$lowest zero" [port_nets $bus $::address_bits] [high_zero_pattern $lowest]]
        if {$found ne ""} {
            return [list {*}$found $lowest]
        }
    }
    return {}
}
set read_high_zero [high_zero s_axi_araddr]
set write_high_zero [high_zero s_axi_awaddr]
set read_accept [shared_signal "the read accept" [list [[[block] findBTerm s_axi_arvalid] getNet] $read_ready] 8]
set write_accept [shared_signal "the write accept" [list [[[block] findBTerm s_axi_awvalid] getNet] [[[block] findBTerm s_axi_wvalid] getNet] $write_ready] 128]

# the decode of index 0x00A: bits 5 and 3 high, the others low, with a shared test of the
# upper bits where one was found
proc decode_index {prefix address high_zero} {
    upvar $address bits
    set lowest 12
    if {$high_zero ne ""} {
        lassign $high_zero net polarity lowest
    }
    set zero_bits [lmap bit {11 10 9 8 7 6 4 2} {expr {$bit < $lowest ? $bit : [continue]}}]
    set at [net_point $bits(4)]
    set ones_n [make_gate NAND2 ${prefix}_ones_n [list $bits(5) $bits(3)] $at]
    set zero_terms {}
    foreach {first second} $zero_bits {
        if {$second eq ""} {
            lappend zero_terms [make_gate INV ${prefix}_zero_$first [list $bits($first)] $at]
        } else {
            lappend zero_terms [make_gate NOR2 ${prefix}_zero_$first [list $bits($first) $bits($second)] $at]
        }
    }
    if {$high_zero ne ""} {
        if {!$polarity} {
            set net [make_gate INV ${prefix}_high_zero [list $net] [net_point $net]]
        }
        lappend zero_terms $net
    }
    while {[llength $zero_terms] > 2} {
        lassign $zero_terms first second
        set both_n [make_gate NAND2 ${prefix}_zero_n_[llength $zero_terms] [list $first $second] $at]
        set zero_terms [concat [lrange $zero_terms 2 end] [list [make_gate INV ${prefix}_both_[llength $zero_terms] [list $both_n] $at]]]
    }
    set zeros_n [make_gate NAND2 ${prefix}_zeros_n $zero_terms [net_point [lindex $zero_terms end]]]
    return [make_gate NOR2 ${prefix}_select [list $zeros_n $ones_n] [net_point $zeros_n]]
}

# read data and read response
set read_select [decode_index eco_read read_address $read_high_zero]
# The old read word is 0 at the flags' offset, so a multiplexer on the decode gives the same
# function as the OR of the flag, and takes one spare in place of three.
set mux_reach [dbu 150.0]
foreach bit {0 1 2} {
    set at [inst_point $read_data($bit)]
    set data_old [pin_net $read_data($bit) D]
    lassign [choose_form AND2 $at] inst form
    if {[lindex $form 0] eq "sg13g2_mux2_1" && [distance [inst_point $inst] $at] < $mux_reach} {
        set data_new [connect_spare $inst [list S $read_select A1 $flag_net($bit) A0 $data_old] eco_read_data_$bit]
        lappend used_spares [list [$inst getName] sg13g2_mux2_1 MUX2 eco_read_data_$bit]
    } else {
        set data_old_n [make_gate INV eco_read_data_old_n_$bit [list $data_old] $at]
        set flag_read_n [make_gate NAND2 eco_read_flag_n_$bit [list $read_select $flag_net($bit)] $at]
        set data_new [make_gate NAND2 eco_read_data_$bit [list $data_old_n $flag_read_n] $at]
    }
    move_load [$read_data($bit) findITerm D] $data_new
}
set at [inst_point $read_response]
if {$read_accept eq ""} {
    set read_accept [list [make_gate NAND2 eco_read_accept_n [list $read_address_valid $read_ready] $read_anchor] 0]
}
lassign $read_accept accept_net polarity
if {$polarity} {
    set accept_net [make_gate INV eco_read_accept_n [list $accept_net] [net_point $accept_net]]
}
set read_select_n [make_gate INV eco_read_select_n [list $read_select] $at]
set response_old [pin_net $read_response D]
set response_new_n [make_gate OAI21 eco_read_response_n [list $accept_net $read_select_n $response_old] $at]
set response_new [make_gate INV eco_read_response [list $response_new_n] $at]
move_load [$read_response findITerm D] $response_new

# flags: set by any tile's event, cleared in the first core cycle after the accepting edge only
move_load [$seen findITerm D] $pending_net
set seen_n [make_gate INV eco_clear_seen_n [list $seen_net] [inst_point $seen]]
foreach bit {0 1 2} kind $kinds {
    set at [inst_point $flag($bit)]
    set none_01 [make_gate NOR2 eco_${kind}_none_01 [list $event($kind,0) $event($kind,1)] $at]
    set none_23 [make_gate NOR2 eco_${kind}_none_23 [list $event($kind,2) $event($kind,3)] $at]
    set clear_now_n [make_gate NAND2 eco_clear_now_n_$bit [list $clear_net($bit) $seen_n] $at]
    set keep_n [make_gate NAND2 eco_keep_n_$bit [list $flag_net($bit) $clear_now_n] $at]
    set late_or_keep [make_gate NAND2 eco_${kind}_23_or_keep [list $none_23 $keep_n] $at]
    set late_or_keep_n [make_gate INV eco_${kind}_23_or_keep_n [list $late_or_keep] $at]
    set next [make_gate NAND2 eco_event_flags_next_$bit [list $none_01 $late_or_keep_n] $at]
    move_load [$flag($bit) findITerm D] $next
}

# an accepted write to the flags' offset
set write_select [decode_index eco_write write_address $write_high_zero]
if {$write_accept eq ""} {
    set valid_n [make_gate NAND2 eco_write_valid_n [list $write_address_valid $write_data_valid] $write_anchor]
    set ready_n [make_gate INV eco_write_ready_n [list $write_ready] $write_anchor]
    set write_accept [list [make_gate NOR2 eco_write_accept [list $valid_n $ready_n] $write_anchor] 1]
}
lassign $write_accept accept_net polarity
if {!$polarity} {
    set accept_net [make_gate INV eco_write_accept [list $accept_net] [net_point $accept_net]]
}
set write_hit_n [make_gate NAND2 eco_write_hit_n [list $write_select $accept_net] [net_point $write_select]]
set write_hit [make_gate INV eco_write_hit [list $write_hit_n] [net_point $write_hit_n]]

# write response: OKAY for the flags' offset
set response_old [pin_net $write_response D]
set at [inst_point $write_response]
set response_old_n [make_gate INV eco_write_response_n [list $response_old] $at]
set response_new [make_gate NOR2 eco_write_response [list $response_old_n $write_hit] $at]
move_load [$write_response findITerm D] $response_new

# clear registers, on the write data with the strobe of byte 0
set clear_write_n [make_gate NAND2 eco_clear_write_n [list $write_hit $write_strobe] [centre [inst_point_list $axi_registers]]]
set clear_write [make_gate INV eco_clear_write [list $clear_write_n] [inst_point $pending]]
move_load [$pending findITerm D] $clear_write
foreach bit {0 1 2} {
    set at [inst_point $clear($bit)]
    set data_n [make_gate INV eco_write_data_n_$bit [list $write_data($bit)] $at]
    set clear_data [make_gate NOR2 eco_clear_data_$bit [list $clear_write_n $data_n] $at]
    move_load [$clear($bit) findITerm D] $clear_data
}

# resets, scan enable and clocks of the new registers
# A reset or scan enable is joined at the nearest net of its own buffer tree with room for a
# load, which may lie above the leaves where these are full.
proc tree_root {net} {
    for {set depth 0} {$depth < 32} {incr depth} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![regexp {^sg13g2_(buf|dlygate)} [[[$driver getInst] getMaster] getName]]} {
            return $net
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return $net
}
proc tree_net_with_room {example point} {
    set best NULL
    set best_distance Inf
    set queue [list [tree_root $example]]
    while {[llength $queue] > 0} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        if {[net_loads $net] < $::fanout_limit && [$net getFirstOutput] ne "NULL"} {
            set d [distance [net_point $net] $point]
            if {$d < $best_distance} {
                set best $net
                set best_distance $d
            }
        }
        foreach iterm [$net getITerms] {
            set cell [$iterm getInst]
            if {[$iterm isInputSignal] && [regexp {^sg13g2_(buf|dlygate)} [[$cell getMaster] getName]]} {
                lappend queue [[$cell findITerm X] getNet]
            }
        }
    }
    if {$best eq "NULL"} {
        error "eco: the tree of [$example getName] has no net with room for a load"
    }
    return $best
}
set core_reset [pin_net [lindex [registers_matching "u_axil_regs.g_tile*.u_stalls.count*"] 0] RESET_B]
set axi_reset [pin_net [lindex [registers_matching "u_axil_regs.control_enable*"] 0] RESET_B]
set scan_enable [pin_net [lindex [registers_matching "u_axil_regs.control_enable*"] 0] SCE]
foreach inst $core_registers {
    reconnect [$inst findITerm RESET_B] [tree_net_with_room $core_reset [inst_point $inst]]
}
foreach inst $axi_registers {
    reconnect [$inst findITerm RESET_B] [tree_net_with_room $axi_reset [inst_point $inst]]
}
foreach inst [concat $core_registers $axi_registers] {
    reconnect [$inst findITerm SCE] [tree_net_with_room $scan_enable [inst_point $inst]]
}

# clock leaves from the fast-corner report of the base
# Every s_axi_aclk leaf arrives earlier than every core_clk leaf at the fast corner, so each
# flag takes the earliest core_clk leaf within reach and each clear the latest s_axi_aclk leaf.
proc choose_leaf {inst port latest} {
    lassign [inst_point $inst] x y
    set best ""
    foreach leaf $::leaves {
        lassign $leaf name leaf_port leaf_x leaf_y early
        if {$leaf_port ne $port || abs($leaf_x - $x) + abs($leaf_y - $y) > $::leaf_reach} {
            continue
        }
        if {[net_loads [[block] findNet $name]] >= $::fanout_limit} {
            continue
        }
        if {$best eq "" || ($latest ? $early > [lindex $best 4] : $early < [lindex $best 4])} {
            set best $leaf
        }
    }
    if {$best eq ""} {
        error "eco: no ungated $port leaf within reach of [$inst getName]"
    }
    return $best
}
set chosen_leaves {}
foreach inst $core_registers {
    set leaf [choose_leaf $inst core_clk 0]
    reconnect [$inst findITerm CLK] [[block] findNet [lindex $leaf 0]]
    lappend chosen_leaves [list [$inst getName] {*}$leaf]
}
foreach inst $axi_registers {
    set leaf [choose_leaf $inst s_axi_aclk 1]
    reconnect [$inst findITerm CLK] [[block] findNet [lindex $leaf 0]]
    lappend chosen_leaves [list [$inst getName] {*}$leaf]
}
foreach leaf $chosen_leaves {
    lassign $leaf inst name port x y early
    puts [format "eco: %s on %s leaf %s (fast early arrival %.4f ns)" $inst $port $name $early]
}

# scan: each new register between two neighbours of its own tree on a top chain
# A chain's links may pass through the repairs' buffers and inverter pairs.
proc scan_successor {net} {
    set queue [list $net]
    set visited {}
    while {[llength $queue] > 0} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        lappend visited [$net getName]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "SCD"} {
                return $iterm
            }
            set output [expr {[string match sg13g2_inv_* [[$inst getMaster] getName]] ? "Y" : "X"}]
            if {[regexp {^sg13g2_(buf|inv|dlygate)} [[$inst getMaster] getName]]} {
                set next [[$inst findITerm $output] getNet]
                if {$next ne "NULL" && [$next getName] ni $visited} {
                    lappend queue $next
                }
            }
        }
    }
    return NULL
}
proc scan_chain {port} {
    set chain {}
    set net [[[block] findBTerm $port] getNet]
    while {$net ne "NULL"} {
        set scan_data [scan_successor $net]
        if {$scan_data eq "NULL"} {
            break
        }
        lappend chain [$scan_data getInst]
        set net [[[$scan_data getInst] findITerm Q] getNet]
    }
    return $chain
}
set chains {}
foreach bterm [[block] getBTerms] {
    if {[string match "scan_in*" [$bterm getName]]} {
        set chain [scan_chain [$bterm getName]]
        if {[llength $chain] > 0} {
            lappend chains [list [$bterm getName] $chain]
        }
    }
}
puts "eco: top chains [lmap chain $chains {list [lindex $chain 0] [llength [lindex $chain 1]]}]"
set taken_links {}
set chain_successors {}
proc stitch {inst} {
    set port [clock_port $inst]
    lassign [inst_point $inst] x y
    set best ""
    set best_distance Inf
    foreach chain $::chains {
        set registers [lindex $chain 1]
        for {set index 0} {$index < [llength $registers] - 1} {incr index} {
            set first [lindex $registers $index]
            set second [lindex $registers [expr {$index + 1}]]
            if {[clock_port $first] ne $port || [clock_port $second] ne $port || [$second getName] in $::taken_links} {
                continue
            }
            lassign [inst_point $first] x0 y0
            lassign [inst_point $second] x1 y1
            set d [expr {abs($x0 - $x) + abs($y0 - $y) + abs($x1 - $x) + abs($y1 - $y)}]
            if {$d < $best_distance} {
                set best [list [lindex $chain 0] $first $second]
                set best_distance $d
            }
        }
    }
    if {$best eq ""} {
        error "eco: no pair of $port registers on a top chain for [$inst getName]"
    }
    lassign $best chain first second
    set link [[$second findITerm SCD] getNet]
    reconnect [$inst findITerm SCD] $link
    move_load [$second findITerm SCD] [[$inst findITerm Q] getNet]
    lappend ::taken_links [$second getName] [$inst getName]
    lappend ::chain_successors [$second getName]
    puts "eco: [$inst getName] ($port) stitched into $chain between [$first getName] and [$second getName]"
}
foreach inst [concat $core_registers $axi_registers] {
    stitch $inst
}
foreach inst [concat $core_registers $axi_registers] {
    $inst setDoNotTouch 1
}

# hold
# A new hop that misses the hold margin at the fast corner gets a pair of spare inverters ahead
# of its capture pin. The hops are timed on placement estimates before routing, and again on
# extracted wires after it.
proc hold_slack {pin} {
    set worst ""
    foreach path [find_timing_paths -to [get_pins $pin] -path_delay min] {
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}
proc short_hold_pins {pins} {
    set short {}
    foreach pin $pins {
        set slack [hold_slack $pin]
        if {$slack ne "" && $slack < $::eco_hold_margin} {
            lappend short $pin $slack
        }
    }
    return $short
}
proc delay_pins {short when} {
    foreach {pin slack} $short {
        set name [string range $pin 0 [expr {[string last / $pin] - 1}]]
        set inst [[block] findInst $name]
        set iterm [$inst findITerm [string range $pin [expr {[string last / $pin] + 1}] end]]
        set at [inst_point $inst]
        set tag eco_hold_$::hold_pairs
        set first [make_gate INV ${tag}_a [list [$iterm getNet]] $at]
        set second [make_gate INV ${tag}_b [list $first] $at]
        move_load $iterm $second
        incr ::hold_pairs
        puts [format "eco: %s hold %.3f ns %s, two spare inverters added ahead of it" $pin $slack $when]
    }
}
set hold_pins {}
foreach inst [concat $core_registers $axi_registers] {
    lappend hold_pins [$inst getName]/D [$inst getName]/SCD
}
foreach inst [list $write_response $read_response $read_data(0) $read_data(1) $read_data(2)] {
    lappend hold_pins [$inst getName]/D
}
set hold_pairs 0
for {set round 0} {$round < 4} {incr round} {
    estimate_parasitics -placement
    set short [short_hold_pins $hold_pins]
    if {[llength $short] == 0} {
        break
    }
    delay_pins $short "before routing"
}

# routing of the touched nets
# The edits are made outside an incremental session of the global router, which would remove
# the wires of every net whose pins change. A net that only gained pins keeps its wires, and the
# detailed router adds the new branches. A net that lost a pin loses its wires, since they still
# reach the pin that left it, and is routed anew with the new nets.
proc lost_pin {snapshot net} {
    set name [$net getName]
    if {![dict exists $snapshot net $name]} {
        return 0
    }
    set now [lmap iterm [$net getITerms] {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]
    foreach pin [dict get $snapshot net $name] {
        if {$pin ni $now} {
            return 1
        }
    }
    return 0
}
set extended {}
set rerouted {}
proc route_touched {snapshot} {
    set touched [touched_nets $snapshot]
    set lost {}
    foreach net $touched {
        if {[lost_pin $snapshot $net]} {
            lappend lost $net
        }
    }
    set removed [remove_wires $lost]
    set kept 0
    foreach net $touched {
        if {![dict exists $snapshot net [$net getName]]} {
            continue
        }
        if {[$net getWire] ne "NULL"} {
            lappend ::extended [$net getName]
            incr kept
        } else {
            lappend ::rerouted [$net getName]
        }
    }
    puts "eco: [llength $touched] touched nets, $kept existing ones keep their wires, [llength $lost] lost a pin ($removed wires removed here)"
    route_metal_only $::results_dir/eco.drc.rpt $::min_routing_layer $::max_routing_layer
    read_corner_parasitics $::extraction_rules $::results_dir/eco.spef $::corner_capacitance
}
route_touched $before
for {set round 0} {$round < 2} {incr round} {
    set short [short_hold_pins $hold_pins]
    if {[llength $short] == 0} {
        break
    }
    set routed [layout_snapshot]
    delay_pins $short "after routing"
    route_touched $routed
}
set extended [lsort -unique [lmap name $extended {expr {$name in $rerouted ? [continue] : $name}}]]
set rerouted [lsort -unique $rerouted]

# checks and results
if {[llength [[block] getInsts]] != $cell_count || [touched_cells $before] ne ""} {
    error "eco: cells were added, removed, moved or resized: [touched_cells $before]"
}
set antenna_violations [check_antennas -report_file $results_dir/eco_antennas.rpt]
set wiring_faults [count_wiring_faults]
if {$antenna_violations > 0 || $wiring_faults > 0} {
    error "eco: $antenna_violations antenna violations, $wiring_faults wiring faults"
}
report_scenes $results_dir/eco.rpt
# the capture pins of every new hop, for the sign-off parasitics' hop report
set channel [open $results_dir/eco_hop_pins.txt w]
foreach pin [concat $hold_pins [lmap name $chain_successors {expr {"$name/SCD"}}]] {
    puts $channel $pin
}
close $channel
# the clock-crossing hops of the change, launch register and capture pin, for the same report
set channel [open $results_dir/eco_hop_pairs.txt w]
foreach bit {0 1 2} {
    puts $channel "[$clear($bit) getName] [$flag($bit) getName]/D"
    puts $channel "[$flag($bit) getName] [$read_data($bit) getName]/D"
}
puts $channel "[$pending getName] [$seen getName]/D"
close $channel
set channel [open $results_dir/eco_hops.rpt w]
foreach pin $hold_pins {
    puts $channel [format "%-60s hold %s" $pin [hold_slack $pin]]
}
close $channel
sta::redirect_file_begin $results_dir/eco_paths.rpt
foreach pin $hold_pins {
    report_checks -to [get_pins $pin] -path_delay min -fields {fanout cap slew} -digits 3
    report_checks -to [get_pins $pin] -path_delay max -fields {fanout cap slew} -digits 3
}
sta::redirect_file_end

set channel [open $results_dir/eco_spares.txt w]
puts $channel "# spare master function output_net x_um y_um"
foreach entry $used_spares {
    lassign $entry name master function net
    lassign [[[block] findInst $name] getLocation] x y
    puts $channel [format "%s %s %s %s %.2f %.2f" $name $master $function $net [microns $x] [microns $y]]
}
foreach leaf $chosen_leaves {
    puts $channel "clock [lindex $leaf 0] [lindex $leaf 1]"
}
puts $channel "extended [join $extended { }]"
puts $channel "rerouted [join $rerouted { }]"
close $channel
report_design_area

write_db $results_dir/final.odb
write_def $results_dir/final.def
write_verilog -remove_cells $fill_cells $results_dir/final.v
read_corner_parasitics $extraction_rules $results_dir/final.spef $corner_capacitance
report_scenes $results_dir/final.rpt
report_worst_paths $results_dir/final.paths.rpt $worst_path_count
report_register_arrivals $results_dir/final.arrivals.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators
