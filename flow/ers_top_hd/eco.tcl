source [file join [file dirname [info script]] setup.tcl]
source [file join $base_flow eco.tcl]
