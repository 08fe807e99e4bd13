ifndef reset_outputs_settings
reset_outputs_settings := mk/reset_outputs.mk
include mk/pnr.mk

# s_axi_aresetn clears the AXI response valids without a clock; the interface manual bounds the
# delay from the pin at the slow corner
RESET_OUTPUTS_DIR = $(PNR_DIR)/reset-outputs$(PART)
RESET_OUTPUTS_LIMIT_NS = 4.0

# $(call reset_session,FROM PORT,RESULTS)
reset_session = RESET_LEVEL=$(PNR_TOP) RESET_CORNER=slow RESET_DB=$(PNR_DIR)/$(RELEASE_TOP)/final.odb \
  RESET_SPEF=$(PNR_DIR)/$(RELEASE_TOP)/final_slow.spef RESET_FROM=$(1) RESET_OUTPUTS="s_axi_bvalid s_axi_rvalid" \
  RESET_RESULTS=$(RESET_OUTPUTS_DIR)/$(2).tsv PNR_SDC=$(PNR_SDC_$(PNR_TOP)) PNR_PARTITION_VIEWS=$(PARTITION_VIEWS)

.PHONY: reset-outputs reset-outputs-bad
reset-outputs: $(PNR_DIR)/$(RELEASE_TOP)/final.odb $(PARTITION_VIEW_FILES) flow/reset_outputs.tcl flow/reset_outputs.py
	@mkdir -p $(RESET_OUTPUTS_DIR)
	@rm -f $(RESET_OUTPUTS_DIR)/slow.tsv
	$(call run_pnr,reset-outputs$(PART),slow,flow/reset_outputs.tcl,$(call reset_session,s_axi_aresetn,slow))
	$(PNR_PYTHON) flow/reset_outputs.py --limit $(RESET_OUTPUTS_LIMIT_NS) $(RESET_OUTPUTS_DIR)/slow.tsv

# the core reset reaches the valids only through synchronizers, so the check must find no path
reset-outputs-bad: $(PNR_DIR)/$(RELEASE_TOP)/final.odb $(PARTITION_VIEW_FILES) flow/reset_outputs.tcl flow/reset_outputs.py
	@mkdir -p $(RESET_OUTPUTS_DIR)
	@rm -f $(RESET_OUTPUTS_DIR)/bad.tsv
	$(call run_pnr,reset-outputs$(PART),bad,flow/reset_outputs.tcl,$(call reset_session,core_rst_n,bad))
	! $(PNR_PYTHON) flow/reset_outputs.py --limit $(RESET_OUTPUTS_LIMIT_NS) $(RESET_OUTPUTS_DIR)/bad.tsv

endif
