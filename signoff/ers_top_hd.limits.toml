kind = "block"
kit = "ihp-sg13g2"
cells = 26000

[timing]
max_delay_ns = 8.70

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 8.70
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = "axi_clk"
modes = ["func"]
period_ns = 17.40
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = "link*_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.26]

[[timing.port]]
name = ["link*_valid", "link*_data"]
modes = ["func"]
input_ns = [0.0, 5.0]

[[timing.port]]
name = "link*_credit"
modes = ["func"]
output_ns = [0.0, 5.0]

[[timing.port]]
name = ["out_data", "out_valid", "out_last"]
modes = ["func"]
output_ns = [0.0, 3.5]

[[timing.port]]
name = "out_ready"
modes = ["func"]
input_ns = [0.0, 3.5]

[[timing.port]]
name = "s_axi_*"
modes = ["func"]
input_ns = [0.0, 7.8]
output_ns = [0.0, 7.8]

[[timing.port]]
name = ["core_clk", "link*_clk", "s_axi_aclk"]
driver = "sg13g2_buf_8"

[[timing.port]]
name = "*"
driver = "sg13g2_buf_2"
load_ff = 20

[routing]
top_layer = "TopMetal2"

[limits]
ir_drop_pct = 1.5

[[goal]]
figure = "bench_link_records_per_kcycle"
min = 1000

[[goal]]
figure = "bench_peak_events_per_cycle"
min = 4

# outline at RTL freeze: four partitions at 52% utilization, channels of at most 30 um, 1.6:1 (3662.40 x 2290.68 um)
[[goal]]
figure = "die_area_um2"
max = 8420000
