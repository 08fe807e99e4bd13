# each bucket bank's clock offset ahead of its read registers, and the worst setup and hold
# slack into the bank's pins, on the sign-off run's parasitics of one corner
source [file join [file dirname [info script]] $::env(BANK_LEVEL) setup.tcl]

set corner $::env(BANK_CORNER)
read_views $corner $macros
read_db $::env(BANK_DB)
set ::clock_tree_built 1
read_constraints $sdc_file
set_propagated_clock [all_clocks]
read_spef $::env(BANK_SPEF)

set check [expr {$corner eq "slow" ? "max" : "min"}]
foreach name [instances_of $bucket_bank_master] {
    set wrapper [string range $name 0 [expr {[string last . $name] - 1}]]
    set captures {}
    foreach inst [[block] getInsts] {
        if {[string first "$wrapper.rd_word\[" [string map {\\ {}} [$inst getName]]] == 0} {
            lappend captures [$inst getName]
        }
    }
    if {[llength $captures] == 0} {
        error "bank_clocks: no read register of $name"
    }
    set read_mean [mean [lmap inst $captures {pin_arrival "$inst/CLK"}]]
    set clock [pin_arrival "$name/A_CLK"]

    set inputs {}
    foreach pin [get_pins -of_objects [get_cells $name]] {
        if {[get_property $pin direction] eq "input" && ![string match *CLK [get_name $pin]]} {
            lappend inputs $pin
        }
    }
    set worst ""
    foreach pin $inputs {
        set path [find_timing_paths -to $pin -path_delay $check]
        if {$path eq ""} {
            continue
        }
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
            set worst_pin [get_full_name $pin]
        }
    }
    if {$worst eq ""} {
        error "bank_clocks: no timed input pin of $name"
    }
    set captures_path [find_timing_paths -to [lmap inst $captures {get_pins $inst/D}] -path_delay $check]
    puts [format "bank %s %s: clock %.3f ns, %d read registers at %.3f ns, offset %.3f ns, read capture %s %+.3f ns, inputs %s %+.3f ns at %s" \
        $name $corner $clock [llength $captures] $read_mean [expr {$read_mean - $clock}] \
        [expr {$check eq "max" ? "setup" : "hold"}] [get_property $captures_path slack] \
        [expr {$check eq "max" ? "setup" : "hold"}] $worst $worst_pin]
}
