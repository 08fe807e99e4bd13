source [file join [file dirname [info script]] setup.tcl]

read_views {slow fast} $macros [partition_views]
read_db $results_dir/5_3_eco.odb
set ::clock_tree_built 1
read_modes $sdc_file $test_sdc_files
read_parasitic_model

# final database, written ahead of extraction, which drops the router's patches
check_spare_cells $results_dir/spares.txt
write_db $results_dir/final.odb
write_def $results_dir/final.def
write_verilog -remove_cells $fill_cells $results_dir/final.v

# timing on extracted wires, at the sign-off corners
read_corner_parasitics $platform_dir/rcx_patterns.rules $results_dir/final.spef $corner_capacitance
report_scenes $results_dir/final.rpt
report_worst_paths $results_dir/final.paths.rpt $worst_path_count
report_register_arrivals $results_dir/final.arrivals.rpt
set partitions [lmap name [instances_of $partition_master] {[block] findInst $name}]
set partition_arrivals [read_file $partition_views/${partition_master}_slow.arrivals]
report_flat_arrivals $results_dir/final.clock.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
