MODEL_BUILD := $(BUILD)/model
MODEL_TIMEOUT ?= 300
MODEL_CHECK := MODEL_BUILD=$(MODEL_BUILD) MODEL_TIMEOUT=$(MODEL_TIMEOUT) THREADS=$(THREADS) model/murphi/check.sh
MODEL_FAULTS := model/murphi/faults

# link_window runs at two sizes: two tiles for the merge, one tile with the full fifo
LINK_FIFO_SIZE := TILES=1 DEPTH=2 SYNC_STEPS=true RESET_LIMIT=0 FRAME_ROWS=3 ROW_WINDOW=2

# writer_drain runs at two sizes: the writer's pages and window with a top that never
# waits, and the drain's hold behind a top that waits
HOLD_SIZE := ROW_WINDOW=1 FRAME_ROWS=2 TOP_WAITS=true

LINK_FIFO_FAULTS := clear_before_acknowledge short_link_reset core_reset_clears_read_pointer \
  credits_kept_through_link_reset pop_in_core_reset power_up_after_link_reset_ended
LINK_MERGE_FAULTS := skipped_frames_not_closed merge_starts_at_oldest stale_rows_not_skipped \
  merge_waits_for_equal_tags skip_keeps_report
WRITER_FAULTS := no_reservation early_close_ignores_drained_row drain_reads_partial_page page_freed_early \
  late_below_bound_filed empty_row_passes_hand closes_wait_for_stalled_record early_close_without_settling
HOLD_FAULTS := hold_takes_only_when_blocked early_bypass_to_s0 four_early_records write_back_in_s3

.PHONY: model model-faults

model:
	$(MODEL_CHECK) link_window link_window_merge
	$(MODEL_CHECK) link_window link_window_fifo $(LINK_FIFO_SIZE)
	$(MODEL_CHECK) writer_drain writer_drain
	$(MODEL_CHECK) writer_drain writer_drain_hold $(HOLD_SIZE)

model-faults:
	@for fault in $(LINK_FIFO_FAULTS); do \
	  FAULT=$(MODEL_FAULTS)/$$fault.patch $(MODEL_CHECK) link_window fault_$$fault $(LINK_FIFO_SIZE) || exit 1; \
	done
	@for fault in $(LINK_MERGE_FAULTS); do \
	  FAULT=$(MODEL_FAULTS)/$$fault.patch $(MODEL_CHECK) link_window fault_$$fault || exit 1; \
	done
	@for fault in $(WRITER_FAULTS); do \
	  FAULT=$(MODEL_FAULTS)/$$fault.patch $(MODEL_CHECK) writer_drain fault_$$fault || exit 1; \
	done
	@for fault in $(HOLD_FAULTS); do \
	  FAULT=$(MODEL_FAULTS)/$$fault.patch $(MODEL_CHECK) writer_drain fault_$$fault $(HOLD_SIZE) || exit 1; \
	done
