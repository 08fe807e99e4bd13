ifndef synth_settings
synth_settings := mk/synth.mk

SYNTH_DIR = $(BUILD)/synth
PDK_ROOT ?= /opt/pdk
FLOW_HOME ?= /opt/orfs/flow

# views at the slow corner, of the revision that the flow and the sign-off read: the platform's
# cells and technology, the kit's memories
# The platform's copy of a memory's Liberty has the same tables as the kit's, but gives the output
# pins' capacitance limit in the wrong unit, so the memories' Liberty comes from the kit.
IHP_REF = $(PDK_ROOT)/ihp-sg13g2/libs.ref
IHP_PLATFORM = $(FLOW_HOME)/platforms/ihp-sg13g2
IHP_MACROS = RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist
ihp_macro_lef = $(firstword $(wildcard $(IHP_PLATFORM)/lef/$(1).lef) $(IHP_REF)/sg13g2_sram/lef/$(1).lef)
IHP_LIBERTY = $(IHP_PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
              $(foreach macro,$(IHP_MACROS),$(IHP_REF)/sg13g2_sram/lib/$(macro)_slow_1p08V_125C.lib)
IHP_LEF = $(IHP_PLATFORM)/lef/sg13g2_tech.lef $(IHP_PLATFORM)/lef/sg13g2_stdcell.lef \
          $(foreach macro,$(IHP_MACROS),$(call ihp_macro_lef,$(macro)))

# the reference's memories have a typical view only
SKY130_REF = $(PDK_ROOT)/sky130A/libs.ref
SKY130_MACROS = sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_1kbyte_1rw1r_8x1024_8
SKY130_LIBERTY = $(SKY130_REF)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib \
                 $(foreach macro,$(SKY130_MACROS),$(SKY130_REF)/sky130_sram_macros/lib/$(macro)_TT_1p8V_25C.lib)
SKY130_LEF = $(SKY130_REF)/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__max.tlef $(SKY130_REF)/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef \
             $(foreach macro,$(SKY130_MACROS),$(SKY130_REF)/sky130_sram_macros/lef/$(macro).lef)

# sources; both wrapper sets have the same modules
RTL_IHP = $(sort $(wildcard rtl/*.v)) $(sort $(wildcard rtl/ihp/*.v))
RTL_SKY130 = $(sort $(wildcard rtl/*.v)) $(sort $(wildcard rtl/sky130/*.v))

# $(call content_stamp,FILES,WORDS) rewrites the target only when the content of FILES or the WORDS change,
# so that a stage behind it runs again for a real change and not for a new date
define content_stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1) && echo '$(2)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

.PHONY: FORCE
FORCE:

endif
