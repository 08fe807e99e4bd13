# every level from the RTL to GDS, the sign-off command on the partition and on the top's base,
# the metal-only ECO on the base and the sign-off of the ECO'd top, then the project's own
# checks, of which the flat ones read the parasitics that the sign-off runs extracted
SIGNOFF_DIR = $(BUILD)/signoff

.PHONY: signoff signoff-tile_sorter signoff-ers_top signoff-ers_top_eco
signoff: signoff-tile_sorter signoff-ers_top signoff-ers_top_eco
	$(MAKE) checks flat-timing flat-clock handoff-clock em-check supply-pins cell-map cell-classes \
	  flat-timing-bad flat-clock-bad em-check-bad supply-pins-bad cell-map-bad antenna-strict antenna-strict-bad \
	  fanout-report clock-gating eco-reports eco-guard-bad eco-checks-bad spare-inventory spare-inventory-bad
	$(MAKE) flat-timing flat-clock RELEASE_TOP=ers_top FLAT_DIR=$(BUILD)/flat-base

signoff-tile_sorter: $(PNR_DIR)/tile_sorter/final.gds
	signoff run signoff/tile_sorter.toml -j $(THREADS) --out $(SIGNOFF_DIR)/tile_sorter

signoff-ers_top: signoff-tile_sorter $(PNR_DIR)/ers_top/final.gds $(PARTITION_VIEW_FILES)
	signoff run signoff/ers_top.toml -j $(THREADS) --out $(SIGNOFF_DIR)/ers_top

# the ECO'd top: its design files are the patched copy of the RTL
signoff-ers_top_eco: signoff-ers_top $(PNR_DIR)/ers_top_eco/final.gds $(PARTITION_VIEW_FILES) eco-rtl eco-synth
	signoff run signoff/ers_top_eco.toml -j $(THREADS) --out $(SIGNOFF_DIR)/ers_top_eco
