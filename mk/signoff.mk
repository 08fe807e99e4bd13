# every level from the RTL to GDS, then the sign-off command on the partition and on the top, and
# the project's own checks
SIGNOFF_DIR = $(BUILD)/signoff

.PHONY: signoff signoff-tile_sorter signoff-ers_top
signoff: signoff-tile_sorter signoff-ers_top checks

signoff-tile_sorter: $(PNR_DIR)/tile_sorter/final.gds
	signoff run signoff/tile_sorter.toml -j $(THREADS) --out $(SIGNOFF_DIR)/tile_sorter

signoff-ers_top: signoff-tile_sorter $(PNR_DIR)/ers_top/final.gds $(PARTITION_VIEW_FILES)
	signoff run signoff/ers_top.toml -j $(THREADS) --out $(SIGNOFF_DIR)/ers_top
