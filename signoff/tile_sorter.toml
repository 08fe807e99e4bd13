include = "signoff/tile_sorter.limits.toml"
name = "tile_sorter$grade"
design = "designs/tile_sorter$grade.json"

[vars]
# the 115 MHz part is the same layout, timed with -D grade=_115mhz -D core_period=8.70
grade = ""
core_period = "8.00"

[files]
synth = "build/synth/tile_sorter/tile_sorter.v"
def = "build/pnr/tile_sorter/final.def"
gds = "build/pnr/tile_sorter/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/tile_sorter/func.sdc"]
vars = { CORE_PERIOD_NS = "$core_period" }

[[mode]]
name = "shift"
sdc = ["constraints/tile_sorter/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/tile_sorter/capture.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x16_c2_bm_bist"

# the output buffers stand in the top, which the bench builds around the partition
[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

# port budgets of the partition, from the top's budgets and the floorplan
[[timing.port]]
name = ["link_valid", "link_data"]
modes = ["func"]
input_ns = [0.0, 5.3]

[[timing.port]]
name = "link_credit"
modes = ["func"]
output_ns = [0.0, 5.3]

[[timing.port]]
name = ["core_rst_n", "cfg_enable", "cfg_frame_rows_m1", "row_ack", "row_skip", "row_credit"]
modes = ["func"]
input_ns = [0.0, 3.5]

[[timing.port]]
name = ["row_valid", "row_tag", "row_index", "row_words"]
modes = ["func"]
output_ns = [0.0, 6.5]

[[timing.port]]
name = ["row_data_valid", "row_data_addr", "row_data", "stat_stall", "stat_late", "stat_overflow"]
modes = ["func"]
output_ns = [0.0, 3.5]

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
name = ["link_valid", "link_data"]
modes = ["shift", "capture"]
input_ns = [0.0, 5.3]

[[timing.port]]
name = "link_credit"
modes = ["shift", "capture"]
output_ns = [0.0, 5.3]

[[timing.port]]
name = ["core_rst_n", "link_rst_n", "cfg_enable", "cfg_frame_rows_m1", "row_ack", "row_skip", "row_credit"]
modes = ["shift", "capture"]
input_ns = [0.0, 3.5]

[[timing.port]]
name = ["row_valid", "row_tag", "row_index", "row_words", "row_data_valid", "row_data_addr", "row_data", "stat_stall", "stat_late", "stat_overflow"]
modes = ["shift", "capture"]
output_ns = [0.0, 3.5]

[[timing.port]]
name = ["scan_in", "scan_out"]
modes = ["shift", "capture"]
input_ns = [0.0, 15.0]
output_ns = [0.0, 15.0]

[[timing.port]]
name = ["core_clk", "link_clk"]
driver = "sg13g2_buf_8"

[[timing.port]]
name = "*"
driver = "sg13g2_buf_2"
load_ff = 20

[[crossing]]
scheme = "reset"
from = ["link_rst_n"]
modes = ["func"]
reason = "outside pin, asynchronous to both clocks; reset_sync takes it into the link domain (u_link_reset) and into the core domain (u_read_reset)"

[[crossing]]
scheme = "synchroniser"
from = ["u_fifo.write_gray*"]
reason = "write pointer of the ingress FIFO in Gray code, one bit changes per record"

[[crossing]]
scheme = "synchroniser"
from = ["u_fifo.read_gray*"]
reason = "read pointer of the ingress FIFO in Gray code, one bit changes per record taken"

[[crossing]]
scheme = "synchroniser"
from = ["u_writer.running*"]
reason = "a level that the writer holds for many cycles; it lets the link side grant credits"

[[crossing]]
scheme = "synchroniser"
from = ["u_read_reset.*"]
reason = "the read side's reset state returns to the link side as the acknowledge of a link reset"

[[crossing]]
scheme = "qualified"
from = ["u_fifo.g_slot*"]
reason = "FIFO words, loaded into the head register only after the write pointer that covers them has crossed"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched after the first global placement; the RTL declares the ports and ties scan_out low"

# the partition's own bench: one link and the row bus as the merge drives it, checked at the partition's pins
[[extra_bench]]
top = "tile_tb"
files = ["tb/tile_tb.sv"]
plusargs = ["+seed=1", "+seed=2"]

# The port tests' copy of the top's testbench, for two of their rate runs: rows of few records,
# whose empty rows must cost no cycle, and a record far above a window of full rows, whose rows
# must move to the tail table at once. No locked run sees the rate, and a writer that closed the
# rows one run a cycle instead gives the same stream. Beside them, the rows closed by a watermark
# behind runs of empty rows, whose latency shows a close of one row a cycle, and a tile whose
# frames hold no records running ahead of the merge.
[[extra_bench]]
top = "ers_tb"
files = ["rtl/ers_top.v", "rtl/clock_reset.v", "rtl/axil_regs.v", "rtl/stat_counter.v", "rtl/row_merge.v",
         "rtl/rice_encoder.v", "rtl/fraction_framer.v", "rtl/bit_packer.v", "rtl/out_buffer.v", "rtl/out_stream.v",
         "build/bench/ers_tb.sv"]
inc = ["tb"]
plusargs = ["+test=row_rate +case=eof_rate_one_in_8", "+test=row_rate +case=eof_rate_far_row",
            "+test=latency +case=watermark_runs", "+test=stream +case=lead_frames"]

# page-store faults, each caught by a run that needs more pages than the fault leaves
[[fault]]
patch = "tests/faults/free_search_lower_64_pages.patch"
fails = "bench:run/test=dense"

[[fault]]
patch = "tests/faults/early_close_at_125_pages.patch"
fails = "bench:run/test=pages"
