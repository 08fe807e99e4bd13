source [file join [file dirname [info script]] lib common.tcl]

set results_dir $::env(PNR_RESULTS)
set stages [expr {[info exists ::env(CELL_STAGES)] ? $::env(CELL_STAGES) :
    {2_floorplan 3_place 4_clock 5_1_global_route 5_2_route 5_3_eco final}}]
set report [expr {[info exists ::env(CELL_REPORT)] ? $::env(CELL_REPORT) : "$results_dir/cell_classes.rpt"}]

# Instances that a stage adds are classed by the name that the command gave them, and the
# name must agree with the kind of cell. An instance that no rule takes stops the run.
# A class name with %s gets the stage in which the instance first appears.
set added_rules {
    FILLER_*            fill    {fill and decap}
    input_buffer*       buffer  {port buffers}
    input[0-9]*         buffer  {port buffers}
    output[0-9]*        buffer  {port buffers}
    rebuffer[0-9]*      buffer  {timing buffers, %s}
    fanout_tree_*       buffer  {fanout tree buffers}
    fanout[0-9]*        buffer  {repair buffers, fanout}
    load_slew[0-9]*     buffer  {repair buffers, slew}
    max_cap[0-9]*       buffer  {repair buffers, capacitance}
    max_length[0-9]*    buffer  {repair buffers, wire length}
    wire[0-9]*          buffer  {repair buffers, wire length}
    remap[0-9]*         logic   {logic rebuilt by timing repair}
    clone[0-9]*         logic   {gates cloned by timing repair}
    split[0-9]*         buffer  {timing buffers, %s}
    clkbuf_*            buffer  {clock tree buffers}
    clkinv_*            buffer  {clock tree buffers}
    clock_trunk_*       buffer  {clock trunk, riser and taps}
    clock_riser_*       buffer  {clock trunk, riser and taps}
    *_clock_tap         buffer  {clock trunk, riser and taps}
    *_clock_pad_*       buffer  {clock balance pads}
    *.u_macro_clock     buffer  {memory clock offset buffers}
    hold[0-9]*          buffer  {hold buffers, %s}
    ANTENNA_*           diode   {antenna diodes, router}
    partition_diode_*   diode   {antenna diodes, partition inputs}
    memory_diode_*      diode   {antenna diodes, memory inputs}
    driven_diode_*      diode   {antenna diodes, gates driven by partitions}
    port_diode_*        diode   {antenna diodes, gates driven by input ports}
    margin_diode_*      diode   {antenna diodes, margin}
    tie_share_*         tie     {tie cells, shared}
    *                   tie     {tie cells, added}
}

# Sign-off counts no fill, decap, tap or macro as a placed cell; resizing and the scan swap
# are area alone.
set class_order {
    {synthesized logic} {synthesized buffers and inverters} {flops, plain} {flops, scan} {clock gates}
    {tie cells, synthesized} {tie cells, shared} {tie cells, added} {port buffers} {fanout tree buffers}
    {timing buffers, *} {repair buffers, fanout} {repair buffers, slew} {repair buffers, capacitance}
    {repair buffers, wire length} {logic rebuilt by timing repair} {gates cloned by timing repair}
    {clock tree buffers} {clock trunk, riser and taps} {clock balance pads} {memory clock offset buffers}
    {hold buffers, *}
    {antenna diodes, router} {antenna diodes, partition inputs} {antenna diodes, memory inputs}
    {antenna diodes, gates driven by partitions} {antenna diodes, gates driven by input ports}
    {antenna diodes, margin}
}
set area_rows {{scan swap} {resized in drive} {resized in function}}
set uncounted {{fill and decap} {macros}}

# Spare cells are counted apart from the design, by state, with the tie cells that serve spare
# inputs alone. A tie cell that also serves design pins stays a design cell.
set spare_rows {{spare cells, free} {spare cells, used} {spare cells, tie cells}}

proc master_kind {master} {
    set name [$master getName]
    if {[$master isBlock]} {
        return macro
    }
    switch -glob -- [$master getType] {
        CORE_SPACER - CORE_WELLTAP - ENDCAP* { return fill }
        CORE_ANTENNACELL { return diode }
    }
    if {[string match *tie* $name]} {
        return tie
    }
    if {[$master findMTerm GCLK] ne "NULL"} {
        return gate
    }
    if {[$master findMTerm CLK] ne "NULL" && [$master findMTerm SCD] ne "NULL"} {
        return scan_flop
    }
    if {[$master findMTerm CLK] ne "NULL"} {
        return flop
    }
    if {[regexp {_(buf|inv|dlygate[0-9a-z]*)_[0-9]+$} $name]} {
        return buffer
    }
    return logic
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    return NULL
}

proc spare_class {inst} {
    set name [$inst getName]
    set tie [expr {[master_kind [$inst getMaster]] eq "tie"}]
    if {!$tie && ![string match spare_* $name]} {
        return {}
    }
    set net [output_net $inst]
    if {!$tie} {
        return [expr {$net eq "NULL" ? {spare cells, free} : {spare cells, used}}]
    }
    if {[string match spare_* $name]} {
        return {spare cells, tie cells}
    }
    if {$net eq "NULL"} {
        return {}
    }
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? [[$iterm getInst] getName] : [continue]}}]
    if {[llength $loads] > 0 && [llength [lsearch -all -inline -not -glob $loads spare_*]] == 0} {
        return {spare cells, tie cells}
    }
    return {}
}

proc master_area {master} {
    return [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
}

# family of a master without its drive strength
proc master_family {name} {
    regsub {_[0-9]+$} $name {} family
    return $family
}

# The first stage holds the synthesized netlist with its flops swapped for scan flops, so
# each scan flop is counted at the area of its plain master and the difference goes to the
# scan swap.
proc netlist_class {master} {
    switch [master_kind $master] {
        macro { return macros }
        fill { return {fill and decap} }
        tie { return {tie cells, synthesized} }
        gate { return {clock gates} }
        scan_flop { return {flops, scan} }
        flop { return {flops, plain} }
        buffer { return {synthesized buffers and inverters} }
        default { return {synthesized logic} }
    }
}

proc plain_area {master} {
    set plain [[ord::get_db] findMaster [string map {_sdf _df} [$master getName]]]
    if {$plain eq "NULL"} {
        return [master_area $master]
    }
    return [master_area $plain]
}

proc added_class {inst stage} {
    set master [$inst getMaster]
    set name [$inst getName]
    set kind [master_kind $master]
    if {$kind eq "macro"} {
        return macros
    }
    foreach {pattern rule_kind class} $::added_rules {
        if {![string match $pattern $name]} {
            continue
        }
        set fits [expr {$kind eq $rule_kind || ($rule_kind eq "logic" && $kind in {logic buffer})}]
        if {$fits} {
            return [format $class $stage]
        }
        if {$pattern ne "*"} {
            lappend ::faults "$name ([$master getName], $kind) in $stage is named as a $rule_kind cell"
            return {}
        }
    }
    lappend ::faults "$name ([$master getName]) in $stage has no class"
    return {}
}

proc add_to {table key cells area} {
    upvar 1 $table values
    if {![info exists values($key)]} {
        set values($key) {0 0.0}
    }
    lassign $values($key) count sum
    set values($key) [list [expr {$count + $cells}] [expr {$sum + $area}]]
}

# stages
set faults {}
set first_stage [lindex $stages 0]
foreach stage $stages {
    set path $results_dir/$stage.odb
    if {![file exists $path]} {
        error "cell_classes: no database $path"
    }
    if {$stage ne $first_stage} {
        ord::clear
    }
    read_db $path

    array unset present
    foreach inst [[block] getInsts] {
        set name [$inst getName]
        set master [$inst getMaster]
        set master_name [$master getName]
        set area [master_area $master]
        set spare [spare_class $inst]
        if {![info exists class($name)]} {
            if {$spare ne ""} {
                set class($name) $spare
            } elseif {$stage eq $first_stage} {
                set class($name) [netlist_class $master]
            } else {
                set class($name) [added_class $inst $stage]
            }
            set base_master($name) $master_name
            set base_area($name) [expr {$class($name) eq {flops, scan} ? [plain_area $master] : $area}]
            set scan_area($name) [expr {$class($name) eq {flops, scan} ? $area - $base_area($name) : 0.0}]
            if {$stage ne $first_stage} {
                add_to added $stage,$class($name) 1 $base_area($name)
            }
        } elseif {[info exists master_now($name)] && $master_now($name) ne $master_name && $class($name) ni $uncounted} {
            set delta [expr {$area - $area_now($name)}]
            if {[master_family $master_now($name)] eq [master_family $master_name]} {
                add_to changed $stage,resized 1 $delta
            } else {
                add_to changed $stage,remapped 1 $delta
            }
        }
        if {[string match {spare cells, [fu]*} $spare]} {
            if {[info exists spare_now($name)] && $spare_now($name) ne $spare} {
                add_to changed $stage,$spare 1 $area
            }
            set spare_now($name) $spare
            set class($name) $spare
        }
        set present($name) 1
        set master_now($name) $master_name
        set area_now($name) $area

        add_to cells $stage,$class($name) 1 $base_area($name)
        if {$class($name) in $uncounted} {
            continue
        }
        if {$scan_area($name) != 0.0} {
            add_to cells "$stage,scan swap" 1 $scan_area($name)
        }
        set delta [expr {$area - $base_area($name) - $scan_area($name)}]
        if {$master_name ne $base_master($name)} {
            set row [expr {[master_family $master_name] eq [master_family $base_master($name)] ?
                {resized in drive} : {resized in function}}]
            add_to cells $stage,$row 1 $delta
        }
    }

    foreach name [array names master_now] {
        if {![info exists present($name)]} {
            add_to removed $stage,$class($name) 1 [expr {-$area_now($name)}]
            unset master_now($name)
            unset area_now($name)
        }
    }
    puts "cell_classes: $stage, [llength [array names present]] instances"
}

if {[llength $faults] > 0} {
    puts "cell_classes: [llength $faults] instances without a class"
    foreach fault [lrange $faults 0 19] {
        puts "  $fault"
    }
    error "cell_classes: [llength $faults] instances without a class, first: [lindex $faults 0]"
}

# rows in order, the stage-named classes in stage order
set rows {}
foreach pattern [concat $class_order $area_rows $spare_rows $uncounted] {
    foreach stage $stages {
        foreach key [lsort [array names cells $stage,$pattern]] {
            set row [string range $key [string length $stage,] end]
            if {$row ni $rows} {
                lappend rows $row
            }
        }
    }
}
foreach key [array names cells] {
    set row [string range $key [string first , $key]+1 end]
    if {$row ni $rows} {
        error "cell_classes: class $row has no place in the report"
    }
}

proc cell_figure {table stage row column} {
    upvar 1 $table values
    if {![info exists values($stage,$row)]} {
        return -
    }
    set value [lindex $values($stage,$row) $column]
    return [expr {$column == 0 ? $value : [format %.0f $value]}]
}

proc stage_total {stage which} {
    set count 0
    set area 0.0
    foreach key [array names ::cells $stage,*] {
        set row [string range $key [string length $stage,] end]
        set counted [expr {$row ni $::uncounted}]
        if {($which ne "uncounted") != $counted || ($which eq "design" && $row in $::spare_rows)} {
            continue
        }
        lassign $::cells($key) cells sum
        set count [expr {$count + ($row in $::area_rows ? 0 : $cells)}]
        set area [expr {$area + $sum}]
    }
    return [list $count $area]
}

proc write_table {channel title column} {
    set width [expr {max(32, [tcl::mathfunc::max {*}[lmap row $::rows {string length $row}]] + 2)}]
    puts $channel $title
    puts $channel [format "%-${width}s%s" class [join [lmap stage $::stages {format %18s $stage}] {}]]
    foreach row $::rows {
        if {$row in $::uncounted || $row in $::spare_rows} {
            continue
        }
        set values [lmap stage $::stages {format %18s [cell_figure ::cells $stage $row $column]}]
        puts $channel [format "%-${width}s%s" $row [join $values {}]]
    }
    set totals [lmap stage $::stages {
        set value [lindex [stage_total $stage design] $column]
        format %18s [expr {$column == 0 ? $value : [format %.0f $value]}]
    }]
    puts $channel [format "%-${width}s%s" {placed, design without spare cells} [join $totals {}]]
    foreach row $::spare_rows {
        set values [lmap stage $::stages {format %18s [cell_figure ::cells $stage $row $column]}]
        puts $channel [format "%-${width}s%s" $row [join $values {}]]
    }
    set totals [lmap stage $::stages {
        set value [lindex [stage_total $stage placed] $column]
        format %18s [expr {$column == 0 ? $value : [format %.0f $value]}]
    }]
    puts $channel [format "%-${width}s%s" {placed, as sign-off counts} [join $totals {}]]
    foreach row $::uncounted {
        set values [lmap stage $::stages {format %18s [cell_figure ::cells $stage $row $column]}]
        puts $channel [format "%-${width}s%s" "$row (not counted)" [join $values {}]]
    }
    puts $channel ""
}

# report
set channel [open $report w]
puts $channel "cell classes of [[block] getName], stage databases in $results_dir"
puts $channel "Classes are by the command that added each instance, at the area of its first master."
puts $channel "Resized rows give the area that later master changes added, and the scan swap the area"
puts $channel "of the scan flops over their plain masters. Counts in these rows are not added to the totals."
puts $channel "Spare cells are counted by state in rows of their own, with the tie cells that serve spare"
puts $channel "inputs alone, and the design total leaves them out. Spares taken into use show as changed."
puts $channel ""
write_table $channel "cells" 0
write_table $channel "area (um2)" 1

puts $channel "changes by stage: cells and area added, removed and resized"
foreach stage [lrange $stages 1 end] {
    set lines {}
    foreach row $rows {
        foreach {table label} {added added removed removed} {
            if {[info exists ${table}($stage,$row)]} {
                lassign [set ${table}($stage,$row)] count sum
                lappend lines [format "  %-40s %-8s %7d %12.0f" $row $label $count $sum]
            }
        }
    }
    foreach {key label} {resized {resized in drive} remapped {resized in function} {spare cells, used} {spare cells, put to use}} {
        if {[info exists changed($stage,$key)]} {
            lassign $changed($stage,$key) count sum
            lappend lines [format "  %-40s %-8s %7d %12.0f" $label changed $count $sum]
        }
    }
    puts $channel $stage
    puts $channel [join [expr {[llength $lines] ? $lines : {{  no change}}}] \n]
}
close $channel
puts [read_file $report]
