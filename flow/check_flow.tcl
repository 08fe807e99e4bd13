source [file join [file dirname [info script]] $::env(CHECK_LEVEL) setup.tcl]

set stage $::env(CHECK_STAGE)
if {[info procs partition_views] ne ""} {
    read_views slow $macros [partition_views]
} else {
    read_views slow $macros
}
read_db $results_dir/$stage.odb
read_constraints $sdc_file
read_parasitic_model
estimate_parasitics -placement

set faults {}

# every endpoint constrained
if {![check_setup -verbose -unconstrained_endpoints]} {
    lappend faults "timing setup: unconstrained endpoints or other faults, listed above"
}

# legal cells and macros
if {[catch {check_placement -verbose} message]} {
    lappend faults "placement: $message"
}
set core [[block] getCoreArea]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set macros_placed {}
foreach inst [[block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    set name [$inst getName]
    if {![$inst isFixed]} {
        lappend faults "macro $name is not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend faults "macro $name lies outside the core"
    }
    if {[$box xMin] % $grid != 0 || [$box yMin] % $grid != 0} {
        lappend faults "macro $name is off the manufacturing grid"
    }
    foreach other $macros_placed {
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
            [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            lappend faults "macros $name and [$other getName] overlap"
        }
    }
    lappend macros_placed $inst
}

# every supply pin on a supply net, and each supply net one connected grid
foreach inst [[block] getInsts] {
    foreach iterm [$inst getITerms] {
        set type [$iterm getSigType]
        if {$type ne "POWER" && $type ne "GROUND"} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
            lappend faults "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected"
        }
    }
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
        lappend faults "power grid $net: $message"
    }
}

foreach fault $faults {
    puts "flow check: $fault"
}
if {[llength $faults] > 0} {
    puts "flow check: [llength $faults] faults"
    exit 1
}
puts "flow check: clean"
