ifndef flat_settings
flat_settings := mk/flat.mk
include mk/pnr.mk

FLAT_DIR = $(BUILD)/flat$(PART)
FLAT_SIGNOFF_DIR ?= $(BUILD)/signoff
FLAT_SCRIPT = signoff/flat_timing.tcl
FLAT_REPORT = signoff/flat_report.py
EM_SCRIPT = signoff/em_check.py

# levels; the derivative's keep the base's module names
FLAT_TOP = ers_top
FLAT_PARTITION = tile_sorter$(PART)
FLAT_PARTITIONS = u_tile0 u_tile1 u_tile2 u_tile3
FLAT_TOP_NETLIST ?= $(PNR_DIR)/$(RELEASE_TOP)/final.v
FLAT_PARTITION_NETLIST ?= $(PNR_DIR)/$(FLAT_PARTITION)/final.v
FLAT_TOP_SPEF_DIR ?= $(FLAT_SIGNOFF_DIR)/$(RELEASE_TOP)/parasitics
FLAT_PARTITION_SPEF_DIR ?= $(FLAT_SIGNOFF_DIR)/$(FLAT_PARTITION)/parasitics

# core period of the grade that is timed, that of the part's design description; 8.70 ns times the
# base's layouts for the 115 MHz part
DESIGN_PERIOD_NS := $(shell python3 -c "import json; \
  print('%.2f' % [clock['period_ns'] for clock in json.load(open('designs/ers_top$(PART).json'))['clocks'] if clock['port'] == 'core_clk'][0])")
FLAT_PERIOD_NS ?= $(DESIGN_PERIOD_NS)

# release margins, in every mode at both corners
FLAT_SETUP_MARGIN_NS = 0.3
FLAT_HOLD_MARGIN_NS = 0.05

# modes and corners, one session each
FLAT_MODES = func shift capture
FLAT_CORNERS = slow fast
FLAT_CORNER_slow = slow_1p08V_125C
FLAT_CORNER_fast = fast_1p32V_m40C
FLAT_MACRO_CORNER_slow = slow_1p08V_125C
FLAT_MACRO_CORNER_fast = fast_1p32V_m55C
FLAT_SDC_func = constraints/$(FLAT_TOP)/func.sdc signoff/flat_func.sdc
FLAT_SDC_shift = constraints/$(FLAT_TOP)/shift.sdc signoff/flat_shift.sdc
FLAT_SDC_capture = constraints/$(FLAT_TOP)/capture.sdc signoff/flat_capture.sdc
FLAT_LEF = $(IHP_LEF)
flat_liberty = $(IHP_PLATFORM)/lib/sg13g2_stdcell_$(FLAT_CORNER_$(1)).lib \
               $(foreach macro,$(IHP_MACROS),$(IHP_REF)/sg13g2_sram/lib/$(macro)_$(FLAT_MACRO_CORNER_$(1)).lib)

# clock targets, measured in the functional mode at the slow corner
FLAT_CLOCK = core_clk
FLAT_RELATED_CLOCKS = axi_clk
FLAT_MAX_INSERTION_NS = 5.1
FLAT_MAX_SKEW_NS = 0.7
FLAT_BAD_MAX_SKEW_NS = 0.1

# the bad netlist has the input of one leaf clock buffer of the partition cut
FLAT_BAD_BUFFER = clkbuf_leaf_2_core_clk

# supply grids of each level, with the current maps of the sign-off runs of one grade
# (_115mhz for the 115 MHz part's runs)
GRADE_RUNS ?=
EM_LEF = $(IHP_PLATFORM)/lef/sg13g2_tech.lef
EM_NETS = VDD VSS
EM_LEVELS = $(FLAT_PARTITION) $(RELEASE_TOP)
em_checks = $(foreach level,$(EM_LEVELS),$(foreach net,$(EM_NETS),\
              --check $(level) $(net) $(PNR_DIR)/$(level)/final.def $(FLAT_SIGNOFF_DIR)/$(level)$(GRADE_RUNS)/ir/$(net).current.csv))
em_inputs = $(foreach level,$(EM_LEVELS),$(PNR_DIR)/$(level)/final.def \
              $(foreach net,$(EM_NETS),$(FLAT_SIGNOFF_DIR)/$(level)$(GRADE_RUNS)/ir/$(net).current.csv))

FLAT_SESSIONS = $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(mode)_$(corner)))

.PHONY: flat-timing flat-timing-bad flat-clock flat-clock-bad em-check em-check-bad
flat-timing: $(FLAT_DIR)/timing.txt
flat-clock: $(FLAT_DIR)/clock.txt
em-check: $(FLAT_DIR)/em.txt

$(FLAT_DIR)/timing.txt: $(foreach session,$(FLAT_SESSIONS),$(FLAT_DIR)/timing/$(session).tsv) $(FLAT_REPORT)
	$(PYTHON) $(FLAT_REPORT) timing $(filter %.tsv,$^) --setup-margin $(FLAT_SETUP_MARGIN_NS) \
	  --hold-margin $(FLAT_HOLD_MARGIN_NS) > $@.run || { cat $@.run; exit 1; }
	mv $@.run $@
	@cat $@

$(FLAT_DIR)/clock.txt: $(FLAT_DIR)/timing/func_slow.tsv $(FLAT_REPORT)
	$(PYTHON) $(FLAT_REPORT) clock $< --clock $(FLAT_CLOCK) --related $(FLAT_RELATED_CLOCKS) \
	  --max-insertion $(FLAT_MAX_INSERTION_NS) --max-skew $(FLAT_MAX_SKEW_NS) > $@.run || { cat $@.run; exit 1; }
	mv $@.run $@
	@cat $@

# the same measure against a skew limit that the tree cannot meet
flat-clock-bad: $(FLAT_DIR)/timing/func_slow.tsv $(FLAT_REPORT)
	@mkdir -p $(FLAT_DIR)/bad
	! $(PYTHON) $(FLAT_REPORT) clock $< --clock $(FLAT_CLOCK) --related $(FLAT_RELATED_CLOCKS) \
	  --max-insertion $(FLAT_MAX_INSERTION_NS) --max-skew $(FLAT_BAD_MAX_SKEW_NS) > $(FLAT_DIR)/bad/clock.txt
	@grep -m 1 '^CLOCK ERROR .* skew' $(FLAT_DIR)/bad/clock.txt || { cat $(FLAT_DIR)/bad/clock.txt; echo "skew not reported"; exit 1; }

# The bad run must fail for the cut clock, whatever else the design misses.
flat-timing-bad: $(FLAT_DIR)/bad/func_slow.tsv $(FLAT_REPORT)
	! $(PYTHON) $(FLAT_REPORT) timing $< > $(FLAT_DIR)/bad/timing.txt
	@grep -m 1 '^TIMING ERROR .* unconstrained endpoints' $(FLAT_DIR)/bad/timing.txt \
	  || { cat $(FLAT_DIR)/bad/timing.txt; echo "the cut clock was not found"; exit 1; }

$(FLAT_DIR)/bad/$(FLAT_PARTITION).v: $(FLAT_PARTITION_NETLIST)
	@mkdir -p $(@D)
	awk '/ $(FLAT_BAD_BUFFER) \(/ { inside = 1 } inside && !cut && sub(/\.A\([^)]*\)/, ".A()") { cut = 1 } \
	  inside && /;/ { inside = 0 } { print } END { exit !cut }' $< > $@.new
	mv $@.new $@

em-check-bad: $(FLAT_DIR)/bad/em.txt

$(FLAT_DIR)/em.txt: $(em_inputs) $(EM_LEF) $(EM_SCRIPT)
	@mkdir -p $(@D)
	$(PYTHON) $(EM_SCRIPT) --lef $(EM_LEF) $(em_checks) > $@.run || { cat $@.run; exit 1; }
	mv $@.run $@
	@cat $@

# one rail segment of a level (the partition unless EM_BAD_LEVEL names another) given 10 mA,
# twenty times what a 0.44 um rail may carry
EM_BAD_LEVEL ?= $(FLAT_PARTITION)
$(FLAT_DIR)/bad/em.txt: $(PNR_DIR)/$(EM_BAD_LEVEL)/final.def $(FLAT_SIGNOFF_DIR)/$(EM_BAD_LEVEL)/ir/VDD.current.csv $(EM_LEF) $(EM_SCRIPT)
	@mkdir -p $(@D)
	awk -F, 'BEGIN { OFS = "," } !done && $$1 == "Metal1" && $$4 == "Metal1" && $$3 == $$6 { $$7 = "1.0e-02"; done = 1 } { print }' \
	  $(FLAT_SIGNOFF_DIR)/$(EM_BAD_LEVEL)/ir/VDD.current.csv > $(@D)/VDD.current.csv
	! $(PYTHON) $(EM_SCRIPT) --lef $(EM_LEF) --check $(EM_BAD_LEVEL) VDD $(PNR_DIR)/$(EM_BAD_LEVEL)/final.def \
	  $(@D)/VDD.current.csv > $@.run
	@grep -m 1 '^EM ERROR .* Metal1' $@.run || { cat $@.run; echo "the planted current was not found"; exit 1; }
	mv $@.run $@

endif
