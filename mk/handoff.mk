# hand-off views of both levels for chip integration: GDS, abstract, timing views, netlist,
# extracted parasitics at the three corners and the constraints of every mode
HANDOFF_DIR = $(BUILD)/handoff
HANDOFF_CORNERS = slow typ fast

# $(call handoff_files,LEVEL)
handoff_files = $(PNR_DIR)/$(1)/final.gds $(PNR_DIR)/$(1)/final.v $(PNR_DIR)/$(1)/views/$(1).lef \
                $(foreach corner,$(HANDOFF_CORNERS),$(PNR_DIR)/$(1)/views/$(1)_$(corner).lib) \
                $(PNR_SDC_$(1)) $(PNR_TEST_SDC_$(1))

.PHONY: handoff
handoff: $(foreach level,$(PNR_LEVELS),$(call handoff_files,$(level)))
	rm -rf $(HANDOFF_DIR)
	$(foreach level,$(PNR_LEVELS),mkdir -p $(HANDOFF_DIR)/$(level) && \
	  cp $(call handoff_files,$(level)) $(HANDOFF_DIR)/$(level)/ && \
	  $(foreach corner,$(HANDOFF_CORNERS),cp $(PNR_DIR)/$(level)/final_$(corner).spef $(HANDOFF_DIR)/$(level)/$(level)_$(corner).spef &&) \
	  mv $(HANDOFF_DIR)/$(level)/final.gds $(HANDOFF_DIR)/$(level)/$(level).gds && \
	  mv $(HANDOFF_DIR)/$(level)/final.v $(HANDOFF_DIR)/$(level)/$(level).v &&) true
	ls -l $(HANDOFF_DIR)/*
