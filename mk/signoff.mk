# every level from the RTL to GDS and the sign-off command on the partition and on the top at
# the 125 MHz grade and on the same layouts for the 115 MHz part, then the project's own checks,
# of which the flat ones read the parasitics that the sign-off runs extracted and the supply
# checks their current maps
SIGNOFF_DIR = $(BUILD)/signoff
SLOW_GRADE = -D grade=_115mhz -D core_period=8.70
SLOW_GRADE_CHECKS = --only timing,power,ir

# each run's command output goes beside its folder, which the run empties, for the hand-off's
# manifest
# $(call signoff_run,LEVEL,FOLDER,OPTIONS)
signoff_run = mkdir -p $(SIGNOFF_DIR) && signoff run signoff/$(1).toml $(3) -j $(THREADS) --out $(SIGNOFF_DIR)/$(2) 2>&1 \
  | tee $(SIGNOFF_DIR)/$(2).log; exit $${PIPESTATUS[0]}

.PHONY: signoff signoff-tile_sorter signoff-ers_top signoff-115mhz
signoff: signoff-tile_sorter signoff-ers_top signoff-115mhz
	$(MAKE) checks flat-timing flat-clock handoff-clock em-check supply-pins cell-map cell-classes \
	  flat-timing-bad flat-clock-bad em-check-bad supply-pins-bad cell-map-bad antenna-strict antenna-strict-bad \
	  fanout-report clock-gating eco-guard eco-guard-bad gds-repeat gds-repeat-bad sim-periods rtl-checks-bad \
	  spare-inventory spare-inventory-bad
	$(MAKE) flat-timing em-check supply-pins FLAT_DIR=$(BUILD)/flat-115mhz FLAT_PERIOD_NS=8.70 GRADE_RUNS=_115mhz

signoff-tile_sorter: $(PNR_DIR)/tile_sorter/final.gds
	$(call signoff_run,tile_sorter,tile_sorter,)

signoff-ers_top: signoff-tile_sorter $(PNR_DIR)/ers_top/final.gds $(PARTITION_VIEW_FILES)
	$(call signoff_run,ers_top,ers_top,)

# The 115 MHz part is the same layouts at 8.70 ns. The partition has a whole run at that
# grade, because the top counts each partition with the power of a passing run of the same
# grade. The top's run is its timing, power and IR drop on the sustained workload.
signoff-115mhz: signoff-ers_top
	$(call signoff_run,tile_sorter,tile_sorter_115mhz,$(SLOW_GRADE))
	$(call signoff_run,ers_top,ers_top_115mhz,$(SLOW_GRADE) $(SLOW_GRADE_CHECKS))
