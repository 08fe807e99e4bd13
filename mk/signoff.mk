# every level from the RTL to GDS and the sign-off command on the partition and on the top at
# the 125 MHz grade, the timing of the same layouts for the 115 MHz part, then the project's own
# checks, of which the flat ones read the parasitics that the sign-off runs extracted
SIGNOFF_DIR = $(BUILD)/signoff
SLOW_GRADE = -D grade=_115mhz -D core_period=8.70

.PHONY: signoff signoff-tile_sorter signoff-ers_top signoff-115mhz
signoff: signoff-tile_sorter signoff-ers_top signoff-115mhz
	$(MAKE) checks flat-timing flat-clock handoff-clock em-check supply-pins cell-map cell-classes \
	  flat-timing-bad flat-clock-bad em-check-bad supply-pins-bad cell-map-bad antenna-strict antenna-strict-bad \
	  fanout-report clock-gating eco-guard eco-guard-bad sim-periods rtl-checks-bad spare-inventory spare-inventory-bad
	$(MAKE) flat-timing FLAT_DIR=$(BUILD)/flat-115mhz FLAT_PERIOD_NS=8.70

signoff-tile_sorter: $(PNR_DIR)/tile_sorter/final.gds
	signoff run signoff/tile_sorter.toml -j $(THREADS) --out $(SIGNOFF_DIR)/tile_sorter

signoff-ers_top: signoff-tile_sorter $(PNR_DIR)/ers_top/final.gds $(PARTITION_VIEW_FILES)
	signoff run signoff/ers_top.toml -j $(THREADS) --out $(SIGNOFF_DIR)/ers_top

# the 115 MHz part: the same layouts, timed at 8.70 ns
signoff-115mhz: signoff-ers_top
	signoff run signoff/tile_sorter.toml $(SLOW_GRADE) --only timing -j $(THREADS) --out $(SIGNOFF_DIR)/tile_sorter_115mhz
	signoff run signoff/ers_top.toml $(SLOW_GRADE) --only timing -j $(THREADS) --out $(SIGNOFF_DIR)/ers_top_115mhz
