# every level from the RTL to GDS and the sign-off command on the partition and on the top at
# the 125 MHz grade and on the same layouts for the 115 MHz part, then the project's own checks,
# of which the flat ones read the parasitics that the sign-off runs extracted and the supply
# checks their current maps
include mk/bench.mk

SIGNOFF_DIR = $(BUILD)/signoff
SLOW_GRADE = -D grade=_115mhz -D core_period=8.70
SLOW_GRADE_CHECKS = --only timing,power,ir

# each run's command output goes beside its folder, which the run empties, for the hand-off's
# manifest; SIGNOFF_FLAGS=--record renews runs/signoff.csv after a change that moves the figures
SIGNOFF_FLAGS ?=
# $(call signoff_run,LEVEL,FOLDER,OPTIONS)
signoff_run = mkdir -p $(SIGNOFF_DIR) && signoff run signoff/$(1).toml $(3) $(SIGNOFF_FLAGS) -j $(THREADS) --out $(SIGNOFF_DIR)/$(2) 2>&1 \
  | tee $(SIGNOFF_DIR)/$(2).log; exit $${PIPESTATUS[0]}

.PHONY: signoff signoff-tile_sorter signoff-ers_top signoff-115mhz
signoff: signoff-tile_sorter signoff-ers_top signoff-115mhz
	$(MAKE) checks flat-timing flat-clock handoff-clock em-check supply-pins cell-map cell-classes \
	  flat-timing-bad flat-clock-bad em-check-bad supply-pins-bad cell-map-bad antenna-strict antenna-strict-bad \
	  fanout-report clock-gating gds-repeat gds-repeat-bad sim-periods sim-locked sim-locked-bad rtl-checks-bad \
	  spare-inventory spare-inventory-bad driver-distance driver-distance-bad pin-check pin-check-bad bank-clocks \
	  reset-outputs reset-outputs-bad bench-ports-periods
	$(MAKE) flat-timing em-check supply-pins FLAT_DIR=$(BUILD)/flat-115mhz FLAT_PERIOD_NS=8.70 GRADE_RUNS=_115mhz

signoff-tile_sorter: $(PNR_DIR)/tile_sorter/final.gds
	$(call signoff_run,tile_sorter,tile_sorter,)

signoff-ers_top: signoff-tile_sorter $(PNR_DIR)/ers_top/final.gds $(PARTITION_VIEW_FILES) $(BENCH_COPY)
	$(call signoff_run,ers_top,ers_top,)

# The 115 MHz part is the same layouts at 8.70 ns. The partition has a whole run at that
# grade, because the top counts each partition with the power of a passing run of the same
# grade. The top's run is its timing, power and IR drop on the sustained workload.
signoff-115mhz: signoff-ers_top
	$(call signoff_run,tile_sorter,tile_sorter_115mhz,$(SLOW_GRADE))
	$(call signoff_run,ers_top,ers_top_115mhz,$(SLOW_GRADE) $(SLOW_GRADE_CHECKS))

# The high-dose derivative's levels, with PART=_hd. The top's run counts each partition with the
# power of the partition's run.
ifneq ($(PART),)
.PHONY: signoff-tile_sorter$(PART) signoff-ers_top$(PART)
signoff-tile_sorter$(PART): $(PNR_DIR)/tile_sorter$(PART)/final.gds
	$(call signoff_run,tile_sorter$(PART),tile_sorter$(PART),)

signoff-ers_top$(PART): $(PNR_DIR)/ers_top$(PART)/final.gds $(PARTITION_VIEW_FILES) $(BENCH_COPY)
	$(call signoff_run,ers_top$(PART),ers_top$(PART),)
endif

# The derivative's whole runs, partition first, then its own checks and their twins. Each step
# runs whatever the steps before it gave, so that a first pass records every verdict, and the
# target fails at the end if any step failed.
SIGNOFF_HD_PART = _hd
SIGNOFF_HD_DIR = $(BUILD)/signoff-hd
SIGNOFF_HD_STEPS = signoff-tile_sorter_hd signoff-ers_top_hd \
  flat-timing flat-timing-bad flat-clock flat-clock-bad handoff-clock em-check em-check-bad supply-pins supply-pins-bad \
  scan-check scan-check-bad xcheck xcheck-bad compare-reference compare-reference-bad antenna-strict antenna-strict-bad \
  cell-map cell-map-bad spare-inventory spare-inventory-bad cell-classes fanout-report clock-gating \
  gds-repeat gds-repeat-bad sim-locked sim-locked-bad sim-base-on-hd driver-distance driver-distance-bad bank-clocks \
  reset-outputs reset-outputs-bad bench-ports handoff handoff-manifest-bad

.PHONY: signoff-hd
signoff-hd:
	@mkdir -p $(SIGNOFF_HD_DIR)
	@rm -f $(SIGNOFF_HD_DIR)/verdicts.txt
	@for step in $(SIGNOFF_HD_STEPS); do \
	  start=$$(date +%s); \
	  if $(MAKE) --no-print-directory --keep-going PART=$(SIGNOFF_HD_PART) $$step > $(SIGNOFF_HD_DIR)/$$step.log 2>&1; then \
	    verdict=PASS; \
	  else \
	    verdict=FAIL; tail -n 15 $(SIGNOFF_HD_DIR)/$$step.log; \
	  fi; \
	  echo "$$verdict $$step ($$(( $$(date +%s) - start )) s)" | tee -a $(SIGNOFF_HD_DIR)/verdicts.txt; \
	done
	@echo "signoff-hd: $$(grep -c '^PASS' $(SIGNOFF_HD_DIR)/verdicts.txt) passed, $$(grep -c '^FAIL' $(SIGNOFF_HD_DIR)/verdicts.txt) failed"
	@! grep -q '^FAIL' $(SIGNOFF_HD_DIR)/verdicts.txt
