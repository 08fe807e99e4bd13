ifndef sim_settings
sim_settings := mk/sim.mk

SIM_DIR = $(BUILD)/sim
PDK_ROOT ?= /opt/pdk
PYTHON ?= python3

# sources of the testbench runs; the IHP memory models need FUNCTIONAL
SIM_RTL = $(sort $(wildcard rtl/ihp/*.v)) $(sort $(wildcard rtl/*.v))
SIM_SRAM = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
SIM_MEMORIES = $(SIM_SRAM)/RM_IHPSG13_2P_512x32_c2_bm_bist.v \
               $(SIM_SRAM)/RM_IHPSG13_2P_256x16_c2_bm_bist.v \
               $(SIM_SRAM)/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
               $(SIM_SRAM)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
               $(SIM_SRAM)/RM_IHPSG13_1P_core_behavioral_bm_bist.v
SIM_CELLS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
SIM_DEFINES = FUNCTIONAL
SIM_BENCH = tb/ers_tb.sv
SIM_TOP = ers_tb
SIM_DUT = ers_top
SIM_SEED ?= 1

# checkers bound into the RTL, for the testbench runs on the RTL only
SIM_CHECKS = $(sort $(wildcard rtl/checks/*.sv))

# The core period of the testbench runs. The locked testbench counts latency in real time over the
# period, so the runs must pass at both grades, 8.00 ns and 8.70 ns. Each period has its own logs.
SIM_PERIOD_NS ?= 8.00
SIM_PERIODS = 8.00 8.70

# runs as the design description lists them, one per +test= entry
SIM_TESTS := $(shell $(PYTHON) -c "import json; print(' '.join(a.split('test=')[1].split()[0] for a in json.load(open('designs/ers_top.json'))['bench']['plusargs']))")
SIM_CASES = $(foreach test,$(SIM_TESTS),tests/cases/$(test).stim tests/cases/$(test).exp tests/cases/$(test).meta)

# the partition's own testbench, on the partition's design files and memories, one run per seed
# of its sign-off entry
TILE_BENCH = tb/tile_tb.sv
TILE_TOP = tile_tb
TILE_RTL := $(foreach pattern,$(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('designs/tile_sorter.json'))['files']))"),$(sort $(wildcard $(pattern))))
TILE_MEMORIES = $(SIM_SRAM)/RM_IHPSG13_2P_512x32_c2_bm_bist.v \
                $(SIM_SRAM)/RM_IHPSG13_2P_256x16_c2_bm_bist.v \
                $(SIM_SRAM)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
TILE_SEEDS := $(shell $(PYTHON) -c "import tomllib; bench = [entry for entry in tomllib.load(open('signoff/tile_sorter.toml', 'rb'))['extra_bench'] if entry['top'] == '$(TILE_TOP)'][0]; print(' '.join(run.split('seed=')[1] for run in bench['plusargs']))")

# the cases are regenerated from the reference model and must match the committed files
.PHONY: model-check cases
model-check:
	rm -rf $(SIM_DIR)/cases
	$(PYTHON) tests/cases/generate.py --out $(SIM_DIR)/cases > $(SIM_DIR)/cases.log
	diff -r -q -x '*.py' -x '__pycache__' tests/cases $(SIM_DIR)/cases
	@echo "model-check: $$(ls $(SIM_DIR)/cases | wc -l) case files match"

cases:
	$(PYTHON) tests/cases/generate.py

# A run passes when the simulator ends without an error and the last line, apart from the simulator's
# closing notes, is the bench's pass line. A checker in the RTL that fails leaves the bench's own
# verdict as it was, so the exit status (LOG.status) is judged too.
define sim_verdict
	@test "$$(cat $(1).status 2>/dev/null)" = 0 || { grep -m 20 'ERROR\|Error\|BENCH FAIL' $(1); echo "$(1): failed"; exit 1; }
	@grep -v '^- ' $(1) | tail -n 1 | grep -q '^BENCH PASS' || { grep -m 20 'ERROR\|BENCH FAIL' $(1); echo "$(1): failed"; exit 1; }
endef

# every run of both testbenches at each period
.PHONY: sim-periods sim-verilator-periods
sim-periods:
	for period in $(SIM_PERIODS); do $(MAKE) --no-print-directory sim SIM_PERIOD_NS=$$period || exit 1; done

sim-verilator-periods:
	for period in $(SIM_PERIODS); do $(MAKE) --no-print-directory sim-verilator SIM_PERIOD_NS=$$period || exit 1; done

# Each fault is a patch on a copy of rtl/ that one checker must catch in one run, so the target
# passes only if the checker prints its message.
FAULT_DIR = $(SIM_DIR)/faults
FAULTS = $(sort $(basename $(notdir $(wildcard rtl/checks/faults/*.patch))))
FAULT_TEST_merge_gate_without_valid = stream
FAULT_MESSAGE_merge_gate_without_valid = read while stale
FAULT_TEST_job0_valid_without_reset = core_reset
FAULT_MESSAGE_job0_valid_without_reset = in reset, where its reset value is

.PHONY: rtl-checks-bad
rtl-checks-bad: $(foreach fault,$(FAULTS),$(FAULT_DIR)/$(fault)/run.log)
.SECONDARY: $(foreach fault,$(FAULTS),$(FAULT_DIR)/$(fault)/rtl.done $(FAULT_DIR)/$(fault)/files.f)

# the patch must apply exactly
$(FAULT_DIR)/%/rtl.done: rtl/checks/faults/%.patch $(SIM_RTL)
	rm -rf $(@D)
	mkdir -p $(@D)
	cp -r rtl $(@D)/rtl
	patch -d $(@D) -p1 --fuzz=0 --no-backup-if-mismatch --quiet < $<
	touch $@

# $(call fault_caught,LOG,MESSAGE)
define fault_caught
	@grep -q '$(2)' $(1) || { tail -n 20 $(1); echo "$(1): no checker fired"; exit 1; }
	@echo "$(1): caught as it must be: $$(grep -m 1 '$(2)' $(1))"
endef

endif
