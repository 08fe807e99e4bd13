ifndef fanout_settings
fanout_settings := mk/fanout.mk
include mk/cells.mk

# least buffers that the fanout limit asks of each level's synthesized nets, and the buffers
# that the flow added on them
.PHONY: fanout-report
fanout-report: $(foreach level,$(PNR_LEVELS),$(PNR_DIR)/$(level)/fanout.rpt)

$(foreach level,$(PNR_LEVELS),$(PNR_DIR)/$(level)/fanout.rpt): $(PNR_DIR)/%/fanout.rpt: \
  $(PNR_DIR)/%/2_floorplan.odb $(PNR_DIR)/%/final.odb $(PNR_DIR)/%/cell_classes.rpt flow/fanout.tcl \
  flow/%/setup.tcl flow/lib/common.tcl
	$(call run_pnr,$*,fanout,flow/fanout.tcl,PNR_LEVEL=$* FANOUT_CLASSES=$(PNR_DIR)/$*/cell_classes.rpt FANOUT_REPORT=$@.new)
	mv $@.new $@

$(PNR_DIR)/ers_top$(PART)/fanout.rpt: $(PARTITION_VIEW_FILES)

endif
