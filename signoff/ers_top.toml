include = "signoff/ers_top.limits.toml"
name = "ers_top$grade"
design = "designs/ers_top$grade.json"
related_clocks = [["core_clk", "axi_clk"]]

[vars]
# the 115 MHz part is the same layout, timed with -D grade=_115mhz -D core_period=8.70
grade = ""
core_period = "8.00"
tile_build = "build/pnr/tile_sorter"

[files]
synth = "build/synth/ers_top/ers_top.v"
def = "build/pnr/ers_top/final.def"
gds = "build/pnr/ers_top/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/ers_top/func.sdc"]
vars = { CORE_PERIOD_NS = "$core_period" }

[[mode]]
name = "shift"
sdc = ["constraints/ers_top/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/ers_top/capture.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x16_c2_bm_bist"

[[macro]]
name = "tile_sorter"
lef = "$tile_build/views/tile_sorter.lef"
gds = "$tile_build/final.gds"
lib = { slow = "$tile_build/views/tile_sorter_slow.lib", typical = "$tile_build/views/tile_sorter_typ.lib", fast = "$tile_build/views/tile_sorter_fast.lib" }
# the partition's run at the same grade, whose power each copy counts
report = "build/signoff/tile_sorter$grade/report.json"

# scan ports in the functional mode, with the stream's budget
[[timing.port]]
name = ["scan_in", "scan_out"]
modes = ["func"]
input_ns = [0.0, 3.5]
output_ns = [0.0, 3.5]

# test modes, every port on the 50 ns test clock
[[timing.clock]]
name = "*"
modes = ["capture"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.26]

[[timing.port]]
name = ["link*_valid", "link*_data"]
modes = ["shift", "capture"]
input_ns = [0.0, 5.0]

[[timing.port]]
name = "link*_credit"
modes = ["shift", "capture"]
output_ns = [0.0, 5.0]

[[timing.port]]
name = ["core_rst_n", "s_axi_aresetn", "link*_rst_n", "out_ready"]
modes = ["shift", "capture"]
input_ns = [0.0, 3.5]

[[timing.port]]
name = ["out_data", "out_valid", "out_last"]
modes = ["shift", "capture"]
output_ns = [0.0, 3.5]

[[timing.port]]
name = "s_axi_*"
modes = ["shift", "capture"]
input_ns = [0.0, 7.8]
output_ns = [0.0, 7.8]

[[timing.port]]
name = ["scan_in", "scan_out"]
modes = ["shift", "capture"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "s_axi_aresetn"]
modes = ["func"]
reason = "outside pins, asynchronous to every clock; clock_reset takes each into the domains that it resets through reset_sync"

[[crossing]]
scheme = "other"
from = ["link0_rst_n", "link1_rst_n", "link2_rst_n", "link3_rst_n"]
modes = ["func"]
reason = "outside pins, asynchronous to every clock; each goes straight to its tile, which synchronizes it in both of its domains, as the tile's own crossings check shows"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched after the first global placement; the RTL declares the ports and ties scan_out low"

[[allow]]
what = "unread_input"
names = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]"]
reason = "the slave decodes address bits 11:2 of its 32-bit registers and ignores bits 1:0"

# page-store faults, each caught by a run that needs more pages than the fault leaves
[[fault]]
patch = "tests/faults/free_search_lower_64_pages.patch"
fails = "bench:run/test=dense"

[[fault]]
patch = "tests/faults/early_close_at_125_pages.patch"
fails = "bench:run/test=pages"

# The design's bench list holds the twelve runs that the command takes, with +test=event_flags in
# place of +test=power_up, which runs here.
# the port tests' rate runs on rows of few records and on a record far above a window of full
# rows, which no locked run sees, the rows closed by a watermark behind runs of empty rows, whose
# latency shows a close of one row a cycle, and a tile whose frames hold no records running
# ahead of the merge
[[extra_bench]]
top = "ers_tb"
files = ["build/bench/ers_tb.sv"]
inc = ["tb"]
plusargs = ["+test=row_rate +case=eof_rate_one_in_8", "+test=row_rate +case=eof_rate_far_row",
            "+test=latency +case=watermark_runs", "+test=stream +case=lead_frames"]

[[extra_bench]]
top = "ers_tb"
files = ["build/bench/ers_tb.sv"]
inc = ["tb"]
plusargs = ["+test=power_up"]
