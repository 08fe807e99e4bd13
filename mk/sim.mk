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

# a run passes when its last line, apart from the simulator's closing notes, is the bench's pass line
define sim_verdict
	@grep -v '^- ' $(1) | tail -n 1 | grep -q '^BENCH PASS' || { grep -m 20 'ERROR\|BENCH FAIL' $(1); echo "$(1): failed"; exit 1; }
endef

endif
