# release 2.3's rules from tools/equiv.mk.inc, which run at commit 91db957 and are not included since release 2.4

# the metal-only change of the top: its routed netlist against the patched RTL, and against the
# patched RTL's synthesized netlist, register by register, with the scan enable held at 0 and
# the scan outputs, which the RTL ties low, taken off
ECO_EQUIV_DIR = $(BUILD)/eco/equiv
ECO_EQUIV_NETLIST = $(BUILD)/pnr/ers_top_eco/final.v

.PHONY: eco-equiv
eco-equiv: $(ECO_EQUIV_DIR)/rtl/passed $(ECO_EQUIV_DIR)/netlist/passed

$(ECO_EQUIV_DIR)/inputs.sha256: $(ECO_EQUIV_NETLIST) $(ECO_DIR)/synth/ers_top/ers_top.v FORCE
	$(call content_stamp,$(ECO_EQUIV_NETLIST) $(ECO_DIR)/synth/ers_top/ers_top.v $(ECO_RTL_IHP) tools/ers_top_eco.eqcheck.yaml \
	  tools/ers_top_eco_netlist.eqcheck.yaml tools/drop_ports.py,$(SYNTH_VERSION) $(EQUIV_VERSION))

# $(call run_eco_equiv,JOB)
define run_eco_equiv
	rm -rf $(@D) && mkdir -p $(@D)/in
	cp $(IHP_LIBERTY) $(@D)/in/
	gatesyn ref --top ers_top $(addprefix --lib ,$(IHP_LIBERTY)) --blackbox tile_sorter --remove-port scan_out -o $(@D)/in/ref.v \
	  --findings $(@D)/in/ref.findings $(ECO_RTL_IHP) > $(@D)/ref.log 2>&1 || { tail -n 20 $(@D)/ref.log; exit 1; }
	python3 tools/drop_ports.py $(ECO_EQUIV_NETLIST) $(@D)/in/net.v ers_top scan_out
	python3 tools/drop_ports.py $(ECO_DIR)/synth/ers_top/ers_top.v $(@D)/in/synth.v ers_top scan_out
	cd "$$(realpath $(@D))" && eqcheck --config $(CURDIR)/tools/$(1).eqcheck.yaml > eqcheck.out 2>&1 \
	  || { tail -n 20 eqcheck.out; exit 1; }
	@tail -n 3 $(@D)/eqcheck.out
	touch $@
endef

$(ECO_EQUIV_DIR)/rtl/passed: $(ECO_EQUIV_DIR)/inputs.sha256
	$(call run_eco_equiv,ers_top_eco)

$(ECO_EQUIV_DIR)/netlist/passed: $(ECO_EQUIV_DIR)/inputs.sha256
	$(call run_eco_equiv,ers_top_eco_netlist)

# the twin: a netlist with the read data of flags 0 and 1 swapped at their registers must fail
.PHONY: eco-equiv-bad
eco-equiv-bad: $(ECO_EQUIV_DIR)/bad/failed

$(ECO_EQUIV_DIR)/bad/failed: $(ECO_EQUIV_DIR)/rtl/passed
	rm -rf $(@D) && mkdir -p $(@D)/in
	cp $(ECO_EQUIV_DIR)/rtl/in/* $(@D)/in/
	sed -e 's/\.D(eco_read_data_0)/.D(SWAP_0)/; s/\.D(eco_read_data_1)/.D(eco_read_data_0)/; s/\.D(SWAP_0)/.D(eco_read_data_1)/' \
	  $(ECO_EQUIV_DIR)/rtl/in/net.v > $(@D)/in/net.v
	! cmp -s $(ECO_EQUIV_DIR)/rtl/in/net.v $(@D)/in/net.v
	cd "$$(realpath $(@D))" && if eqcheck --config $(CURDIR)/tools/ers_top_eco.eqcheck.yaml > eqcheck.out 2>&1; then \
	  tail -n 3 eqcheck.out; echo "eco-equiv-bad: the swapped netlist passed"; exit 1; fi
	@grep -m 1 "Verdict" $(@D)/eqcheck.out | cut -c 1-160
	@echo "eco-equiv-bad: the swapped read data failed the proof, as it must"
	touch $@
