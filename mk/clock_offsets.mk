ifndef clock_offsets_settings
clock_offsets_settings := mk/clock_offsets.mk
include mk/pnr.mk

# How far s_axi_aclk may arrive after and before core_clk at the top's pins, and the setup slack
# of each link domain, from the functional timing of the routed levels on their extracted wires:
# the top over the partition's timing views at both corners, the partition at the slow corner.
# OFFSET_PNR_DIR reads the routed levels of another build folder, and OFFSET_TOP_DIR and
# OFFSET_PARTITION_DIR each level of its own; they are only read.
OFFSET_PNR_DIR ?= $(PNR_DIR)
OFFSET_TOP_DIR ?= $(OFFSET_PNR_DIR)/$(RELEASE_TOP)
OFFSET_PARTITION_DIR ?= $(OFFSET_PNR_DIR)/$(PNR_PARTITION)
OFFSET_DIR = $(PNR_DIR)/clock-offsets$(PART)
OFFSET_RUN ?= clock_offsets
OFFSET_LINKS = link0_clk link1_clk link2_clk link3_clk
OFFSET_REPORT = $(OFFSET_DIR)/$(RELEASE_TOP).txt

# $(call offset_session,FLOW LEVEL,ROUTED LEVEL FOLDER,CORNER,CLOCK PAIRS,RESULTS)
offset_session = OFFSET_LEVEL=$(1) OFFSET_CORNER=$(3) OFFSET_DB=$(2)/final.odb OFFSET_SPEF=$(2)/final_$(3).spef \
  OFFSET_RESULTS=$(OFFSET_DIR)/$(5).tsv OFFSET_CLOCKS="$(4)" PNR_SDC=$(PNR_SDC_$(1)) PNR_PARTITION_VIEWS=$(OFFSET_PARTITION_DIR)/views
offset_top_clocks = core_clk axi_clk axi_clk core_clk $(foreach link,$(OFFSET_LINKS),$(link) $(link))

.PHONY: clock-offsets
clock-offsets: flow/clock_offsets.tcl flow/clock_offsets.py
	@mkdir -p $(OFFSET_DIR)
	@rm -f $(OFFSET_DIR)/$(RELEASE_TOP)_*.tsv $(OFFSET_DIR)/$(PNR_PARTITION)_slow.tsv $(OFFSET_REPORT)
	$(call run_pnr,clock-offsets$(PART),$(RELEASE_TOP)_slow,flow/clock_offsets.tcl,$(call offset_session,$(PNR_TOP),$(OFFSET_TOP_DIR),slow,$(offset_top_clocks),$(RELEASE_TOP)_slow))
	$(call run_pnr,clock-offsets$(PART),$(RELEASE_TOP)_fast,flow/clock_offsets.tcl,$(call offset_session,$(PNR_TOP),$(OFFSET_TOP_DIR),fast,$(offset_top_clocks),$(RELEASE_TOP)_fast))
	$(call run_pnr,clock-offsets$(PART),$(PNR_PARTITION)_slow,flow/clock_offsets.tcl,$(call offset_session,$(PNR_PARTITION),$(OFFSET_PARTITION_DIR),slow,link_clk link_clk,$(PNR_PARTITION)_slow))
	$(PNR_PYTHON) flow/clock_offsets.py --top-slow $(OFFSET_DIR)/$(RELEASE_TOP)_slow.tsv \
	  --top-fast $(OFFSET_DIR)/$(RELEASE_TOP)_fast.tsv --partition-slow $(OFFSET_DIR)/$(PNR_PARTITION)_slow.tsv \
	  --links $(OFFSET_LINKS) --run $(OFFSET_RUN) > $(OFFSET_REPORT).new
	mv $(OFFSET_REPORT).new $(OFFSET_REPORT)
	@cat $(OFFSET_REPORT)

endif
