lassign $argv top kit out
set parameters [lrange $argv 3 end]

set_thread_count 4
file mkdir $out

# libraries and wires
foreach liberty $::env(SYNTH_LIBERTY) {
    read_liberty $liberty
}
foreach lef $::env(SYNTH_LEF) {
    read_lef $lef
}

# clock gates stand only where the wrappers place them, scan flops come with the chains,
# and delay cells are left to hold repair
if {$kit eq "ihp"} {
    set_dont_use {sg13g2_lgcp_* sg13g2_sdf* sg13g2_dl* sg13g2_ebufn_* sg13g2_einvn_* sg13g2_sighold sg13g2_antennanp sg13g2_fill_* sg13g2_decap_* sg13g2_dfrbp_2}
} else {
    set_dont_use {sky130_fd_sc_hd__dlclkp_* sky130_fd_sc_hd__sdf* sky130_fd_sc_hd__sedf* sky130_fd_sc_hd__dl* sky130_fd_sc_hd__ebufn_* sky130_fd_sc_hd__einv* sky130_fd_sc_hd__lpflow_* sky130_fd_sc_hd__probe* sky130_fd_sc_hd__clkdly* sky130_fd_sc_hd__decap_* sky130_fd_sc_hd__diode_*}
}

# registers as written, for the sign-off comparison with the RTL
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# design; the IHP top takes the hardened partition as a black box
# reads past the end of a vector give 0 rather than a value chosen for area, so that the logic behind
# the 96-entry row table keeps the form of the RTL and its proof against the RTL closes
set options [list -top $top -undefined yosys68]
foreach parameter $parameters {
    lappend options -parameter $parameter
}
if {$kit eq "ihp" && $top eq "ers_top"} {
    lappend options -blackbox tile_sorter
}
read_rtl {*}$options {*}$::env(SYNTH_RTL)
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

synthesize -effort high -stages $out/stages

write_netlist $out/$top.v
report_results > $out/results.txt
report_cell_usage > $out/cells.txt
report_estimate -path_count 10 > $out/estimate.txt
report_checks -path_count 20 -group_path_count 5 > $out/paths.txt
report_check_types -violators > $out/electrical.txt
