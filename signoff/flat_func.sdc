# link and core crossings inside each tile
# The top's functional constraints see each tile through its timing view, which holds none of the
# ingress FIFO's crossing exceptions. They are repeated here for each tile's link clock, as the
# tile's own functional constraints state them, so that the flat run times the crossings as the
# tile's sign-off does, at one core period of the faster grade.
foreach tile {0 1 2 3} {
    set link_clock [get_clocks link${tile}_clk]
    set_max_delay 8.00 -ignore_clock_latency -from $link_clock -to [get_clocks core_clk]
    set_max_delay 8.00 -ignore_clock_latency -from [get_clocks core_clk] -to $link_clock
    set_false_path -hold -from $link_clock -to [get_clocks core_clk]
    set_false_path -hold -from [get_clocks core_clk] -to $link_clock
}
