# tests of the ports beside the locked testbench, as a patch on the event flags' copy of it, run on
# the part's RTL
ifndef port_tests_settings
port_tests_settings := mk/port_tests.mk
include mk/sim.mk
include mk/bench.mk

PORTS_BENCH = $(BENCH_COPY)
PORTS_SIM_DIR = $(SIM_DIR)/ports
PORTS_LOG_DIR = $(PORTS_SIM_DIR)/$(SIM_PERIOD_NS)

# Each run names its test and case. The derivative's 256 pages hold the link reset case's record
# at another place and fill only with twice the records, so those two runs have a case for each
# part.
PORTS_RUNS = link_reset_head out_retry row_rate_w1 row_rate_w2 row_rate_w3 row_rate_w4 row_rate_empty \
             axi_reset_response watermark_latency tag_wrap tail_newer_tag refile_stall watermark_runs lead_frames \
             $(PORTS_RATE_RUNS)
PORTS_TEST_link_reset_head = link_reset_head
PORTS_CASE_link_reset_head = link_reset_head$(PART)
PORTS_TEST_out_retry = out_retry
PORTS_CASE_out_retry = out_retry
PORTS_TEST_axi_reset_response = axi_reset_response
PORTS_CASE_axi_reset_response = axi_reset_response
PORTS_TEST_watermark_latency = watermark_latency
PORTS_CASE_watermark_latency = watermark_latency
PORTS_TEST_tag_wrap = tag_wrap
PORTS_CASE_tag_wrap = tag_wrap
# the locked stream test on cases of its own
PORTS_TEST_tail_newer_tag = stream
PORTS_CASE_tail_newer_tag = tail_newer_tag
PORTS_TEST_refile_stall = stream
PORTS_CASE_refile_stall = refile_stall$(PART)
PORTS_TEST_lead_frames = stream
PORTS_CASE_lead_frames = lead_frames
# the locked latency test, whose row budget a close of one row a cycle below a watermark misses
PORTS_TEST_watermark_runs = latency
PORTS_CASE_watermark_runs = watermark_runs
$(foreach width,1 2 3 4,$(eval PORTS_TEST_row_rate_w$(width) = row_rate))
$(foreach width,1 2 3 4,$(eval PORTS_CASE_row_rate_w$(width) = row_rate_w$(width)))
PORTS_TEST_row_rate_empty = row_rate
PORTS_CASE_row_rate_empty = row_rate_empty

# the rate test on frames closed by their end-of-frame marker alone, in ascending and descending
# row order and longer than the window, also with empty rows below or between the rows that hold
# records, with short frames after full ones and with rows that hold records on one tile alone,
# then with watermarks at random intervals, and on frames longer than the window with their last
# rows left open, among them a frame of 4096 rows
PORTS_RATE_RUNS = eof_rate_w1 eof_rate_w2 eof_rate_rows96 eof_rate_rows128 eof_rate_rows152 eof_rate_rows104_w2 \
                  eof_rate_rows192_w2 eof_rate_descending eof_rate_descending_w2 eof_rate_descending_rows96 \
                  eof_rate_one_in_8 eof_rate_one_in_5 eof_rate_one_in_4_w2 eof_rate_high_start \
                  eof_rate_far_window_shared eof_rate_offset_rows \
                  eof_rate_empty_window eof_rate_rows512_sparse eof_rate_alternating eof_rate_far_row \
                  watermark_random long_frame_rate tail_rows4096
$(foreach run,$(PORTS_RATE_RUNS),$(eval PORTS_TEST_$(run) = row_rate))
$(foreach run,$(PORTS_RATE_RUNS),$(eval PORTS_CASE_$(run) = $(run)))
# rate runs below the bar, kept out of bench-ports and run by bench-ports-misses alone
# eof_rate_far_window: the tiles' rows hold different numbers of words, and the slowest tile of each row sets the pace
# eof_rate_long_short: each short frame ends while the tail of the full frame before it is still being read
PORTS_MISSES = eof_rate_far_window eof_rate_long_short
$(foreach run,$(PORTS_MISSES),$(eval PORTS_TEST_$(run) = row_rate))
$(foreach run,$(PORTS_MISSES),$(eval PORTS_CASE_$(run) = $(run)))
ports_plusargs = +test=$(PORTS_TEST_$(1)) +case=$(PORTS_CASE_$(1))
ports_case_files = $(foreach kind,stim exp meta,tests/cases/$(PORTS_CASE_$(1)).$(kind))

.PHONY: bench-ports bench-ports-periods bench-ports-tb bench-ports-misses
bench-ports-tb: $(PORTS_BENCH)
bench-ports: $(foreach run,$(PORTS_RUNS),$(PORTS_LOG_DIR)/$(run).log)
bench-ports-misses: $(foreach run,$(PORTS_MISSES),$(PORTS_LOG_DIR)/$(run).log)

# every period of the part, each to the end, failing if any failed
bench-ports-periods:
	status=0; for period in $(SIM_PERIODS); do \
	  $(MAKE) --no-print-directory -k bench-ports SIM_PERIOD_NS=$$period || status=1; done; exit $$status

endif
