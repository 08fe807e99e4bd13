source [file join [file dirname [info script]] $::env(POWER_LEVEL) setup.tcl]

set database $results_dir/final.odb
set activity_file $::env(POWER_ACTIVITY)
set spef_file $::env(POWER_SPEF)
set report [expr {[info exists ::env(POWER_REPORT)] ? $::env(POWER_REPORT) : "$results_dir/clock_gating.rpt"}]
foreach path [list $database $activity_file $spef_file] {
    if {![file exists $path]} {
        error "clock_gating: no input $path"
    }
}

# design at the typical corner, where the sign-off takes its power
read_views typ $macros [expr {$design eq "ers_top" ? [partition_views] : {}}]
read_db $database
read_constraints $sdc_file
set_propagated_clock [all_clocks]
read_spef $spef_file

# Activity of the sign-off's workload run: one line a pin or port, with transitions a
# second and the share of the time high.
set parsed 0
set channel [open $activity_file]
while {[gets $channel line] >= 0} {
    if {![string match {set "::so::activity(*} $line]} {
        continue
    }
    if {![regexp {^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$} $line -> name density duty]
        || ![string is double -strict $density] || ![string is double -strict $duty]} {
        close $channel
        error "clock_gating: unreadable activity line in $activity_file: $line"
    }
    set activity([string map {\\ {}} $name]) [list $density $duty]
    incr parsed
}
close $channel
if {$parsed == 0} {
    error "clock_gating: no activity in $activity_file"
}

proc plain {name} {
    return [string map {\\ {} / .} $name]
}

# The timer takes densities per nanosecond.
set pins_total 0
set pins_annotated 0
foreach pin [get_pins -hierarchical *] {
    incr pins_total
    set name [plain [get_full_name $pin]]
    if {[info exists activity($name)]} {
        lassign $activity($name) density duty
        set_power_activity -pins $pin -density [expr {$density * 1e-9}] -duty $duty
        incr pins_annotated
    }
}
foreach port [get_ports *] {
    set name [get_full_name $port]
    if {[info exists activity($name)] && [llength [get_property $port clocks]] == 0} {
        lassign $activity($name) density duty
        set_power_activity -input_ports $port -density [expr {$density * 1e-9}] -duty $duty
    }
}
set annotated_share [expr {double($pins_annotated) / $pins_total}]
if {$annotated_share < 0.95} {
    error "clock_gating: activity for [format %.1f [expr {100 * $annotated_share}]] % of $pins_total pins"
}

# cell kinds
proc kind {master} {
    if {[$master isBlock]} {
        return block
    }
    set name [$master getName]
    if {[$master findMTerm GCLK] ne "NULL"} {
        return gate
    }
    if {[$master findMTerm CLK] ne "NULL"} {
        return register
    }
    if {[string match *mux* $name]} {
        return mux
    }
    if {[regexp {_(buf|inv|dlygate[0-9a-z]*)_[0-9]+$} $name]} {
        return buffer
    }
    return logic
}

proc input_iterm {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# The cell that starts the clock of a sink pin, walking back through buffers: a gate, a mux,
# a port or other logic, with the number of buffers on the way. Buffers remember their own.
proc clock_origin {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        return {none - 0}
    }
    set driver NULL
    foreach candidate [$net getITerms] {
        if {[$candidate isOutputSignal]} {
            set driver $candidate
        }
    }
    if {$driver eq "NULL"} {
        set ports [lmap bterm [$net getBTerms] {$bterm getName}]
        return [list port [expr {[llength $ports] ? [lindex $ports 0] : "-"}] 0]
    }
    set inst [$driver getInst]
    set name [plain [$inst getName]]
    set kind [kind [$inst getMaster]]
    if {$kind ne "buffer"} {
        return [list $kind $name 0]
    }
    if {![info exists ::buffer_origin($name)]} {
        set input [input_iterm $inst]
        lassign [clock_origin $input] origin_kind origin depth
        set ::buffer_origin($name) [list $origin_kind $origin [expr {$depth + 1}]]
    }
    return $::buffer_origin($name)
}

proc clock_iterm {inst} {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] eq "CLK"} {
            return $iterm
        }
    }
    return NULL
}

# Spare registers and clock gates have their clock tied low and are left out of the sinks. Tie
# cells that serve spare inputs alone go with the spares.
set registers {}
set gates {}
set spare_registers {}
set spare_gates {}
set block_pins 0
foreach inst [[block] getInsts] {
    set kind [kind [$inst getMaster]]
    set name [plain [$inst getName]]
    if {[string match spare_* $name]} {
        set spare($name) 1
        switch $kind {
            register { lappend spare_registers $name }
            gate { lappend spare_gates $name }
        }
        continue
    }
    if {[string match *tie* [[$inst getMaster] getName]]} {
        set loads {}
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                set loads [lmap load [[$iterm getNet] getITerms] {expr {[$load isInputSignal] ? [[$load getInst] getName] : [continue]}}]
            }
        }
        if {[llength $loads] > 0 && [llength [lsearch -all -inline -not -glob $loads spare_*]] == 0} {
            set spare($name) 1
        }
    }
    switch $kind {
        register {
            lassign [clock_origin [clock_iterm $inst]] origin_kind origin depth
            set register_origin($name) [list $origin_kind $origin $depth]
            set register_inst($name) [$inst getName]
            lappend registers $name
        }
        gate {
            lassign [clock_origin [clock_iterm $inst]] origin_kind origin depth
            set gate_origin($name) [list $origin_kind $origin $depth]
            lappend gates $name
        }
        block {
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"
                    && [string match -nocase *clk* [[$iterm getMTerm] getName]]} {
                    clock_origin $iterm
                    incr block_pins
                }
            }
        }
    }
}
if {[llength $registers] == 0} {
    error "clock_gating: no registers in $database"
}

# instance power as signed off, and with the registers' data pins still
set scene [sta::cmd_scene]
foreach inst [get_cells -hierarchical *] {
    set name [plain [get_full_name $inst]]
    set power($name) [sta::instance_power $inst $scene]
    set master($name) [get_property $inst ref_name]
}
# Asking the timer for an activity between two settings has it propagate them all again, so
# the duties come from the file.
foreach name $registers {
    foreach pin [get_pins -of_objects [get_cells $register_inst($name)]] {
        set pin_name [get_property $pin lib_pin_name]
        set key $name.$pin_name
        if {$pin_name eq "CLK" || ![info exists activity($key)]} {
            continue
        }
        set_power_activity -pins $pin -density 0 -duty [lindex $activity($key) 1]
    }
}
foreach name $registers {
    set clock_pin_power($name) [lindex [sta::instance_power [get_cells $register_inst($name)] $scene] 3]
    set domain($name) [lmap clock [get_property [get_pins $register_inst($name)/CLK] clocks] {get_name $clock}]
}

# Instances with a clock on an output are the sign-off's clock group, registers its sequential one.
foreach pin [get_pins -hierarchical * -filter {direction == output}] {
    if {[llength [get_property $pin clocks]]} {
        set clock_cell([plain [get_full_name [$pin instance]]]) 1
    }
}

proc milliwatts {watts} {
    return [format %.3f [expr {$watts * 1e3}]]
}

proc total {names {field 3}} {
    set sum 0.0
    foreach name $names {
        set sum [expr {$sum + [lindex $::power($name) $field]}]
    }
    return $sum
}

proc open_cycles {gate} {
    set clock $::activity($gate.CLK)
    set gated $::activity($gate.GCLK)
    if {[lindex $clock 0] == 0} {
        return 0.0
    }
    return [expr {[lindex $gated 0] / [lindex $clock 0]}]
}

proc row {channel format args} {
    puts $channel [format $format {*}$args]
}

# groups
set group_names {clock sequential combinational macro}
foreach group $group_names {
    set group_members($group) {}
}
set spare_members {}
foreach name [array names power] {
    if {[info exists spare($name)]} {
        lappend spare_members $name
    } elseif {[kind [[ord::get_db] findMaster $master($name)]] eq "block"} {
        lappend group_members(macro) $name
    } elseif {[info exists clock_cell($name)]} {
        lappend group_members(clock) $name
    } elseif {[info exists register_origin($name)]} {
        lappend group_members(sequential) $name
    } else {
        lappend group_members(combinational) $name
    }
}

# Clock buffers that no walk from a sink passed, such as those ahead of a mux or the balance
# pads, are ahead of every gate.
set ungated_buffers {}
set gated_buffers {}
set muxes {}
set other_clock_cells {}
foreach name $group_members(clock) {
    set kind [kind [[ord::get_db] findMaster $master($name)]]
    if {$kind eq "buffer" && [info exists buffer_origin($name)] && [lindex $buffer_origin($name) 0] eq "gate"} {
        lappend gated_buffers $name
        lappend gate_buffers([lindex $buffer_origin($name) 1]) $name
    } elseif {$kind eq "buffer"} {
        lappend ungated_buffers $name
    } elseif {$kind eq "mux"} {
        lappend muxes $name
    } elseif {$kind ne "gate"} {
        lappend other_clock_cells $name
    }
}
set register_clock_pins 0.0
foreach name $registers {
    set register_clock_pins [expr {$register_clock_pins + $clock_pin_power($name)}]
    lassign $register_origin($name) origin_kind origin
    if {$origin_kind eq "gate"} {
        lappend gate_registers($origin) $name
    }
}

set channel [open $report w]
puts $channel "clock gating and power of $design, [file normalize $database]"
puts $channel "activity [file normalize $activity_file], [format %.1f [expr {100 * $annotated_share}]] % of $pins_total pins"
puts $channel "parasitics [file normalize $spef_file]"
puts $channel "power of the router's timer at the typical corner, functional mode"
puts $channel ""

puts $channel "power by group (mW)"
set design_total 0.0
foreach group $group_names {
    set members $group_members($group)
    row $channel "  %-34s %7d %9s" $group [llength $members] [milliwatts [total $members]]
    set design_total [expr {$design_total + [total $members]}]
}
row $channel "  %-34s %7s %9s" total "" [milliwatts $design_total]
row $channel "  %-34s %7d %9s" {spare cells, not in the total} [llength $spare_members] [milliwatts [total $spare_members]]
puts $channel ""

puts $channel "clock network power (mW)"
set gate_names $gates
set clock_rows [list \
    {tree buffers ahead of the gates} $ungated_buffers \
    {clock gates} $gate_names \
    {tree buffers behind the gates} $gated_buffers \
    {clock muxes} $muxes \
    {other cells with a clock output} $other_clock_cells]
set network 0.0
foreach {label members} $clock_rows {
    row $channel "  %-34s %7d %9s" $label [llength $members] [milliwatts [total $members]]
    set network [expr {$network + [total $members]}]
}
row $channel "  %-34s %7d %9s" {register clock pins} [llength $registers] [milliwatts $register_clock_pins]
set network [expr {$network + $register_clock_pins}]
row $channel "  %-34s %7s %9s" {clock network} "" [milliwatts $network]
row $channel "  %-34s %7s %9s" {registers, data and outputs} "" \
    [milliwatts [expr {[total $group_members(sequential)] - $register_clock_pins}]]
puts $channel ""

puts $channel "registers by clock and gating"
row $channel "  %-16s %9s %9s %9s %9s" clock registers gated direct gates
set domains [lsort -unique [concat {*}[lmap name $registers {set domain($name)}]]]
foreach clock [concat $domains [list all]] {
    set count 0
    set gated 0
    set used_gates {}
    foreach name $registers {
        if {$clock ne "all" && $clock ni $domain($name)} {
            continue
        }
        incr count
        lassign $register_origin($name) origin_kind origin
        if {$origin_kind eq "gate"} {
            incr gated
            dict set used_gates $origin 1
        }
    }
    row $channel "  %-16s %9d %9d %9d %9d" $clock $count $gated [expr {$count - $gated}] [dict size $used_gates]
}
set unclocked [lmap name $registers {expr {[llength $domain($name)] ? [continue] : $name}}]
if {[llength $unclocked] > 0} {
    puts $channel "  registers with no clock in this mode: [llength $unclocked]"
}
if {$block_pins > 0} {
    puts $channel "  clock pins of macros and partitions: $block_pins"
}
puts $channel "  spare registers and clock gates, not counted: [llength $spare_registers] and [llength $spare_gates]"
puts $channel ""

# Open cycles are the gated clock's transitions over the gate's input clock; a gate's branch
# is the gate, its buffers and the clock pins of its registers.
set bins {{0.0 0.01} {0.01 0.1} {0.1 0.5} {0.5 0.9} {0.9 0.99} {0.99 1.01}}
puts $channel "clock gates by open cycles"
row $channel "  %-12s %7s %9s %9s %11s" {open cycles} gates registers buffers {branch mW}
foreach bin $bins {
    lassign $bin low high
    set count 0
    set bin_registers 0
    set bin_buffers 0
    set bin_power 0.0
    foreach gate $gates {
        set open [open_cycles $gate]
        if {$open < $low || $open >= $high} {
            continue
        }
        incr count
        set members [expr {[info exists gate_registers($gate)] ? $gate_registers($gate) : {}}]
        set buffers [expr {[info exists gate_buffers($gate)] ? $gate_buffers($gate) : {}}]
        incr bin_registers [llength $members]
        incr bin_buffers [llength $buffers]
        set branch [expr {[total [list $gate]] + [total $buffers]}]
        foreach name $members {
            set branch [expr {$branch + $clock_pin_power($name)}]
        }
        set bin_power [expr {$bin_power + $branch}]
        set gate_branch($gate) [list $open [lindex $activity($gate.GATE) 1] [llength $members] [llength $buffers] $branch]
    }
    row $channel "  %-12s %7d %9d %9d %11s" "[format %.2f $low]-[format %.2f [expr {min($high, 1.0)}]]" \
        $count $bin_registers $bin_buffers [milliwatts $bin_power]
}
puts $channel ""

puts $channel "clock buffers by master, ahead of the gates and behind them"
row $channel "  %-24s %9s %9s %9s %9s" master ahead mW behind mW
foreach cell [lsort -dictionary -unique [lmap name [concat $ungated_buffers $gated_buffers] {set master($name)}]] {
    set ahead [lmap name $ungated_buffers {expr {$master($name) eq $cell ? $name : [continue]}}]
    set behind [lmap name $gated_buffers {expr {$master($name) eq $cell ? $name : [continue]}}]
    row $channel "  %-24s %9d %9s %9d %9s" $cell [llength $ahead] [milliwatts [total $ahead]] \
        [llength $behind] [milliwatts [total $behind]]
}
puts $channel ""

puts $channel "clock path depth, buffers from the gate, mux or port to each register and gate"
set depth_count {}
foreach name $registers {
    lassign $register_origin($name) origin_kind origin depth
    dict incr depth_count [list $origin_kind $depth]
}
foreach key [lsort -index 1 -integer [lsort -index 0 [dict keys $depth_count]]] {
    row $channel "  %-8s %3d buffers %7d registers" [lindex $key 0] [lindex $key 1] [dict get $depth_count $key]
}
set depth_count {}
foreach name $gates {
    lassign $gate_origin($name) origin_kind origin depth
    dict incr depth_count [list $origin_kind $depth]
}
foreach key [lsort -index 1 -integer [lsort -index 0 [dict keys $depth_count]]] {
    row $channel "  %-8s %3d buffers %7d gates" [lindex $key 0] [lindex $key 1] [dict get $depth_count $key]
}
puts $channel ""

puts $channel "data path buffers by master (not on a clock)"
row $channel "  %-24s %9s %9s" master cells mW
foreach name $group_members(combinational) {
    if {[kind [[ord::get_db] findMaster $master($name)]] eq "buffer"} {
        lappend data_buffers($master($name)) $name
    }
}
foreach cell [lsort -dictionary [array names data_buffers]] {
    row $channel "  %-24s %9d %9s" $cell [llength $data_buffers($cell)] [milliwatts [total $data_buffers($cell)]]
}
puts $channel ""

# Register banks are named without bit and generate indices. Changes a cycle are the output's
# transitions over the clock's, the largest of any bit of the bank.
puts $channel "registers without a gate, by bank (largest 20)"
row $channel "  %-56s %6s %9s %9s" bank bits {changes} {clock mW}
set bank_bits {}
set bank_changes {}
foreach name $registers {
    lassign $register_origin($name) origin_kind
    if {$origin_kind eq "gate"} {
        continue
    }
    regsub {\$_.*$} $name {} bank
    regsub -all {\[[0-9]+\]} $bank {[*]} bank
    set clock_density [lindex $activity($name.CLK) 0]
    set output [expr {[info exists activity($name.Q)] ? [lindex $activity($name.Q) 0] : 0.0}]
    set changes [expr {$clock_density > 0 ? 2.0 * $output / $clock_density : 0.0}]
    dict lappend bank_bits $bank $name
    if {![dict exists $bank_changes $bank] || [dict get $bank_changes $bank] < $changes} {
        dict set bank_changes $bank $changes
    }
}
set bank_order [lsort -decreasing -integer -index 1 [lmap bank [dict keys $bank_bits] {list $bank [llength [dict get $bank_bits $bank]]}]]
foreach entry [lrange $bank_order 0 19] {
    lassign $entry bank bits
    set bank_power 0.0
    foreach name [dict get $bank_bits $bank] {
        set bank_power [expr {$bank_power + $clock_pin_power($name)}]
    }
    row $channel "  %-56s %6d %9.4f %9s" $bank $bits [dict get $bank_changes $bank] [milliwatts $bank_power]
}
puts $channel ""

puts $channel "clock gates, by open cycles"
row $channel "  %-56s %7s %7s %9s %8s %9s" gate open enable registers buffers {branch mW}
foreach gate [lsort -real -decreasing -index 1 [lmap gate $gates {list $gate [lindex $gate_branch($gate) 0]}]] {
    lassign $gate_branch([lindex $gate 0]) open enable count buffers branch
    row $channel "  %-56s %7.4f %7.4f %9d %8d %9s" [lindex $gate 0] $open $enable $count $buffers [milliwatts $branch]
}
close $channel
puts [read_file $report]
