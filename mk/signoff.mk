# every level from the RTL to GDS, the sign-off command on the partition and on the top, then the
# project's own checks, of which the flat ones read the parasitics that the sign-off runs extracted
SIGNOFF_DIR = $(BUILD)/signoff

.PHONY: signoff signoff-tile_sorter signoff-ers_top
signoff: signoff-tile_sorter signoff-ers_top
	$(MAKE) checks flat-timing flat-clock handoff-clock em-check supply-pins cell-map cell-classes \
	  flat-timing-bad flat-clock-bad em-check-bad supply-pins-bad cell-map-bad antenna-strict antenna-strict-bad \
	  fanout-report clock-gating

signoff-tile_sorter: $(PNR_DIR)/tile_sorter/final.gds
	signoff run signoff/tile_sorter.toml -j $(THREADS) --out $(SIGNOFF_DIR)/tile_sorter

signoff-ers_top: signoff-tile_sorter $(PNR_DIR)/ers_top/final.gds $(PARTITION_VIEW_FILES)
	signoff run signoff/ers_top.toml -j $(THREADS) --out $(SIGNOFF_DIR)/ers_top
