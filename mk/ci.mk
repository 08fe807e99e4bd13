# what CI runs on every landing; each step is judged on its own and the tally ends the log
CI_DIR = $(BUILD)/ci

# The layout steps of both parts run one after the other, since each uses the layout's pinned
# thread count. The bench steps, which hold the mutant runs, then run side by side with three
# threads each, so that CI stays near 20 minutes with both parts.
CI_LAYOUT_STEPS = testbench synth place flow-check driver-distance pin-check check-floorplan check-floorplan-bad equiv early-tile early-top \
                  synth-hd place-hd flow-check-hd driver-distance-hd check-floorplan-hd equiv-hd early-tile-hd early-top-hd rtl-checks-bad
CI_BENCH_STEPS = bench-top bench-tile bench-top-hd bench-tile-hd $(CI_PORT_STEPS)
CI_BENCH_THREADS = 3

# the top's testbench copy, which every bench step after it reads
ci-testbench = $(MAKE) testbench
ci-synth = $(MAKE) synth
ci-place = $(MAKE) place-tile_sorter
ci-flow-check = $(MAKE) flow-check
# The base's top is not placed here, so its drivers and pins are judged on the placed partition
# alone.
ci-driver-distance = $(MAKE) driver-distance-tile_sorter driver-distance-bad DRIVER_STAGE=3_place
ci-pin-check = $(MAKE) pin-check-tile_sorter pin-check-bad PIN_STAGE=3_place
ci-check-floorplan = $(MAKE) check-floorplan-tile_sorter
ci-check-floorplan-bad = $(MAKE) check-floorplan-bad
ci-equiv = $(MAKE) equiv-placed
ci-early-tile = signoff run signoff/tile_sorter.toml -j $(THREADS) --early $(PNR_DIR)/tile_sorter/3_place.def \
  --out $(CI_DIR)/early-tile_sorter
ci-early-top = signoff run signoff/ers_top.toml -j $(THREADS) --early $(SYNTH_DIR)/ers_top/ers_top.v \
  --out $(CI_DIR)/early-ers_top
ci-rtl-checks-bad = $(MAKE) rtl-checks-bad

ci-synth-hd = $(MAKE) PART=_hd synth
ci-place-hd = $(MAKE) PART=_hd place-tile_sorter_hd
ci-flow-check-hd = $(MAKE) PART=_hd flow-check
# The derivative's drivers are judged on both placed levels, so the partition is laid out to its
# views and the top placed.
ci-driver-distance-hd = $(MAKE) PART=_hd driver-distance driver-distance-bad DRIVER_STAGE=3_place
ci-check-floorplan-hd = $(MAKE) PART=_hd check-floorplan
ci-equiv-hd = $(MAKE) PART=_hd equiv-placed
ci-early-tile-hd = signoff run signoff/tile_sorter_hd.toml -j $(THREADS) --early $(PNR_DIR)/tile_sorter_hd/3_place.def \
  --out $(CI_DIR)/early-tile_sorter_hd
ci-early-top-hd = signoff run signoff/ers_top_hd.toml -j $(THREADS) --early $(SYNTH_DIR)/ers_top_hd/ers_top.v \
  --out $(CI_DIR)/early-ers_top_hd

ci_bench = signoff run signoff/$(1).toml -j $(CI_BENCH_THREADS) --only lock,design,bench,coverage,mutants \
  --out $(CI_DIR)/bench-$(1)
ci-bench-top = $(call ci_bench,ers_top)
ci-bench-tile = $(call ci_bench,tile_sorter)
ci-bench-top-hd = $(call ci_bench,ers_top_hd)
ci-bench-tile-hd = $(call ci_bench,tile_sorter_hd)
# the port tests of both parts, beside the sign-off's bench steps on their share of threads
CI_PORT_STEPS = bench-ports bench-ports-hd
ci-bench-ports = $(MAKE) -j $(CI_BENCH_THREADS) THREADS=1 bench-ports
ci-bench-ports-hd = $(MAKE) -j $(CI_BENCH_THREADS) THREADS=1 PART=_hd bench-ports

# $(call ci_step,STEP) runs one step into its log and leaves its verdict beside it
define ci_step
start=$$(date +%s); \
if bash -c '$(ci-$(1))' > $(CI_DIR)/$(1).log 2>&1; then verdict=PASS; else verdict=FAIL; fi; \
echo "$$verdict $(1) ($$(( $$(date +%s) - start )) s)" > $(CI_DIR)/$(1).verdict
endef

.PHONY: ci
ci:
	@rm -f $(CI_DIR)/*.verdict
	@mkdir -p $(CI_DIR)
	@$(foreach step,$(CI_LAYOUT_STEPS),echo "== $(step)"; $(call ci_step,$(step)); cat $(CI_DIR)/$(step).verdict;)
	@echo "== $(CI_BENCH_STEPS), side by side"
	@$(foreach step,$(CI_BENCH_STEPS),( $(call ci_step,$(step)) ) & ) wait
	@passed=0; failed=0; \
	for step in $(CI_LAYOUT_STEPS) $(CI_BENCH_STEPS); do \
	  verdict=$$(cat $(CI_DIR)/$$step.verdict 2>/dev/null || echo "FAIL $$step (no verdict)"); \
	  case "$$verdict" in \
	    PASS*) passed=$$((passed + 1)) ;; \
	    *) failed=$$((failed + 1)); echo "== $$step"; tail -n 25 $(CI_DIR)/$$step.log ;; \
	  esac; \
	  grep -h "^SIGNOFF\|FIGURE\|^figures" $(CI_DIR)/$$step.log || true; \
	  echo "$$verdict"; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0
