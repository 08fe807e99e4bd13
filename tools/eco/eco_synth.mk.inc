# release 2.3's rules from tools/synth.mk.inc, which run at commit 91db957 and are not included since release 2.4

# the equivalence reference of the event flags' change: the patched RTL with the base's script
.PHONY: eco-synth
eco-synth: $(ECO_DIR)/synth/ers_top/ers_top.v

$(ECO_DIR)/synth/ers_top/inputs.sha256: $(ECO_DIR)/rtl.done FORCE
	$(call content_stamp,tools/synth.tcl constraints/ers_top/func.sdc $(ECO_RTL_IHP) $(IHP_LIBERTY) $(IHP_LEF),$(SYNTH_VERSION))

$(ECO_DIR)/synth/ers_top/ers_top.v: $(ECO_DIR)/synth/ers_top/inputs.sha256
	$(call run_synthesis,ers_top,ihp,$(IHP_LIBERTY),$(IHP_LEF),$(ECO_RTL_IHP),constraints/ers_top/func.sdc)
