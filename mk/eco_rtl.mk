ifndef eco_rtl_settings
eco_rtl_settings := mk/eco_rtl.mk
include mk/synth.mk
include mk/sim.mk
include mk/checks.mk

ECO_DIR = $(BUILD)/eco
ECO_PATCH = eco/clock_enables.patch
ECO_CHECKS = eco/enable_checks.sv
ECO_SHARES = eco/enable_shares.sv

# the patched copy holds the whole of rtl/, both kits' wrappers included
ECO_RTL_DIR = $(ECO_DIR)/rtl
ECO_RTL_SOURCES = $(sort $(wildcard rtl/*.v rtl/ihp/*.v rtl/sky130/*.v))
ECO_RTL_IHP = $(patsubst rtl/%,$(ECO_RTL_DIR)/%,$(RTL_IHP))
ECO_SIM_RTL = $(patsubst rtl/%,$(ECO_RTL_DIR)/%,$(SIM_RTL))

# the twin with a deliberately narrow enable, which the checks must catch
ECO_BAD_PATCH = eco/faults/merge_gate_without_valid.patch
ECO_BAD_RTL_DIR = $(ECO_DIR)/bad/rtl
ECO_BAD_SIM_RTL = $(patsubst rtl/%,$(ECO_BAD_RTL_DIR)/%,$(SIM_RTL))
ECO_BAD_TEST = stream

# the IHP side of the reference comparison; the layout's netlist replaces the synthesized top
ECO_COMPARE_TOP_NETLIST ?= $(ECO_DIR)/synth/ers_top/ers_top.v
ECO_COMPARE_PARTITION_NETLIST ?= $(CHECKS_PARTITION_NETLIST)
ECO_COMPARE_PARTITION_LAYOUT ?= $(CHECKS_PARTITION_LAYOUT)
ECO_COMPARE_NETLISTS = $(ECO_COMPARE_TOP_NETLIST) $(ECO_COMPARE_PARTITION_NETLIST)
ECO_COMPARE_DIR = $(CHECKS_DIR)/reference/eco

.PHONY: eco-rtl eco-synth eco-sim eco-checks-bad eco-compare-reference
eco-rtl: $(ECO_DIR)/rtl.done

$(ECO_DIR)/rtl.sha256: FORCE
	$(call content_stamp,$(ECO_RTL_SOURCES) $(ECO_PATCH),)

# the patch must apply exactly
$(ECO_DIR)/rtl.done: $(ECO_DIR)/rtl.sha256
	rm -rf $(ECO_RTL_DIR)
	mkdir -p $(ECO_RTL_DIR)
	cp -r rtl/. $(ECO_RTL_DIR)
	patch -d $(ECO_RTL_DIR) -p2 --fuzz=0 --no-backup-if-mismatch --quiet < $(ECO_PATCH)
	touch $@

$(ECO_DIR)/bad/rtl.done: $(ECO_DIR)/rtl.done $(ECO_BAD_PATCH)
	rm -rf $(ECO_BAD_RTL_DIR)
	mkdir -p $(ECO_BAD_RTL_DIR)
	cp -r $(ECO_RTL_DIR)/. $(ECO_BAD_RTL_DIR)
	patch -d $(ECO_BAD_RTL_DIR) -p2 --fuzz=0 --no-backup-if-mismatch --quiet < $(ECO_BAD_PATCH)
	touch $@

# A run passes when the simulator ends without an error and the last line, apart from the
# simulator's closing notes and the enable shares, is the bench's pass line.
define eco_run_passed
	@test "$$(cat $(1).status)" = 0 || { grep -m 20 'ERROR\|BENCH FAIL' $(1); echo "$(1): failed"; exit 1; }
	@grep -v '^- \|^ENABLE ' $(1) | tail -n 1 | grep -q '^BENCH PASS' || { grep -m 20 'ERROR\|BENCH FAIL' $(1); echo "$(1): failed"; exit 1; }
endef

# the bad twin passes only if a checker reported a stale read
define eco_run_failed
	@grep -q 'read while stale' $(1) || { tail -n 20 $(1); echo "$(1): no check fired"; exit 1; }
	@echo "$(1): failed as it must: $$(grep -m 1 'read while stale' $(1))"
endef

eco-compare-reference: $(ECO_DIR)/compare.txt

$(ECO_DIR)/compare.txt: $(foreach test,$(COMPARE_TESTS),$(CHECKS_DIR)/reference/sky130/$(test).log $(ECO_COMPARE_DIR)/$(test).log) \
                        $(COMPARE_SCRIPT)
	@mkdir -p $(@D)
	$(PYTHON) $(COMPARE_SCRIPT) $(CHECKS_DIR)/reference/sky130 $(ECO_COMPARE_DIR) --tests $(COMPARE_TESTS) \
	  > $@.run || { cat $@.run; exit 1; }
	mv $@.run $@
	@cat $@

# the file list follows the netlists that the variables name
$(ECO_COMPARE_DIR).sha256: $(ECO_COMPARE_TOP_NETLIST) $(ECO_COMPARE_PARTITION_LAYOUT) FORCE
	$(call content_stamp,$(ECO_COMPARE_NETLISTS),$(ECO_COMPARE_NETLISTS))

endif
