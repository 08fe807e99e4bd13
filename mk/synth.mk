ifndef synth_settings
synth_settings := mk/synth.mk

SYNTH_DIR = $(BUILD)/synth
# the kit's folders, passed to the layout scripts through the environment
PDK_ROOT ?= /opt/pdk
FLOW_HOME ?= /opt/orfs/flow
export PDK_ROOT FLOW_HOME
PYTHON ?= python3

# PART chooses the part: empty for the base, _hd for the high-dose derivative, whose levels
# tile_sorter_hd and ers_top_hd keep the base's module names and build into folders of their own.
# The derivative is a 115 MHz part only, and the SDC files take its period from the environment.
PART ?=
SYNTH_CORE_PERIOD_NS_hd = 8.70

# views at the slow corner, of the revision that the flow and the sign-off read: the platform's
# cells and technology, the kit's memories
# The platform's copy of a memory's Liberty has the same tables as the kit's, but gives the output
# pins' capacitance limit in the wrong unit, so the memories' Liberty comes from the kit.
IHP_REF = $(PDK_ROOT)/ihp-sg13g2/libs.ref
IHP_PLATFORM = $(FLOW_HOME)/platforms/ihp-sg13g2
IHP_BANK_MACRO = RM_IHPSG13_2P_512x32_c2_bm_bist
IHP_BANK_MACRO_hd = RM_IHPSG13_2P_1024x16_c2_bm_bist
IHP_MACROS = $(IHP_BANK_MACRO$(PART)) RM_IHPSG13_2P_256x16_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist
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

# sources; both wrapper sets have the same modules, and the page-store package comes first
RTL_IHP = $(sort $(wildcard rtl/*.sv)) $(sort $(wildcard rtl/*.v)) $(sort $(wildcard rtl/ihp/*.v))
RTL_SKY130 = $(sort $(wildcard rtl/*.sv)) $(sort $(wildcard rtl/*.v)) $(sort $(wildcard rtl/sky130/*.v))

# The derivative's sources are the file lists of its design descriptions, less the checkers that
# only the testbench binds, so that no run reads the base's package or bank wrapper. Its sky130
# reference reads the top's list with the other kit's wrappers.
design_files = $(filter-out rtl/checks/%,$(foreach pattern,$(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('designs/$(1).json'))['files']))"),$(sort $(wildcard $(pattern)))))
RTL_tile_sorter = $(RTL_IHP)
RTL_ers_top = $(RTL_IHP)
RTL_sky130 = $(RTL_SKY130)
RTL_tile_sorter_hd = $(call design_files,tile_sorter_hd)
RTL_ers_top_hd = $(call design_files,ers_top_hd)
RTL_sky130_hd = $(subst rtl/ihp/,rtl/sky130/,$(RTL_ers_top_hd))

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
