ifndef checks_settings
checks_settings := mk/checks.mk
include mk/sim.mk
include mk/pnr.mk
include mk/flat.mk

CHECKS_DIR = $(BUILD)/checks$(PART)

# routed netlists, the top's with the partition as a box
CHECKS_TOP_NETLIST ?= $(PNR_DIR)/$(RELEASE_TOP)/final.v
CHECKS_PARTITION_NETLIST ?= $(PNR_DIR)/tile_sorter$(PART)/final.v
CHECKS_TOP_LAYOUT ?= $(PNR_DIR)/$(RELEASE_TOP)/final.odb
CHECKS_PARTITION_LAYOUT ?= $(PNR_DIR)/tile_sorter$(PART)/final.odb
CHECKS_REFERENCE_NETLIST ?= $(SYNTH_DIR)/sky130$(PART)/ers_top.v
CHECKS_NETLISTS = $(CHECKS_TOP_NETLIST) $(CHECKS_PARTITION_NETLIST)

# memory models of the routed partition
CHECKS_PARTITION_MEMORIES = $(TILE_MEMORIES)

# the reference's kit models
SKY130_CELL_MODELS = $(SKY130_REF)/sky130_fd_sc_hd/verilog/primitives.v $(SKY130_REF)/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v
SKY130_MEMORY_MODELS = $(foreach macro,$(SKY130_MACROS),$(CHECKS_DIR)/sky130_sram/$(macro).v)
SKY130_DEFINES = FUNCTIONAL UNIT_DELAY=

# four-state check after reset, at 8.70 ns only, because its testbench fixes the period and has no option for it
# The copy also reads EVENT_FLAGS at the end, which the derivative must answer with SLVERR and the
# base with OKAY, both with data 0. The base's RTL run also watches the flags' registers by name.
XCHECK_BENCH = $(XCHECK_COPY)
XCHECK_PART_DEFINES = $(if $(PART),XCHECK_NO_EVENT_FLAGS)
XCHECK_RTL_DEFINES = $(SIM_DEFINES) $(XCHECK_PART_DEFINES) $(if $(PART),,XCHECK_EVENT_REGISTERS)
XCHECK_NETLIST_DEFINES = $(SIM_DEFINES) $(XCHECK_PART_DEFINES)
XCHECK_TOP = xcheck_tb
XCHECK_CYCLES = 400

# scan shift, with every chain no longer than the flush
SCAN_BENCH = tb/scan_tb.sv
SCAN_TOP = scan_tb
SCAN_BAD_OPTIONS = +offset_chain=2 +length_offset=1
SCAN_TOP_BAD_OPTIONS = +offset_chain=0 +length_offset=1
# Each run flushes the longest chain of the layouts' own reports of the level, with a margin, and
# keeps the length in LEVEL.length.
SCAN_LENGTH_MARGIN = 64
SCAN_CHAIN_REPORTS_tile_sorter = $(PNR_DIR)/tile_sorter$(PART)/place.log
SCAN_CHAIN_REPORTS_ers_top = $(SCAN_CHAIN_REPORTS_tile_sorter) $(PNR_DIR)/$(RELEASE_TOP)/place.log
scan_length_file = $(CHECKS_DIR)/scan/$(1).length
scan_length = $$(cat $(CHECKS_DIR)/scan/$(1).length)
# A free spare register is on no chain. A used one, whose Q is connected, must be.
scan_flops = $$(awk '/^ *[A-Za-z]/ { spare = ($$2 ~ /^spare_/); register = ($$1 ~ /^sg13g2_sdf/) } \
  /\.SCD\(/ && !spare { count++ } /\.Q\(/ && spare && register { count++ } END { print count + 0 }' $(1))

# Reference comparison, on every testbench run at each period, with both netlists at the same period.
# The testbench counts latency in real time over the core period, so each period has its own logs.
# The derivative is a 115 MHz part only.
# Each run of the design description, and of the sign-off configuration's extra benches of the same
# testbench, is NAME:TEST:CASE, named after its test, or after its case where two runs share a test.
COMPARE_RUNS := $(shell $(PYTHON) -c "import collections, json, tomllib; \
  entries = json.load(open('designs/ers_top$(PART).json'))['bench']['plusargs'] + \
    [entry for bench in tomllib.load(open('signoff/ers_top$(PART).toml', 'rb')).get('extra_bench', []) if bench['top'] == 'ers_tb' for entry in bench['plusargs']]; \
  runs = [dict(word[1:].split('=', 1) for word in entry.split()) for entry in entries]; \
  tests = collections.Counter(run['test'] for run in runs); \
  print(' '.join(':'.join([run.get('case', run['test']).split('/')[-1] if tests[run['test']] > 1 else run['test'], run['test'], run.get('case', '')]) for run in runs))")
COMPARE_TESTS ?= $(foreach run,$(COMPARE_RUNS),$(firstword $(subst :, ,$(run))))
COMPARE_PERIODS = $(if $(PART),$(DESIGN_PERIOD_NS),8.00 8.70)
COMPARE_BAD_TEST = power_up
COMPARE_BAD_PERIOD = $(firstword $(COMPARE_PERIODS))
COMPARE_SCRIPT = signoff/compare_streams.py
COMPARE_DIR = $(CHECKS_DIR)/reference

.PHONY: checks xcheck xcheck-bad scan-check scan-check-bad compare-reference compare-reference-bad
checks: xcheck xcheck-bad scan-check scan-check-bad compare-reference compare-reference-bad

# The memory models print every access and set no time unit. The copies print only their
# warnings and take their read delay of 3 in ns.
$(CHECKS_DIR)/sky130_sram/%.v: $(SKY130_REF)/sky130_sram_macros/verilog/%.v
	@mkdir -p $(@D)
	{ echo '`timescale 1ns/1ps'; sed 's/parameter VERBOSE = 1/parameter VERBOSE = 0/' $<; } > $@

# $(call check_passed,LOG,NAME) passes a run that printed NAME PASS and no error
define check_passed
	@grep -q '^$(2) PASS' $(1) && ! grep -q '^$(2) ERROR' $(1) \
	  || { grep -m 20 'ERROR\|FAIL' $(1); echo "$(1): failed"; exit 1; }
endef

# $(call check_failed,LOG,NAME) passes a run on a bad input only if the check itself failed
define check_failed
	@grep -q '^$(2) FAIL' $(1) || { tail -n 20 $(1); echo "$(1): the check did not fail"; exit 1; }
	@echo "$(1): failed as it must: $$(grep -m 1 '^$(2) ERROR' $(1))"
endef

compare-reference: $(foreach period,$(COMPARE_PERIODS),$(COMPARE_DIR)/$(period)/compare.txt)

define compare_period
$(COMPARE_DIR)/$(1)/compare.txt: $(foreach test,$(COMPARE_TESTS),$(COMPARE_DIR)/$(1)/sky130/$(test).log \
                                   $(COMPARE_DIR)/$(1)/ihp/$(test).log) $(COMPARE_SCRIPT)
	$(PYTHON) $(COMPARE_SCRIPT) $(COMPARE_DIR)/$(1)/sky130 $(COMPARE_DIR)/$(1)/ihp --tests $(COMPARE_TESTS) \
	  > $$@.run || { cat $$@.run; exit 1; }
	mv $$@.run $$@
	@cat $$@
endef
$(foreach period,$(COMPARE_PERIODS),$(eval $(call compare_period,$(period))))

# one word of one run changed
COMPARE_BAD_DIR = $(COMPARE_DIR)/$(COMPARE_BAD_PERIOD)/bad

compare-reference-bad: $(COMPARE_DIR)/$(COMPARE_BAD_PERIOD)/sky130/$(COMPARE_BAD_TEST).log \
                       $(COMPARE_DIR)/$(COMPARE_BAD_PERIOD)/ihp/$(COMPARE_BAD_TEST).log
	@mkdir -p $(COMPARE_BAD_DIR)
	awk '!done && $$1 == "WORD" { digit = substr($$4, length($$4)); $$4 = substr($$4, 1, length($$4) - 1) (digit == "0" ? "1" : "0"); done = 1 } { print }' \
	  $(COMPARE_DIR)/$(COMPARE_BAD_PERIOD)/ihp/$(COMPARE_BAD_TEST).log > $(COMPARE_BAD_DIR)/$(COMPARE_BAD_TEST).log
	! $(PYTHON) $(COMPARE_SCRIPT) $(COMPARE_DIR)/$(COMPARE_BAD_PERIOD)/sky130 $(COMPARE_BAD_DIR) --tests $(COMPARE_BAD_TEST) \
	  > $(COMPARE_BAD_DIR)/compare.txt
	@grep -m 1 '^< \|^> ' $(COMPARE_BAD_DIR)/compare.txt || { echo "no difference reported"; exit 1; }
	@echo "compare-reference-bad: the changed word was found"

endif
