ifndef cells_settings
cells_settings := mk/cells.mk
include mk/pnr.mk

# placed cells and area of each level by class, from every stage database
CELL_STAGES = 2_floorplan 3_place 4_clock 5_1_global_route 5_2_route 5_3_eco final

.PHONY: cell-classes
cell-classes: $(foreach level,$(PNR_LEVELS),$(PNR_DIR)/$(level)/cell_classes.rpt)

$(foreach level,$(PNR_LEVELS),$(PNR_DIR)/$(level)/cell_classes.rpt): $(PNR_DIR)/%/cell_classes.rpt: \
  $(foreach stage,$(CELL_STAGES),$(PNR_DIR)/%/$(stage).odb) flow/cell_classes.tcl flow/lib/common.tcl
	$(call run_pnr,$*,cell_classes,flow/cell_classes.tcl,CELL_STAGES="$(CELL_STAGES)" CELL_REPORT=$@.new)
	mv $@.new $@

endif
