# mk/eco_bench.mk of release 2.3, which runs at commit 91db957 and is not included since release 2.4
# testbench of the metal-only change: patched copies of the RTL and the testbenches, and the
# mutants of the new logic
ifndef eco_bench_settings
eco_bench_settings := mk/eco_bench.mk
include mk/sim.mk
include mk/checks.mk
include mk/eco_rtl.mk

ECO_RTL_PATCH = $(ECO_PATCH)
ECO_TB_PATCH = eco/event_flags_tb.patch
ECO_XCHECK_PATCH = eco/event_flags_xcheck.patch
ECO_BENCH = $(ECO_DIR)/tb/ers_tb.sv
ECO_XCHECK_BENCH = $(ECO_DIR)/tb/xcheck_tb.sv

# the base's simulation sources, taken from the patched copy
ECO_SIM_RTL = $(patsubst rtl/%,$(ECO_DIR)/rtl/%,$(BASE_SIM_RTL))
ECO_SIM_CHECKS = $(patsubst rtl/%,$(ECO_DIR)/rtl/%,$(SIM_CHECKS)) $(ECO_RTL_DIR)/checks/$(notdir $(ECO_CHECK))

# The new test runs at both grades, and so does every locked run, once with the locked testbench
# and once with the patched copy, whose output must be the same.
ECO_SIM_DIR = $(ECO_DIR)/sim
ECO_PERIODS = 8.00 8.70
ECO_TESTS = event_flags
ECO_PLUSARGS_event_flags = +test=event_flags
ECO_LOCKED_TESTS = $(SIM_TESTS)
ECO_SIM_LOGS = $(foreach period,$(ECO_PERIODS),$(foreach test,$(ECO_TESTS),$(ECO_SIM_DIR)/$(period)/new/$(test).log) \
                 $(foreach test,$(ECO_LOCKED_TESTS),$(ECO_SIM_DIR)/$(period)/locked/$(test).log \
                   $(ECO_SIM_DIR)/$(period)/copy/$(test).same))

# the new test in Verilator too, which the sign-off runs the testbench in
ECO_VERILATOR_DIR = $(ECO_DIR)/verilator
ECO_VERILATOR_CELLS = $(SIM_DIR)/verilator/cells.v
ECO_VERILATOR_LOGS = $(foreach period,$(ECO_PERIODS),$(foreach test,$(ECO_TESTS),$(ECO_VERILATOR_DIR)/$(period)/$(test).log))

# The new test on the changed layout's netlist, with the partition's unchanged netlist beside it.
# The testbench reads the tiles' pulses at the pins of u_tile0 to u_tile3, which the top's netlist
# keeps. Another netlist of the patched RTL can be named instead (the synthesized one, say).
ECO_TOP_NETLIST ?= $(PNR_DIR)/ers_top_eco/final.v
ECO_PARTITION_NETLIST ?= $(PNR_DIR)/tile_sorter/final.v
ECO_NETLIST_DIR = $(ECO_DIR)/netlist
ECO_NETLIST_LOGS = $(foreach period,$(ECO_PERIODS),$(foreach test,$(ECO_TESTS),$(ECO_NETLIST_DIR)/$(period)/$(test).log))

# the four-state check of the patched RTL and netlist; the RTL run also names the new registers
ECO_XCHECK_DIR = $(ECO_DIR)/xcheck
ECO_XCHECK_RTL_DEFINES = $(SIM_DEFINES) XCHECK_EVENT_REGISTERS
# Besides the runs without reset, the check must fail on flags that the core reset leaves unknown.
ECO_XCHECK_TWIN = eco/mutants/xcheck/flags_without_reset.patch

# Each mutant is a patch on the patched RTL copy, run with the new test at the first grade. It is
# caught when the testbench or the flags' bound check reports an error of its own; a run that
# does not start counts as no run at all.
ECO_MUTANT_DIR = $(ECO_DIR)/mutants
ECO_MUTANT_PATCHES ?= $(sort $(wildcard eco/mutants/*.patch))
ECO_MUTANTS = $(basename $(notdir $(ECO_MUTANT_PATCHES)))
ECO_MUTANT_PERIOD = 8.00
ECO_MUTANT_PLUSARGS = +test=event_flags +max_errors=1
ECO_MUTANT_TWIN = eco/mutants/twin/comment_only.patch

# The bound check's twin is the new test without its sweeps. Its run must fail on the check's
# count of placements alone.
ECO_CHECK_TWIN = eco/mutants/twin/no_sweeps.patch
ECO_CHECK_TWIN_DIR = $(ECO_DIR)/check-twin

.PHONY: eco-tb eco-sim eco-sim-verilator eco-sim-netlist eco-mutants eco-mutants-bad eco-xcheck eco-xcheck-bad \
  eco-check-bad
eco-tb: $(ECO_BENCH) $(ECO_XCHECK_BENCH)
eco-sim: $(ECO_SIM_LOGS)
eco-sim-verilator: $(ECO_VERILATOR_LOGS)
eco-sim-netlist: $(ECO_NETLIST_LOGS)
eco-xcheck: $(ECO_XCHECK_DIR)/rtl.log $(ECO_XCHECK_DIR)/netlist.log
eco-xcheck-bad: $(ECO_XCHECK_DIR)/rtl-bad.log $(ECO_XCHECK_DIR)/netlist-bad.log $(ECO_XCHECK_DIR)/flags_without_reset.log

$(ECO_DIR)/tb/%.sv: tb/%.sv
	@mkdir -p $(@D)
	cp $< $@.new
	patch -p1 --fuzz=0 --no-backup-if-mismatch --quiet $@.new < $(filter %.patch,$^) || { rm -f $@.new; exit 1; }
	mv $@.new $@

$(ECO_BENCH): $(ECO_TB_PATCH)
$(ECO_XCHECK_BENCH): $(ECO_XCHECK_PATCH)

$(ECO_CHECK_TWIN_DIR)/ers_tb.sv: $(ECO_BENCH) $(ECO_CHECK_TWIN)
	@mkdir -p $(@D)
	cp $< $@.new
	patch -p1 --fuzz=0 --no-backup-if-mismatch --quiet $@.new < $(ECO_CHECK_TWIN) || { rm -f $@.new; exit 1; }
	mv $@.new $@

eco-check-bad: $(ECO_CHECK_TWIN_DIR)/run.log
	@test "$$(cat $<.status)" != 0 || { tail -n 20 $<; echo "eco-check-bad: the run without sweeps passed"; exit 1; }
	@! grep -m 1 '^ERROR [0-9.]* ns: ' $< || { echo "eco-check-bad: the testbench failed on its own"; exit 1; }
	@grep -m 1 'EVENT_FLAGS placements not reached' $< || { tail -n 20 $<; echo "eco-check-bad: failed, but not on the placements"; exit 1; }
	@echo "eco-check-bad: the run without sweeps fails the bound check's count of placements, as it must"

# a copy's run of a locked test must print exactly what the locked testbench prints
define eco_same_rule
$(ECO_SIM_DIR)/$(1)/copy/%.same: $(ECO_SIM_DIR)/$(1)/copy/%.log $(ECO_SIM_DIR)/$(1)/locked/%.log
	diff $$(word 2,$$^) $$< > $$@.run || { head -n 20 $$@.run; echo "$$<: differs from the locked testbench's run"; exit 1; }
	mv $$@.run $$@
endef
$(foreach period,$(ECO_PERIODS),$(eval $(call eco_same_rule,$(period))))
.SECONDARY: $(foreach period,$(ECO_PERIODS),$(foreach test,$(ECO_LOCKED_TESTS),$(ECO_SIM_DIR)/$(period)/copy/$(test).log))
.SECONDARY: $(foreach mutant,$(ECO_MUTANTS),$(ECO_MUTANT_DIR)/$(mutant)/rtl.done $(ECO_MUTANT_DIR)/$(mutant)/files.f)

$(ECO_MUTANT_DIR)/%/rtl.done: $(ECO_DIR)/rtl.done
	rm -rf $(@D)
	mkdir -p $(@D)
	cp -r $(ECO_DIR)/rtl $(@D)/rtl
	patch -d $(@D) -p1 --fuzz=0 --no-backup-if-mismatch --quiet < $(firstword $(filter %/$*.patch,$(ECO_MUTANT_PATCHES) $(ECO_MUTANT_TWIN) $(ECO_XCHECK_TWIN)))
	touch $@

# $(call mutant_verdict,LOG,NAME) writes NAME's line of the table: caught with the first error of the
# testbench or of the flags' bound check (ECO_CHECK_ERROR), or survived
define mutant_verdict
	@grep -q '^TEST event_flags ' $(1) || { tail -n 20 $(1); echo "mutant $(2): the testbench did not run"; exit 1; }
	@if grep -q '^ERROR [0-9.]* ns: \|$(ECO_CHECK_ERROR)' $(1); then \
	  echo "caught   $(2): $$(grep -m 1 '^ERROR [0-9.]* ns: \|$(ECO_CHECK_ERROR)' $(1)); testbench: $$(grep -m 1 '^ERROR [0-9.]* ns: ' $(1) || echo none)" \
	    > $(1:.log=.verdict); \
	elif test "$$(cat $(1).status)" = 0 && grep -v '^- ' $(1) | tail -n 1 | grep -q '^BENCH PASS'; then \
	  echo "survived $(2)" > $(1:.log=.verdict); \
	else \
	  tail -n 20 $(1); echo "mutant $(2): the run failed without an error of the testbench"; exit 1; \
	fi
	@cat $(1:.log=.verdict)
endef

eco-mutants: $(foreach mutant,$(ECO_MUTANTS),$(ECO_MUTANT_DIR)/$(mutant)/run.log)
	@test -n '$(ECO_MUTANTS)' || { echo "eco-mutants: no mutant in eco/mutants"; exit 1; }
	@cat $(foreach mutant,$(ECO_MUTANTS),$(ECO_MUTANT_DIR)/$(mutant)/run.verdict) > $(ECO_MUTANT_DIR)/table.txt
	@survivors=$$(awk '$$1 == "survived" { print $$2 }' $(ECO_MUTANT_DIR)/table.txt); \
	  if [ -n "$$survivors" ]; then echo "eco-mutants: survivors:" $$survivors; exit 1; fi
	@echo "eco-mutants: all $(words $(ECO_MUTANTS)) mutants caught"

# the target must fail, naming the mutant, when a patch that changes nothing is in the list
eco-mutants-bad: $(ECO_DIR)/rtl.done
	@mkdir -p $(ECO_MUTANT_DIR)
	if $(MAKE) --no-print-directory eco-mutants ECO_MUTANT_PATCHES=$(ECO_MUTANT_TWIN) > $(ECO_MUTANT_DIR)/bad.log 2>&1; then \
	  cat $(ECO_MUTANT_DIR)/bad.log; echo "eco-mutants-bad: a patch that changes nothing passed"; exit 1; fi
	@grep -m 1 '^eco-mutants: survivors: comment_only$$' $(ECO_MUTANT_DIR)/bad.log \
	  || { cat $(ECO_MUTANT_DIR)/bad.log; echo "eco-mutants-bad: the target failed for another reason"; exit 1; }
	@echo "eco-mutants-bad: the target fails on a mutant that changes nothing, as it must"

endif
