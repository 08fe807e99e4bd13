input_paths:
  - ['in/synth.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: 'ers_top'
verilog_design2_top: 'ers_top'
liberty_files: ['in/sg13g2_stdcell_slow_1p08V_125C.lib', 'in/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib', 'in/RM_IHPSG13_2P_256x16_c2_bm_bist_slow_1p08V_125C.lib', 'in/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib']
registers: paired
clock: ['core_clk', 's_axi_aclk', 'link0_clk', 'link1_clk', 'link2_clk', 'link3_clk']
control_rule: off
constants: {scan_en: 0}
threads: 4
budget_wall_s: 1800
report_json: 'report.json'
log_file: 'eqcheck.log'
