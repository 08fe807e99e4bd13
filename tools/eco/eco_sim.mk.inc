# tools/eco_sim.mk.inc of release 2.3, which runs at commit 91db957 and is not included since release 2.4
ifndef eco_sim_rules
eco_sim_rules := tools/eco_sim.mk.inc
include mk/eco_bench.mk
include tools/checks.mk.inc

ECO_POPPY = poppy sim --threads $(THREADS) --top $(SIM_TOP) --seed $(SIM_SEED)
# an assertion of the flags' bound check as the simulator reports it
ECO_CHECK_ERROR = ^ERROR: .*$(notdir $(ECO_CHECK)):

# $(call eco_file_list,BENCH,RTL FILES)
define eco_file_list
	@mkdir -p $(@D)
	{ $(foreach define,$(SIM_DEFINES),echo +define+$(define);) \
	  $(foreach file,$(1) $(2) $(SIM_MEMORIES),echo $(file);) \
	  echo -v $(SIM_CELLS)/sg13g2_stdcell.v; echo -v $(SIM_CELLS)/sg13g2_udp.v; } > $@
endef

$(ECO_SIM_DIR)/locked.f: $(ECO_DIR)/rtl.done tb/ers_tb.sv mk/eco_bench.mk tools/eco_sim.mk.inc
	$(call eco_file_list,tb/ers_tb.sv,$(ECO_SIM_RTL) $(ECO_SIM_CHECKS))

$(ECO_SIM_DIR)/copy.f: $(ECO_DIR)/rtl.done $(ECO_BENCH) mk/eco_bench.mk tools/eco_sim.mk.inc
	$(call eco_file_list,$(ECO_BENCH),$(ECO_SIM_RTL) $(ECO_SIM_CHECKS))

# $(call eco_run,FILE LIST,CACHE,PLUSARGS,PERIOD)
define eco_run
	@mkdir -p $(@D)
	$(ECO_POPPY) -f $(1) --cache $(2) $(3) +period_ns=$(4) > $@.run 2>&1; echo $$? > $@.status
	mv $@.run $@
endef

define eco_period_runs
$(ECO_SIM_DIR)/$(1)/new/%.log: $(ECO_SIM_DIR)/copy.f $(wildcard tests/cases/*.stim tests/cases/*.exp tests/cases/*.meta)
	$$(call eco_run,$$<,$(ECO_SIM_DIR)/cache-copy,$$(ECO_PLUSARGS_$$*),$(1))
	$$(call sim_verdict,$$@)

$(ECO_SIM_DIR)/$(1)/locked/%.log: $(ECO_SIM_DIR)/locked.f $(wildcard tests/cases/*.stim tests/cases/*.exp tests/cases/*.meta)
	$$(call eco_run,$$<,$(ECO_SIM_DIR)/cache-locked,$$(SIM_PLUSARGS_$$*),$(1))
	$$(call sim_verdict,$$@)

$(ECO_SIM_DIR)/$(1)/copy/%.log: $(ECO_SIM_DIR)/copy.f $(wildcard tests/cases/*.stim tests/cases/*.exp tests/cases/*.meta)
	$$(call eco_run,$$<,$(ECO_SIM_DIR)/cache-copy,$$(SIM_PLUSARGS_$$*),$(1))
	$$(call sim_verdict,$$@)
endef
$(foreach period,$(ECO_PERIODS),$(eval $(call eco_period_runs,$(period))))

# mutants, on random two-state start values as the fault runs, so that an unknown value alone
# never counts as a catch
$(ECO_MUTANT_DIR)/%/files.f: $(ECO_MUTANT_DIR)/%/rtl.done $(ECO_BENCH) mk/eco_bench.mk tools/eco_sim.mk.inc
	$(call eco_file_list,$(ECO_BENCH),$(patsubst $(ECO_DIR)/rtl/%,$(@D)/rtl/%,$(ECO_SIM_RTL) $(ECO_SIM_CHECKS)))

$(ECO_MUTANT_DIR)/%/run.log: $(ECO_MUTANT_DIR)/%/files.f tests/cases/event_flags.stim tests/cases/event_flags.exp tests/cases/event_flags.meta
	$(call eco_run,$<,$(@D)/cache --two-state=random:$(SIM_SEED) --two-state-module $(SIM_DUT),$(ECO_MUTANT_PLUSARGS),$(ECO_MUTANT_PERIOD))
	$(call mutant_verdict,$@,$*)

$(ECO_CHECK_TWIN_DIR)/files.f: $(ECO_CHECK_TWIN_DIR)/ers_tb.sv $(ECO_DIR)/rtl.done mk/eco_bench.mk tools/eco_sim.mk.inc
	$(call eco_file_list,$<,$(ECO_SIM_RTL) $(ECO_SIM_CHECKS))

$(ECO_CHECK_TWIN_DIR)/run.log: $(ECO_CHECK_TWIN_DIR)/files.f tests/cases/event_flags.stim tests/cases/event_flags.exp tests/cases/event_flags.meta
	$(call eco_run,$<,$(@D)/cache,$(ECO_PLUSARGS_event_flags),$(ECO_MUTANT_PERIOD))

$(ECO_VERILATOR_DIR)/obj/V$(SIM_TOP): $(ECO_DIR)/rtl.done $(ECO_BENCH) $(ECO_VERILATOR_CELLS) mk/eco_bench.mk tools/eco_sim.mk.inc
	@mkdir -p $(@D)
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j $(THREADS) \
	  $(addprefix -D,$(SIM_DEFINES)) --top-module $(SIM_TOP) --Mdir $(ECO_VERILATOR_DIR)/obj \
	  $(ECO_BENCH) $(ECO_SIM_RTL) $(ECO_SIM_CHECKS) $(SIM_MEMORIES) -v $(ECO_VERILATOR_CELLS) -v $(SIM_CELLS)/sg13g2_udp.v \
	  > $(ECO_VERILATOR_DIR)/build.log 2>&1 || { grep -m 20 Error $(ECO_VERILATOR_DIR)/build.log; exit 1; }

$(ECO_VERILATOR_DIR)/%.log: $(ECO_VERILATOR_DIR)/obj/V$(SIM_TOP) tests/cases/event_flags.stim tests/cases/event_flags.exp tests/cases/event_flags.meta
	@mkdir -p $(@D)
	$< $(ECO_PLUSARGS_$(notdir $*)) +period_ns=$(patsubst %/,%,$(dir $*)) > $@.run 2>&1; echo $$? > $@.status
	mv $@.run $@
	$(call sim_verdict,$@)

# netlist runs start from X with the kit's cell models, without timing
$(ECO_NETLIST_DIR)/files.f: $(ECO_BENCH) $(ECO_TOP_NETLIST) $(ECO_PARTITION_NETLIST) mk/eco_bench.mk tools/eco_sim.mk.inc
	$(call eco_file_list,$(ECO_BENCH),$(ECO_TOP_NETLIST) $(ECO_PARTITION_NETLIST))

$(ECO_NETLIST_DIR)/%.log: $(ECO_NETLIST_DIR)/files.f tests/cases/event_flags.stim tests/cases/event_flags.exp tests/cases/event_flags.meta
	$(call eco_run,$<,$(ECO_NETLIST_DIR)/cache -nospecify,$(ECO_PLUSARGS_$(notdir $*)),$(patsubst %/,%,$(dir $*)))
	$(call sim_verdict,$@)

# four-state check
$(ECO_XCHECK_DIR)/rtl.f: $(ECO_XCHECK_BENCH) $(ECO_DIR)/rtl.done mk/eco_bench.mk tools/eco_sim.mk.inc
	$(call file_list,$(ECO_XCHECK_RTL_DEFINES),$(ECO_XCHECK_BENCH) $(ECO_SIM_RTL) $(SIM_MEMORIES),$(IHP_CELL_FILES))

$(ECO_XCHECK_DIR)/netlist.f: $(ECO_XCHECK_BENCH) $(ECO_TOP_NETLIST) $(ECO_PARTITION_NETLIST) mk/eco_bench.mk tools/eco_sim.mk.inc
	$(call file_list,$(SIM_DEFINES),$(ECO_XCHECK_BENCH) $(ECO_TOP_NETLIST) $(ECO_PARTITION_NETLIST) $(SIM_MEMORIES),$(IHP_CELL_FILES))

# $(call eco_xcheck_run,KIND,OPTIONS)
define eco_xcheck_run
	-$(if $(filter netlist,$(1)),$(CHECKS_NETLIST_RUN),$(CHECKS_RUN)) -f $< --top $(XCHECK_TOP) --cache $(ECO_XCHECK_DIR)/cache-$(1) \
	  +cycles=$(XCHECK_CYCLES) $(2) > $@.run 2>&1
endef

$(ECO_XCHECK_DIR)/rtl.log: $(ECO_XCHECK_DIR)/rtl.f
	$(call eco_xcheck_run,rtl,+scan_out)
	$(call check_passed,$@.run,XCHECK)
	mv $@.run $@
	@grep '^XCHECK' $@

$(ECO_XCHECK_DIR)/netlist.log: $(ECO_XCHECK_DIR)/netlist.f
	$(call eco_xcheck_run,netlist,)
	$(call check_passed,$@.run,XCHECK)
	mv $@.run $@
	@grep '^XCHECK' $@

$(ECO_XCHECK_DIR)/rtl-bad.log: $(ECO_XCHECK_DIR)/rtl.f
	$(call eco_xcheck_run,rtl,+scan_out +no_reset)
	$(call check_failed,$@.run,XCHECK)
	mv $@.run $@

$(ECO_XCHECK_DIR)/netlist-bad.log: $(ECO_XCHECK_DIR)/netlist.f
	$(call eco_xcheck_run,netlist,+no_reset)
	$(call check_failed,$@.run,XCHECK)
	mv $@.run $@

$(ECO_XCHECK_DIR)/flags_without_reset.f: $(ECO_MUTANT_DIR)/flags_without_reset/rtl.done $(ECO_XCHECK_BENCH) mk/eco_bench.mk tools/eco_sim.mk.inc
	$(call file_list,$(ECO_XCHECK_RTL_DEFINES),$(ECO_XCHECK_BENCH) $(patsubst rtl/%,$(ECO_MUTANT_DIR)/flags_without_reset/rtl/%,$(BASE_SIM_RTL)) $(SIM_MEMORIES),$(IHP_CELL_FILES))

$(ECO_XCHECK_DIR)/flags_without_reset.log: $(ECO_XCHECK_DIR)/flags_without_reset.f
	-$(CHECKS_RUN) -f $< --top $(XCHECK_TOP) --cache $(ECO_XCHECK_DIR)/cache-flags_without_reset +cycles=$(XCHECK_CYCLES) +scan_out \
	  > $@.run 2>&1
	$(call check_failed,$@.run,XCHECK)
	@grep -q '^XCHECK ERROR .*\(event_flags\|EVENT_FLAGS\)' $@.run || { tail -n 20 $@.run; echo "$@: failed, but not on the flags"; exit 1; }
	mv $@.run $@

endif
