ifndef power_settings
power_settings := mk/power.mk
include mk/pnr.mk

# clock gating and the clock network's power on the sign-off's workload, from the final database
POWER_SIGNOFF_DIR ?= $(BUILD)/signoff
POWER_CORNER = typ_1p20V_25C
POWER_SCRIPT = flow/clock_gating.tcl

.PHONY: clock-gating
clock-gating: $(foreach level,$(PNR_LEVELS),$(PNR_DIR)/$(level)/clock_gating.rpt)

# The activity and the typical parasitics are those of the level's own sign-off run, which
# leaves them in its folder.
# $(call power_level,LEVEL,MORE INPUTS)
define power_level
POWER_ACTIVITY_$(1) ?= $(POWER_SIGNOFF_DIR)/$(1)/activity/activity.tcl
POWER_SPEF_$(1) ?= $(POWER_SIGNOFF_DIR)/$(1)/parasitics/$(POWER_CORNER).spef

.PHONY: clock-gating-$(1)
clock-gating-$(1): $(PNR_DIR)/$(1)/clock_gating.rpt

$(PNR_DIR)/$(1)/clock_gating.rpt: $(PNR_DIR)/$(1)/final.odb $$(POWER_ACTIVITY_$(1)) $$(POWER_SPEF_$(1)) $(2) \
  $(POWER_SCRIPT) flow/$(1)/setup.tcl flow/lib/common.tcl
	$$(call run_pnr,$(1),clock_gating,$(POWER_SCRIPT),POWER_LEVEL=$(1) \
	  POWER_ACTIVITY=$$(POWER_ACTIVITY_$(1)) POWER_SPEF=$$(POWER_SPEF_$(1)) POWER_REPORT=$$@.new)
	mv $$@.new $$@
	@cat $$@
endef

$(eval $(call power_level,tile_sorter$(PART)))
$(eval $(call power_level,ers_top$(PART),$(PARTITION_VIEW_FILES)))

endif
