kind = "block"
kit = "ihp-sg13g2"
cells = 42000

[timing]
max_delay_ns = 8.70

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 8.70
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = "link_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.26]

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal1"

[limits]
ir_drop_pct = 1.5

# outline at RTL freeze: 52% utilization of the frozen netlist with its macros (878.40 x 1961.82 um)
[[goal]]
figure = "die_area_um2"
max = 1730000
