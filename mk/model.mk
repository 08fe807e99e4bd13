MODEL_BUILD := $(BUILD)/model
MODEL_TIMEOUT ?= 300
MODEL_CHECK := MODEL_BUILD=$(MODEL_BUILD) MODEL_TIMEOUT=$(MODEL_TIMEOUT) THREADS=$(THREADS) model/murphi/check.sh
MODEL_FAULTS := model/murphi/faults

# link_window runs at two sizes: two tiles for the merge, one tile with the full fifo
LINK_FIFO_SIZE := TILES=1 DEPTH=2 SYNC_STEPS=true RESET_LIMIT=0 FRAME_ROWS=3 ROW_WINDOW=2

# writer_drain runs the writer's pages and window with a top that never waits, and the
# drain's hold behind a top that waits, each without the liveness checks and then with
# them at one frame row fewer; the refile's liveness runs on a window of one row, and the
# hold runs send no watermarks
WRITER_SIZE := CHECK_LIVENESS=false
WRITER_LIVE_SIZE := FRAME_ROWS=2
REFILE_LIVE_SIZE := ROW_WINDOW=1 FRAME_ROWS=2
HOLD_SIZE := ROW_WINDOW=1 FRAME_ROWS=2 TOP_WAITS=true CHECK_LIVENESS=false WATERMARKS=false
HOLD_LIVE_SIZE := ROW_WINDOW=1 FRAME_ROWS=1 TOP_WAITS=true WATERMARKS=false

LINK_FIFO_FAULTS := clear_before_acknowledge short_link_reset core_reset_clears_read_pointer \
  credits_kept_through_link_reset pop_in_core_reset power_up_after_link_reset_ended
LINK_MERGE_FAULTS := skipped_frames_not_closed merge_starts_at_oldest stale_rows_not_skipped \
  merge_waits_for_equal_tags skip_keeps_report
WRITER_FAULTS := no_reservation early_close_ignores_drained_row drain_reads_partial_page page_freed_early \
  late_below_bound_filed empty_row_passes_hand early_close_without_settling tail_closes_from_row_table \
  row_table_kept_at_tail_start tail_end_row_ignored tail_files_above_first_window tail_ends_early \
  marker_taken_in_tail refile_keeps_head refile_as_oldest refile_ignores_full_queue
LIVE_FAULTS := closes_wait_for_stalled_record
HOLD_FAULTS := hold_takes_only_when_blocked early_bypass_to_s0 four_early_records write_back_in_s3

.PHONY: model model-faults

model:
	$(MODEL_CHECK) link_window link_window_merge
	$(MODEL_CHECK) link_window link_window_fifo $(LINK_FIFO_SIZE)
	$(MODEL_CHECK) writer_drain writer_drain $(WRITER_SIZE)
	$(MODEL_CHECK) writer_drain writer_drain_live $(WRITER_LIVE_SIZE)
	$(MODEL_CHECK) writer_drain writer_drain_refile_live $(REFILE_LIVE_SIZE)
	$(MODEL_CHECK) writer_drain writer_drain_hold $(HOLD_SIZE)
	$(MODEL_CHECK) writer_drain writer_drain_hold_live $(HOLD_LIVE_SIZE)

model-faults:
	@for fault in $(LINK_FIFO_FAULTS); do \
	  FAULT=$(MODEL_FAULTS)/$$fault.patch $(MODEL_CHECK) link_window fault_$$fault $(LINK_FIFO_SIZE) || exit 1; \
	done
	@for fault in $(LINK_MERGE_FAULTS); do \
	  FAULT=$(MODEL_FAULTS)/$$fault.patch $(MODEL_CHECK) link_window fault_$$fault || exit 1; \
	done
	@for fault in $(WRITER_FAULTS); do \
	  FAULT=$(MODEL_FAULTS)/$$fault.patch $(MODEL_CHECK) writer_drain fault_$$fault $(WRITER_SIZE) || exit 1; \
	done
	@for fault in $(LIVE_FAULTS); do \
	  FAULT=$(MODEL_FAULTS)/$$fault.patch $(MODEL_CHECK) writer_drain fault_$$fault $(WRITER_LIVE_SIZE) || exit 1; \
	done
	@for fault in $(HOLD_FAULTS); do \
	  FAULT=$(MODEL_FAULTS)/$$fault.patch $(MODEL_CHECK) writer_drain fault_$$fault $(HOLD_SIZE) || exit 1; \
	done
