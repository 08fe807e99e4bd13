set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]

# corner names of the cell and memory views
array set cell_corner {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}
array set sram_corner {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C}

# The platform's copy of a memory's Liberty gives the output pins' capacitance limit in the
# wrong unit (6.4e-14 pF), so Liberty is read from the kit's memory folder and LEF from the
# platform, whose LEF is the one sign-off reads.
proc macro_view {name kind corner} {
    if {$kind eq "lef"} {
        set paths [list $::platform_dir/lef/$name.lef $::sram_dir/lef/$name.lef]
    } else {
        set paths [list $::sram_dir/lib/${name}_$::sram_corner($corner).lib]
    }
    foreach path $paths {
        if {[file exists $path]} {
            return $path
        }
    }
    error "no $kind view of $name for the $corner corner"
}

# Views of one corner, or of several as timing corners of their own. A hardened block is
# given by its LEF and the name of its Liberty files without the corner.
proc read_views {corners macros {blocks {}}} {
    read_lef $::platform_dir/lef/sg13g2_tech.lef
    read_lef $::platform_dir/lef/sg13g2_stdcell.lef
    foreach macro $macros {
        read_lef [macro_view $macro lef [lindex $corners 0]]
    }
    foreach {lef library} $blocks {
        read_lef $lef
    }
    if {[llength $corners] > 1} {
        define_corners {*}$corners
    }
    foreach corner $corners {
        set option [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
        read_liberty {*}$option $::platform_dir/lib/sg13g2_stdcell_$::cell_corner($corner).lib
        foreach macro $macros {
            read_liberty {*}$option [macro_view $macro lib $corner]
        }
        foreach {lef library} $blocks {
            read_liberty {*}$option ${library}_$corner.lib
        }
    }
}

# An SDC query that matches nothing is only a warning to the timer, so every pattern
# is tried on its own while the file is read, and any that finds nothing stops the run.
proc checked_query {command args} {
    set result [uplevel 1 [list _sdc_$command {*}$args]]
    if {"-quiet" in $args || "-of_objects" in $args || [llength $args] == 0} {
        return $result
    }
    set options [lrange $args 0 end-1]
    foreach pattern [lindex $args end] {
        if {[llength [uplevel 1 [list _sdc_$command {*}$options -quiet $pattern]]] == 0} {
            lappend ::unmatched_constraints "$command $pattern"
        }
    }
    return $result
}

proc read_constraints {sdc {mode ""}} {
    set ::unmatched_constraints {}
    set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
    foreach command $queries {
        rename $command _sdc_$command
        interp alias {} $command {} checked_query $command
    }
    set option [expr {$mode eq "" ? {} : [list -mode $mode]}]
    set status [catch {read_sdc {*}$option $sdc} message]
    foreach command $queries {
        interp alias {} $command {}
        rename _sdc_$command $command
    }
    if {$status} {
        error $message
    }
    if {[llength $::unmatched_constraints] > 0} {
        error "constraints that match nothing in $sdc: [join $::unmatched_constraints {, }]"
    }
    # A level may bound every slew tighter for its own repairs than its constraints do; the
    # sign-off reads the constraints alone.
    if {[info exists ::repair_max_transition]} {
        set_max_transition $::repair_max_transition [current_design]
    }
}

# The functional mode is timed at both corners. The test modes run a 50 ns clock, so only
# their hold checks bind, and these are timed at the fast corner alone. The functional mode
# leaves the scan enable free, because sign-off keeps the hold checks of the scan inputs in
# that mode too, between the functional clocks.
proc read_modes {sdc test_sdcs} {
    read_constraints $sdc func
    unset_case_analysis [get_ports scan_en]
    set_propagated_clock [all_clocks]
    set fast_libraries [lmap library [get_libs *fast*] {get_name $library}]
    foreach test_sdc $test_sdcs {
        set mode [file rootname [file tail $test_sdc]]
        read_constraints $test_sdc $mode
        define_scene ${mode}_fast -mode $mode -liberty $fast_libraries
        set_mode $mode
        set_propagated_clock [all_clocks]
    }
    set_mode func
}

# The platform's wire model sets every via to 2 ohm, and the database keeps that, so the
# router's own extraction read the vias at a tenth of the technology LEF's resistance
# (20 ohm a Via1 cut) that the sign-off extraction uses. The cuts get the LEF's values back
# after the model is read, for the estimates and the extraction alike.
proc read_parasitic_model {} {
    source $::platform_dir/setRC.tcl
    restore_cut_resistances $::platform_dir/lef/sg13g2_tech.lef
}

proc restore_cut_resistances {tech_lef} {
    set layer ""
    set cut 0
    set restored {}
    foreach line [split [read_file $tech_lef] \n] {
        set line [string trim [lindex [split $line #] 0]]
        if {[regexp {^LAYER\s+(\S+)} $line -> name]} {
            set layer $name
            set cut 0
        } elseif {$layer ne "" && [regexp "^END\\s+$layer\$" $line]} {
            set layer ""
        } elseif {$layer ne "" && [regexp {^TYPE\s+CUT\s*;} $line]} {
            set cut 1
        } elseif {$cut && [regexp {^RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> ohms]} {
            set tech_layer [[ord::get_db_tech] findLayer $layer]
            if {$tech_layer eq "NULL"} {
                error "restore_cut_resistances: $layer of $tech_lef is not in the database"
            }
            $tech_layer setResistance $ohms
            lappend restored $layer $ohms
            set cut 0
        }
    }
    if {[llength $restored] < 2 * 7} {
        error "restore_cut_resistances: only [expr {[llength $restored] / 2}] cut layers in $tech_lef"
    }
    puts "cut resistances from the technology LEF: $restored"
}

# The repair takes away a port buffer that drives a single register near its port; every
# data input that is not held constant gets a buffer here again, kept from later repairs, as
# the port checks ask.
proc buffer_remaining_inputs {buffer_cell} {
    set added 0
    foreach port [all_inputs -no_clocks] {
        set pin [sta::get_port_pin $port]
        if {[sta::pin_sim_logic_value $pin] in {0 1}} {
            continue
        }
        set net [[block] findNet [get_full_name $port]]
        if {$net eq "NULL"} {
            continue
        }
        set loads [lmap iterm [$net getITerms] {[[$iterm getInst] getMaster] getName}]
        if {[llength $loads] == 0 || ([llength $loads] == 1 && [string match "*buf*" [lindex $loads 0]])} {
            continue
        }
        set buffer [insert_buffer -buffer_cell $buffer_cell -net [get_nets [$net getName]] -buffer_name input_buffer]
        set_dont_touch $buffer
        incr added
    }
    puts "inputs buffered after the port buffering: $added"
}

# parasitics at the sign-off corners
# The kit's extraction rules are nominal only, and the sign-off reads the slow corner with
# 1.12 times their capacitance and the fast one with 0.88 times. The extraction is written
# once and read back for each corner with its capacitance unit scaled.
proc read_corner_parasitics {rules file scales} {
    extract_parasitics -ext_model_file $rules
    write_spef $file
    set text [read_file $file]
    set start [string first "*C_UNIT " $text]
    set end [string first "\n" $text $start]
    if {$start < 0 || $end < 0} {
        error "read_corner_parasitics: no capacitance unit in $file"
    }
    lassign [string range $text $start [expr {$end - 1}]] keyword value unit
    foreach {corner scale} $scales {
        set scaled [file rootname $file]_$corner.spef
        set channel [open $scaled w]
        puts -nonewline $channel [string replace $text $start [expr {$end - 1}] "*C_UNIT [expr {$value * $scale}] $unit"]
        close $channel
    }

    # a test mode's scene is named after its corner, as shift_fast; a session of one corner
    # has one scene
    foreach scene [sta::scenes] {
        set corner [lindex [split [$scene name] _] end]
        if {[dict size $scales] == 1} {
            set corner [lindex [dict keys $scales] 0]
        } elseif {![dict exists $scales $corner]} {
            error "read_corner_parasitics: no capacitance scale for scene [$scene name]"
        }
        read_spef -corner [$scene name] [file rootname $file]_$corner.spef
    }
}

proc block {} {
    return [ord::get_db_block]
}

proc instances_of {master_pattern} {
    set names {}
    foreach inst [[block] getInsts] {
        if {[string match $master_pattern [[$inst getMaster] getName]]} {
            lappend names [$inst getName]
        }
    }
    return [lsort -dictionary $names]
}

proc microns {dbu} {
    return [expr {double($dbu) / [[block] getDbUnitsPerMicron]}]
}

proc dbu {microns} {
    return [expr {round($microns * [[block] getDbUnitsPerMicron])}]
}

proc snap {value pitch} {
    return [expr {round($value / $pitch) * $pitch}]
}

proc cell_area {} {
    set area 0.0
    set macro_area 0.0
    foreach inst [[block] getInsts] {
        set master [$inst getMaster]
        set size [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
        if {[$master isBlock]} {
            set macro_area [expr {$macro_area + $size}]
        } else {
            set area [expr {$area + $size}]
        }
    }
    return [list $area $macro_area]
}

proc save_stage {stage} {
    set results_dir $::env(PNR_RESULTS)
    write_db $results_dir/$stage.odb
    write_def $results_dir/$stage.def
    write_verilog $results_dir/$stage.v
}

proc report_worst_paths {file count} {
    sta::redirect_file_begin $file
    report_wns -digits 3
    report_tns -digits 3
    report_checks -path_delay max -group_path_count $count -sort_by_slack -format end -digits 3
    report_checks -path_delay max -group_path_count [expr {min($count, 5)}] -sort_by_slack \
        -fields {fanout cap slew} -digits 3
    sta::redirect_file_end
}

# worst slack and total negative slack of each scene, setup and hold, in ns
proc report_scenes {file} {
    set channel [open $file w]
    puts $channel [format "%-14s %10s %10s %10s %10s" scene setup_wns setup_tns hold_wns hold_tns]
    foreach scene [sta::scenes] {
        set values {}
        foreach min_max {max min} {
            lappend values [expr {1e9 * [sta::worst_slack_scene $scene $min_max]}] \
                [expr {1e9 * [sta::total_negative_slack_scene_cmd $scene $min_max]}]
        }
        puts $channel [format "%-14s %10.3f %10.3f %10.3f %10.3f" [$scene name] {*}$values]
    }
    close $channel
    puts [read_file $file]
}

proc read_file {file} {
    set channel [open $file]
    set text [read $channel]
    close $channel
    return $text
}

# The router's own options for a step stand in a file that its make include names, so that
# the flow runs unchanged, with stock options, under another tool.
if {[info exists ::env(PNR_TOOL_OPTIONS)] && $::env(PNR_TOOL_OPTIONS) ne ""} {
    source $::env(PNR_TOOL_OPTIONS)
}

proc tool_options {step} {
    if {[info exists ::tool_options($step)]} {
        return $::tool_options($step)
    }
    return {}
}

# port that clocks a flop in the functional mode, through buffers, inverters, clock gates
# and the functional input of clock muxes
proc clock_port {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            break
        }
        set cell [$driver getInst]
        switch -glob [[$cell getMaster] getName] {
            sg13g2_mux2_* { set pin A0 }
            sg13g2_slgcp_* - sg13g2_lgcp_* { set pin CLK }
            sg13g2_buf_* - sg13g2_inv_* { set pin A }
            default { return "" }
        }
        set net [[$cell findITerm $pin] getNet]
    }
    return ""
}

# spread of the clock arrival over the registers of each clock port, late edges with derates
proc report_register_arrivals {file} {
    set arrivals {}
    foreach inst [[block] getInsts] {
        if {[$inst findITerm CLK] eq "NULL" || [$inst findITerm Q] eq "NULL"} {
            continue
        }
        set port [clock_port $inst]
        set arrival [get_property [get_pins "[$inst getName]/CLK"] arrival_max_rise]
        if {$port ne "" && $arrival ne ""} {
            dict lappend arrivals $port $arrival
        }
    }
    set channel [open $file w]
    puts $channel [format "%-12s %8s %8s %8s %8s %8s" clock registers earliest mean latest spread]
    dict for {port values} $arrivals {
        set sorted [lsort -real $values]
        set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
        puts $channel [format "%-12s %8d %8.3f %8.3f %8.3f %8.3f" $port [llength $values] \
            [lindex $sorted 0] $mean [lindex $sorted end] [expr {[lindex $sorted end] - [lindex $sorted 0]}]]
    }
    close $channel
}

# clock arrival at one pin, latest edge at the slow corner, in ns
proc pin_arrival {pin} {
    return [get_property [get_pins $pin] arrival_max_rise]
}

# mean clock arrival over the registers behind one clock port
proc register_arrivals {port} {
    set arrivals {}
    foreach inst [[block] getInsts] {
        if {[$inst findITerm CLK] eq "NULL" || [$inst findITerm Q] eq "NULL" || [clock_port $inst] ne $port} {
            continue
        }
        lappend arrivals [pin_arrival "[$inst getName]/CLK"]
    }
    return $arrivals
}

proc mean {values} {
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}
