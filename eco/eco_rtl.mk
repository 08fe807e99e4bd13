# mk/eco_rtl.mk of release 2.3, which runs at commit 91db957 and is not included since release 2.4
ifndef eco_rtl_settings
eco_rtl_settings := mk/eco_rtl.mk
include mk/synth.mk

# The event flags of release 2.3 are a patch on a copy of rtl/, so that the base keeps its sources.
ECO_DIR = $(BUILD)/eco
ECO_PATCH = eco/event_flags.patch
# the flags' own check, bound into the copy like the base's checks
ECO_CHECK = eco/event_flags_check.sv
ECO_RTL_DIR = $(ECO_DIR)/rtl
ECO_RTL_IHP = $(patsubst rtl/%,$(ECO_RTL_DIR)/%,$(RTL_IHP))

.PHONY: eco-rtl
eco-rtl: $(ECO_DIR)/rtl.done

$(ECO_DIR)/rtl.sha256: FORCE
	$(call content_stamp,$(sort $(wildcard rtl/*.sv rtl/*.v rtl/ihp/*.v rtl/sky130/*.v rtl/checks/*.sv)) $(ECO_PATCH) $(ECO_CHECK),)

# the patch must apply exactly
$(ECO_DIR)/rtl.done: $(ECO_DIR)/rtl.sha256
	rm -rf $(ECO_RTL_DIR)
	mkdir -p $(ECO_RTL_DIR)
	cp -r rtl/. $(ECO_RTL_DIR)
	patch -d $(ECO_DIR) -p1 --fuzz=0 --no-backup-if-mismatch --quiet < $(ECO_PATCH)
	cp $(ECO_CHECK) $(ECO_RTL_DIR)/checks/
	touch $@

$(ECO_RTL_IHP): $(ECO_DIR)/rtl.done

endif
