MODEL_BUILD := $(BUILD)/model
MODEL_TIMEOUT ?= 300
MODEL_CHECK := MODEL_BUILD=$(MODEL_BUILD) MODEL_TIMEOUT=$(MODEL_TIMEOUT) THREADS=$(THREADS) model/murphi/check.sh
MODEL_FAULTS := model/murphi/faults

# link_window runs at two sizes: two tiles for the merge, one tile with the full fifo
# and watermarks
LINK_FIFO_SIZE := TILES=1 DEPTH=2 SYNC_STEPS=true RESET_LIMIT=0 FRAME_ROWS=3 ROW_WINDOW=2 WATERMARKS=true

# writer_drain runs the writer's pages and window with a top that never waits, the
# queue of two entries for its joins and for frame ends while the tail table is in use,
# and a window of three rows for a tail below rows that stay in the window, each without
# the liveness checks; then the liveness checks at one frame row fewer and on a window of
# one row, and the drain's hold behind a top that waits, without watermarks
WRITER_SIZE := CHECK_LIVENESS=false
QUEUE_SIZE := ROW_WINDOW=1 FRAME_ROWS=2 QUEUE=2 CHECK_LIVENESS=false
FAR_SIZE := ROW_WINDOW=3 FRAME_ROWS=5 SLOTS=1 WATERMARKS=false CHECK_LIVENESS=false
WRITER_LIVE_SIZE := FRAME_ROWS=2
WINDOW_LIVE_SIZE := ROW_WINDOW=1 FRAME_ROWS=3 WATERMARKS=false
HOLD_SIZE := ROW_WINDOW=1 FRAME_ROWS=2 ORDER=1 TOP_WAITS=true CHECK_LIVENESS=false WATERMARKS=false NEXT_FRAMES=false
HOLD_LIVE_SIZE := ROW_WINDOW=1 FRAME_ROWS=1 TOP_WAITS=true WATERMARKS=false

LINK_FIFO_FAULTS := clear_before_acknowledge short_link_reset core_reset_clears_read_pointer \
  credits_kept_through_link_reset pop_in_core_reset power_up_after_link_reset_ended \
  skipped_frames_not_closed
LINK_MERGE_FAULTS := merge_starts_at_oldest stale_rows_not_skipped \
  merge_waits_for_equal_tags skip_keeps_report run_reported_by_first_row known_rows_only_last \
  known_newer_frame_ignored merge_takes_highest_row partial_decision_without_words
WRITER_FAULTS := no_reservation early_close_ignores_drained_row drain_reads_partial_page page_freed_early \
  late_below_bound_filed early_close_without_settling refile_keeps_head refile_as_oldest \
  refile_ignores_full_queue row_table_kept_at_tail_start empty_run_passes_records \
  empty_run_queued_by_first_row join_at_queue_front tail_copies_emptied_table \
  tail_read_under_current_tag tail_limit_ignored tail_leaves_with_first_run oldest_row_in_tail \
  empty_run_without_order_room
QUEUE_FAULTS := join_across_frames join_onto_records tail_into_busy_table frame_advances_before_last_run
FAR_FAULTS := window_tail_moves_whole_table
LIVE_FAULTS := closes_wait_for_stalled_record
HOLD_FAULTS := hold_takes_only_when_blocked early_bypass_to_s0 four_early_records write_back_in_s3

.PHONY: model model-faults

model:
	$(MODEL_CHECK) link_window link_window_merge
	$(MODEL_CHECK) link_window link_window_fifo $(LINK_FIFO_SIZE)
	$(MODEL_CHECK) writer_drain writer_drain $(WRITER_SIZE)
	$(MODEL_CHECK) writer_drain writer_drain_queue $(QUEUE_SIZE)
	$(MODEL_CHECK) writer_drain writer_drain_far $(FAR_SIZE)
	$(MODEL_CHECK) writer_drain writer_drain_live $(WRITER_LIVE_SIZE)
	$(MODEL_CHECK) writer_drain writer_drain_window_live $(WINDOW_LIVE_SIZE)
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
	@for fault in $(QUEUE_FAULTS); do \
	  FAULT=$(MODEL_FAULTS)/$$fault.patch $(MODEL_CHECK) writer_drain fault_$$fault $(QUEUE_SIZE) || exit 1; \
	done
	@for fault in $(FAR_FAULTS); do \
	  FAULT=$(MODEL_FAULTS)/$$fault.patch $(MODEL_CHECK) writer_drain fault_$$fault $(FAR_SIZE) || exit 1; \
	done
	@for fault in $(LIVE_FAULTS); do \
	  FAULT=$(MODEL_FAULTS)/$$fault.patch $(MODEL_CHECK) writer_drain fault_$$fault $(WRITER_LIVE_SIZE) || exit 1; \
	done
	@for fault in $(HOLD_FAULTS); do \
	  FAULT=$(MODEL_FAULTS)/$$fault.patch $(MODEL_CHECK) writer_drain fault_$$fault $(HOLD_SIZE) || exit 1; \
	done
