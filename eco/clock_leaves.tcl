# clock arrival at every register of the ungated leaf nets of core_clk and s_axi_aclk, in the
# functional mode at one corner, on given parasitics
source [file join [file dirname [info script]] .. flow ers_top setup.tcl]
source [file join [file dirname [info script]] spares.tcl]

set corner $::env(LEAF_CORNER)
read_views $corner $macros [partition_views]
read_db $::env(LEAF_DB)
set ::clock_tree_built 1
read_constraints $sdc_file
set_propagated_clock [all_clocks]
read_spef $::env(LEAF_SPEF)

# a leaf is ungated when no clock gate lies between it and its port
proc gated_path {net} {
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        if {[llength [$net getBTerms]] > 0} {
            return 0
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return 1
        }
        set cell [$driver getInst]
        switch -glob [[$cell getMaster] getName] {
            sg13g2_slgcp_* - sg13g2_lgcp_* { return 1 }
            sg13g2_mux2_* { set pin A0 }
            sg13g2_buf_* - sg13g2_inv_* { set pin A }
            default { return 1 }
        }
        set net [[$cell findITerm $pin] getNet]
    }
    return 1
}

set leaves [dict create]
foreach inst [[block] getInsts] {
    if {[$inst findITerm CLK] eq "NULL" || [$inst findITerm Q] eq "NULL"} {
        continue
    }
    set port [clock_port $inst]
    if {$port ni {core_clk s_axi_aclk}} {
        continue
    }
    set net [[$inst findITerm CLK] getNet]
    if {![gated_path $net]} {
        dict lappend leaves [$net getName] [list $port $inst]
    }
}

set channel [open $::env(LEAF_REPORT) w]
puts $channel "# leaf port registers x_um y_um early_ns late_ns ($corner corner, functional mode)"
dict for {name sinks} $leaves {
    set points {}
    set early {}
    set late {}
    foreach sink $sinks {
        lassign $sink port inst
        lappend points [inst_point $inst]
        set pin [get_pins "[$inst getName]/CLK"]
        lappend early [get_property $pin arrival_min_rise]
        lappend late [get_property $pin arrival_max_rise]
    }
    set x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}]
    set y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]
    puts $channel [format "leaf %s %s %d %.2f %.2f %.4f %.4f" $name $port [llength $sinks] [microns $x] [microns $y] \
        [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$late]]
    foreach sink $sinks early_value $early late_value $late {
        puts $channel [format "sink %s %s %.4f %.4f" $name [[lindex $sink 1] getName] $early_value $late_value]
    }
}
close $channel
puts "clock leaves: [dict size $leaves] ungated leaf nets written to $::env(LEAF_REPORT)"
