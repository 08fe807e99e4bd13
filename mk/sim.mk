ifndef sim_settings
sim_settings := mk/sim.mk
include mk/bench.mk

# the part: empty for the base, _hd for the high-dose derivative
PART ?=

SIM_DIR = $(BUILD)/sim$(PART)
PDK_ROOT ?= /opt/pdk
PYTHON ?= python3
comma := ,

# $(call described_files,DESCRIPTION) gives the files that a design description lists, patterns expanded
described_files = $(foreach pattern,$(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('$(1)'))['files']))"),$(sort $(wildcard $(pattern))))

# sources of the testbench runs; the IHP memory models need FUNCTIONAL. The derivative takes
# exactly the files of its design description, so that none of its runs can pick up the base's
# page store or bucket bank.
BASE_SIM_RTL = $(strip $(wildcard rtl/page_store.sv) $(sort $(wildcard rtl/ihp/*.v)) $(sort $(wildcard rtl/*.v)))
ifeq ($(PART),)
SIM_RTL = $(BASE_SIM_RTL)
else
SIM_RTL := $(filter-out rtl/checks/%,$(call described_files,designs/ers_top$(PART).json))
endif
SIM_SRAM = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
SIM_BUCKET_MEMORY = RM_IHPSG13_2P_512x32_c2_bm_bist
SIM_BUCKET_MEMORY_hd = RM_IHPSG13_2P_1024x16_c2_bm_bist

# $(call sim_memories,BUCKET MEMORY)
sim_memories = $(SIM_SRAM)/$(1).v \
               $(SIM_SRAM)/RM_IHPSG13_2P_256x16_c2_bm_bist.v \
               $(SIM_SRAM)/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
               $(SIM_SRAM)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
               $(SIM_SRAM)/RM_IHPSG13_1P_core_behavioral_bm_bist.v
SIM_MEMORIES = $(call sim_memories,$(SIM_BUCKET_MEMORY$(PART)))
SIM_CELLS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
SIM_DEFINES = FUNCTIONAL
SIM_BENCH = $(BENCH_COPY)
SIM_TOP = ers_tb
SIM_DUT = ers_top
SIM_SEED ?= 1

# checkers bound into the RTL, for the testbench runs on the RTL only
SIM_CHECKS = $(sort $(wildcard rtl/checks/*.sv))

# The core period of the testbench runs. The locked testbench counts latency in real time over the
# period, so the base's runs must pass at both grades, 8.00 ns and 8.70 ns. Each period has its own
# logs. The derivative is a 115 MHz part only.
ifeq ($(PART),)
SIM_PERIOD_NS ?= 8.00
SIM_PERIODS = 8.00 8.70
else
SIM_PERIOD_NS ?= 8.70
SIM_PERIODS = 8.70
endif

# Runs as a design description lists them, then those of the sign-off configuration's extra benches
# of the same testbench, each as NAME:PLUSARGS with commas for spaces. A run is named after its case,
# but the test-mode run, which reads the power-up case, after its test. SIM_PLUSARGS_NAME holds the
# plusargs of each run of the part.
sim_run_list = $(shell $(PYTHON) -c "import json, tomllib; entries = json.load(open('$(1)'))['bench']['plusargs'] + \
  [entry for bench in tomllib.load(open('$(2)', 'rb')).get('extra_bench', []) if bench['top'] == '$(SIM_TOP)' \
   and '$(3)' in ' '.join(bench['files']) for entry in bench['plusargs']]; \
  runs = [dict(arg[1:].split('=', 1) for arg in entry.split()) for entry in entries]; \
  print(' '.join((run['test'] if run['test'] == 'test_clocks' else run.get('case', run['test']).split('/')[-1]) + ':' + ','.join(entry.split()) for run, entry in zip(runs, entries)))")
run_name = $(firstword $(subst :, ,$(1)))
run_plusargs = $(subst $(comma), ,$(lastword $(subst :, ,$(1))))
# A run's case files lie under tests/cases by the case's path, which names the part's folder where
# the part has its own case, and the test's name when no case is given.
run_case = tests/cases/$(or $(patsubst +case=%,%,$(filter +case=%,$(call run_plusargs,$(1)))),$(patsubst +test=%,%,$(filter +test=%,$(call run_plusargs,$(1)))))
# $(call case_files,RUN NAME)
case_files = $(foreach kind,stim exp meta,$(SIM_CASE_$(1)).$(kind))

SIM_RUN_LIST := $(call sim_run_list,designs/ers_top$(PART).json,signoff/ers_top$(PART).toml,ers_tb.sv)
SIM_TESTS := $(foreach run,$(SIM_RUN_LIST),$(call run_name,$(run)))
$(foreach run,$(SIM_RUN_LIST),$(eval SIM_PLUSARGS_$(call run_name,$(run)) := $(call run_plusargs,$(run))))
SIM_CASE_DIR = tests/cases$(if $(PART),/$(patsubst _%,%,$(PART)))
SIM_CASES = $(foreach test,$(SIM_TESTS),$(call case_files,$(test)))

# The locked testbench still runs the part's locked runs, those of the partition's design description,
# and the patched copy must print exactly the same lines in each, so that the patches add tests and
# change none.
LOCKED_BENCH = tb/ers_tb.sv
# the locked testbench takes the locked runs alone, not the port tests' runs of the patched copy
LOCKED_RUN_LIST := $(call sim_run_list,designs/tile_sorter$(PART).json,signoff/tile_sorter$(PART).toml,tb/ers_tb.sv)
LOCKED_TESTS := $(foreach run,$(LOCKED_RUN_LIST),$(call run_name,$(run)))
$(foreach run,$(LOCKED_RUN_LIST),$(eval LOCKED_PLUSARGS_$(call run_name,$(run)) := $(call run_plusargs,$(run))))
$(foreach run,$(SIM_RUN_LIST) $(LOCKED_RUN_LIST),$(eval SIM_CASE_$(call run_name,$(run)) := $(call run_case,$(run))))

# the partition's own testbench, on the partition's design files and memories, one run per seed
# of its sign-off entry
TILE_BENCH = tb/tile_tb.sv
TILE_TOP = tile_tb
TILE_RTL := $(call described_files,designs/tile_sorter$(PART).json)
TILE_MEMORIES = $(SIM_SRAM)/$(SIM_BUCKET_MEMORY$(PART)).v \
                $(SIM_SRAM)/RM_IHPSG13_2P_256x16_c2_bm_bist.v \
                $(SIM_SRAM)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
TILE_SEEDS := $(shell $(PYTHON) -c "import tomllib; bench = [entry for entry in tomllib.load(open('signoff/tile_sorter$(PART).toml', 'rb'))['extra_bench'] if entry['top'] == '$(TILE_TOP)'][0]; print(' '.join(run.split('seed=')[1] for run in bench['plusargs']))")

# the cases of both parts are regenerated from the reference model and must match the committed files
.PHONY: model-check cases
model-check:
	rm -rf $(SIM_DIR)/cases
	mkdir -p $(SIM_DIR)
	$(PYTHON) tests/cases/generate.py --out $(SIM_DIR)/cases > $(SIM_DIR)/cases.log
	$(PYTHON) tests/cases/generate_discard.py --out $(SIM_DIR)/cases >> $(SIM_DIR)/cases.log
	$(PYTHON) tests/cases/generate_event_flags.py --out $(SIM_DIR)/cases >> $(SIM_DIR)/cases.log
	$(PYTHON) tests/cases/generate_ports.py --out $(SIM_DIR)/cases >> $(SIM_DIR)/cases.log
	$(PYTHON) tests/cases/hd/generate.py --out $(SIM_DIR)/cases/hd > $(SIM_DIR)/cases_hd.log
	diff -r -q -x '*.py' -x '__pycache__' tests/cases $(SIM_DIR)/cases
	@echo "model-check: $$(find $(SIM_DIR)/cases -type f | wc -l) case files match"

cases:
	$(PYTHON) tests/cases/generate.py
	$(PYTHON) tests/cases/generate_discard.py
	$(PYTHON) tests/cases/generate_event_flags.py
	$(PYTHON) tests/cases/generate_ports.py
	$(PYTHON) tests/cases/hd/generate.py

# A run passes when the simulator ends without an error and the last line, apart from the simulator's
# closing notes, is the bench's pass line. A checker in the RTL that fails leaves the bench's own
# verdict as it was, so the exit status (LOG.status) is judged too.
# A failed run's log moves aside to .failed, so that the next make runs it again.
define sim_verdict
	@test "$$(cat $(1).status 2>/dev/null)" = 0 || { grep -m 20 'ERROR\|Error\|BENCH FAIL' $(1); mv $(1) $(1).failed; echo "$(1): failed"; exit 1; }
	@grep -v '^- ' $(1) | tail -n 1 | grep -q '^BENCH PASS' || { grep -m 20 'ERROR\|BENCH FAIL' $(1); mv $(1) $(1).failed; echo "$(1): failed"; exit 1; }
endef

# every run of both testbenches at each period
.PHONY: sim-periods sim-verilator-periods
sim-periods:
	for period in $(SIM_PERIODS); do $(MAKE) --no-print-directory sim SIM_PERIOD_NS=$$period || exit 1; done

sim-verilator-periods:
	for period in $(SIM_PERIODS); do $(MAKE) --no-print-directory sim-verilator SIM_PERIOD_NS=$$period || exit 1; done

# The base's RTL must fail the derivative's cases that need more than its 128 pages, which shows
# that the derivative's runs need its own page store. The target passes only if each run fails on
# a word of the stream.
BASE_ON_HD_DIR = $(BUILD)/sim/base_on_hd
BASE_ON_HD_PERIOD_NS = 8.70
BASE_ON_HD_RUNS = full_rate pages dense
BASE_ON_HD_MESSAGE = ERROR .* ns: segment [0-9]* word [0-9]*: expected
HD_RUN_LIST := $(call sim_run_list,designs/ers_top_hd.json,signoff/ers_top_hd.toml)
$(foreach run,$(HD_RUN_LIST),$(eval HD_PLUSARGS_$(call run_name,$(run)) := $(call run_plusargs,$(run))))

.PHONY: sim-base-on-hd
sim-base-on-hd: $(foreach run,$(BASE_ON_HD_RUNS),$(BASE_ON_HD_DIR)/$(run).log)

# $(call base_failed,RUN,LOG)
define base_failed
	@! { test "$$(cat $(2).status)" = 0 && grep -v '^- ' $(2) | tail -n 1 | grep -q '^BENCH PASS'; } || \
	  { tail -n 20 $(2); echo "$(1): the base passed a case of the derivative"; exit 1; }
	@grep -q '$(BASE_ON_HD_MESSAGE)' $(2) || { tail -n 20 $(2); echo "$(1): no stream word differed"; exit 1; }
	@echo "$(1): the base fails as it must: $$(grep -m 1 '$(BASE_ON_HD_MESSAGE)' $(2))"
endef

# Each fault is a patch on a copy of rtl/ that one checker must catch in one run, so the target
# passes only if the checker prints its message.
FAULT_DIR = $(SIM_DIR)/faults
FAULTS = $(sort $(basename $(notdir $(wildcard rtl/checks/faults/*.patch))))
FAULT_TEST_merge_gate_without_valid = stream
FAULT_MESSAGE_merge_gate_without_valid = read while stale
FAULT_TEST_job0_valid_without_reset = core_reset
FAULT_MESSAGE_job0_valid_without_reset = in reset, where its reset value is
FAULT_TEST_flags_clear_both_cycles = event_flags
FAULT_MESSAGE_flags_clear_both_cycles = EVENT_FLAGS [01]* where the manual.s rule gives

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
