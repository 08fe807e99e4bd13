ifndef pnr_settings
pnr_settings := mk/pnr.mk
include mk/synth.mk

# PART chooses the part: empty for the base, _hd for the high-dose derivative. A part's levels
# keep the base's module names, constraints and hand-off cells, and have folders of their own.
PART ?=
PNR_PARTITION = tile_sorter$(PART)
PNR_TOP = ers_top$(PART)
pnr_module = $(patsubst %$(PART),%,$(1))

PNR_DIR = $(BUILD)/pnr
PNR_LEVELS = $(PNR_PARTITION) $(PNR_TOP)
PNR_CORNERS = slow typ fast
PNR_LIBRARY = $(sort $(wildcard flow/lib/*.tcl))

$(foreach level,$(PNR_LEVELS),$(eval PNR_NETLIST_$(level) = $$(SYNTH_DIR)/$(level)/$(call pnr_module,$(level)).v))
$(foreach level,$(PNR_LEVELS),$(eval PNR_SDC_$(level) = constraints/$(call pnr_module,$(level))/func.sdc))
$(foreach level,$(PNR_LEVELS),$(eval PNR_TEST_SDC_$(level) = $(foreach mode,shift capture,constraints/$(call pnr_module,$(level))/$(mode).sdc)))

# The derivative is a 115 MHz part, timed with the base's constraints at its own period. Each of
# its stage scripts reads the base's setup and the base's script of the same stage, which are
# inputs of that stage too.
# $(call pnr_base_flow,LEVEL,SCRIPTS)
PNR_CORE_PERIOD_hd = 8.70
PNR_PERIOD = $(PNR_CORE_PERIOD$(PART))
pnr_base_flow = $(if $(PART),$(addprefix flow/$(call pnr_module,$(1))/,setup.tcl $(2)))

# kit views that the flow reads
PNR_PLATFORM = $(FLOW_HOME)/platforms/ihp-sg13g2
PNR_KIT = $(PNR_PLATFORM)/lef/sg13g2_tech.lef $(PNR_PLATFORM)/lef/sg13g2_stdcell.lef \
          $(PNR_PLATFORM)/setRC.tcl $(wildcard $(PNR_PLATFORM)/lib/sg13g2_stdcell_*_1p*V_*C.lib) \
          $(wildcard $(foreach macro,$(IHP_MACROS),$(IHP_REF)/sg13g2_sram/lef/$(macro).lef $(IHP_REF)/sg13g2_sram/lib/$(macro)_*.lib))

# the partition's views for the top, each corner from a session of its own
PARTITION_VIEWS = $(PNR_DIR)/$(PNR_PARTITION)/views
PARTITION_VIEW_FILES = $(PARTITION_VIEWS)/tile_sorter.lef \
                       $(foreach corner,$(PNR_CORNERS),$(PARTITION_VIEWS)/tile_sorter_$(corner).lib)

# layouts of the kit's cells and memories, for the GDS
PNR_CELL_GDS = $(IHP_REF)/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
               $(foreach macro,$(IHP_MACROS),$(IHP_REF)/sg13g2_sram/gds/$(macro).gds)
PNR_GDS_$(PNR_PARTITION) = $(PNR_CELL_GDS)
PNR_GDS_$(PNR_TOP) = $(PNR_DIR)/$(PNR_PARTITION)/final.gds $(PNR_CELL_GDS)
PNR_LEFS_$(PNR_PARTITION) = $(PNR_PLATFORM)/lef/sg13g2_tech.lef $(PNR_PLATFORM)/lef/sg13g2_stdcell.lef $(PNR_MACRO_LEFS)
PNR_LEFS_$(PNR_TOP) = $(PNR_LEFS_$(PNR_PARTITION)) $(PARTITION_VIEWS)/tile_sorter.lef
PNR_PYTHON = $(or $(PYTHON_EXE),python3)

# $(call stream_gds,LEVEL,DEF,OUTPUT,LOG,MORE OPTIONS)
stream_gds = $(PNR_PYTHON) flow/merge_gds.py --def $(2) --top $(call pnr_module,$(1)) \
  --tech $(PNR_PLATFORM)/sg13g2.lyt --map $(PNR_PLATFORM)/sg13g2.map \
  --lef $(PNR_LEFS_$(1)) --gds $(PNR_GDS_$(1)) $(5) --out $(3) > $(4) 2>&1

# The project's own checks on the layout and the hand-off read the top's layout that RELEASE_TOP
# names, the top's own unless told.
RELEASE_TOP ?= $(PNR_TOP)

# The layout stages run at a fixed thread count, whatever THREADS says, so that a rebuilt base
# layout repeats byte for byte and a metal-only change can start from it. LAYOUT_THREADS sets
# another count only for a trial in a build folder of its own.
LAYOUT_THREADS ?= 8
override PNR_THREADS := $(LAYOUT_THREADS)

.PHONY: floorplan place clock global-route route eco finish gds views pictures check-floorplan check-floorplan-bad flow-check \
        $(foreach level,$(PNR_LEVELS),check-floorplan-$(level))
floorplan: $(foreach level,$(PNR_LEVELS),$(PNR_DIR)/$(level)/2_floorplan.odb)
place: $(foreach level,$(PNR_LEVELS),$(PNR_DIR)/$(level)/3_place.odb)
clock: $(foreach level,$(PNR_LEVELS),$(PNR_DIR)/$(level)/4_clock.odb)
global-route: $(foreach level,$(PNR_LEVELS),$(PNR_DIR)/$(level)/5_1_global_route.odb)
route: $(foreach level,$(PNR_LEVELS),$(PNR_DIR)/$(level)/5_2_route.odb)
eco: $(foreach level,$(PNR_LEVELS),$(PNR_DIR)/$(level)/5_3_eco.odb)
finish: $(foreach level,$(PNR_LEVELS),$(PNR_DIR)/$(level)/final.odb)
gds: $(foreach level,$(PNR_LEVELS),$(PNR_DIR)/$(level)/final.gds)
views: $(PARTITION_VIEW_FILES)

# Each stage has a stamp of the content of its inputs, which changes only when they do, so that
# make starts again from the first stage whose inputs really changed.
# $(call pnr_level,LEVEL,MORE INPUTS)
define pnr_level
.PHONY: floorplan-$(1) place-$(1) clock-$(1) global-route-$(1) route-$(1) eco-$(1) finish-$(1) gds-$(1)
floorplan-$(1): $(PNR_DIR)/$(1)/2_floorplan.odb
place-$(1): $(PNR_DIR)/$(1)/3_place.odb
clock-$(1): $(PNR_DIR)/$(1)/4_clock.odb
global-route-$(1): $(PNR_DIR)/$(1)/5_1_global_route.odb
route-$(1): $(PNR_DIR)/$(1)/5_2_route.odb
eco-$(1): $(PNR_DIR)/$(1)/5_3_eco.odb
finish-$(1): $(PNR_DIR)/$(1)/final.odb
gds-$(1): $(PNR_DIR)/$(1)/final.gds

$(PNR_DIR)/$(1)/2_floorplan.inputs: $(PNR_NETLIST_$(1)) $(2) FORCE
	$$(call content_stamp,$(PNR_NETLIST_$(1)) $(PNR_SDC_$(1)) $(2) $(PNR_KIT) $(PNR_LIBRARY) \
	  flow/$(1)/setup.tcl flow/$(1)/floorplan.tcl $(wildcard flow/$(1)/pdn.tcl),$(PNR_VERSION))

$(PNR_DIR)/$(1)/2_floorplan.odb: $(PNR_DIR)/$(1)/2_floorplan.inputs
	$$(call run_pnr,$(1),floorplan,flow/$(1)/floorplan.tcl)

$(PNR_DIR)/$(1)/final.gds: $(PNR_DIR)/$(1)/final.odb $(PNR_GDS_$(1)) flow/merge_gds.py
	$$(call stream_gds,$(1),$(PNR_DIR)/$(1)/final.def,$$@.new,$(PNR_DIR)/$(1)/gds.log) \
	  || { tail -n 30 $(PNR_DIR)/$(1)/gds.log; rm -f $$@.new; exit 1; }
	mv $$@.new $$@
endef

# $(call pnr_stage,LEVEL,STAGE STAGE-BEFORE SCRIPT,MORE INPUTS)
define pnr_stage
$(PNR_DIR)/$(1)/$(word 1,$(2)).inputs: $(PNR_DIR)/$(1)/$(word 2,$(2)).odb FORCE
	$$(call content_stamp,$(PNR_DIR)/$(1)/$(word 2,$(2)).odb $(PNR_SDC_$(1)) $(PNR_TEST_SDC_$(1)) $(3) $(PNR_KIT) \
	  $(PNR_LIBRARY) $(PNR_TOOL_OPTIONS) flow/$(1)/setup.tcl flow/$(1)/$(word 3,$(2)).tcl,$(PNR_VERSION))

$(PNR_DIR)/$(1)/$(word 1,$(2)).odb: $(PNR_DIR)/$(1)/$(word 1,$(2)).inputs
	$$(call run_pnr,$(1),$(word 3,$(2)),flow/$(1)/$(word 3,$(2)).tcl)
endef

# $(call pnr_stages,LEVEL,MORE INPUTS)
pnr_stages = $(foreach stage,$(PNR_STAGES),$(eval $(call pnr_stage,$(1),$(subst :, ,$(stage)),$(strip \
  $(2) $(call pnr_base_flow,$(1),$(lastword $(subst :, ,$(stage))).tcl)))))
PNR_STAGES = 3_place:2_floorplan:place 4_clock:3_place:clock 5_1_global_route:4_clock:global_route \
             5_2_route:5_1_global_route:route 5_3_eco:5_2_route:eco final:5_3_eco:finish

PNR_INPUTS_$(PNR_TOP) = $(PARTITION_VIEW_FILES)

$(foreach level,$(PNR_LEVELS),$(eval $(call pnr_level,$(level),$(strip \
  $(PNR_INPUTS_$(level)) $(call pnr_base_flow,$(level),floorplan.tcl pdn.tcl)))))
$(foreach level,$(PNR_LEVELS),$(call pnr_stages,$(level),$(PNR_INPUTS_$(level))))


# abstract and timing views of a level, from its routed database; the partition's serve the
# top, and both levels' are handed off
# $(call pnr_views,LEVEL,MORE INPUTS)
define pnr_views
$(PNR_DIR)/$(1)/views/inputs: $(PNR_DIR)/$(1)/final.odb $(2) FORCE
	$$(call content_stamp,$(PNR_DIR)/$(1)/final.odb $(PNR_SDC_$(1)) $(2) $(PNR_KIT) \
	  $(PNR_LIBRARY) $(PNR_TOOL_OPTIONS) flow/$(1)/setup.tcl flow/$(1)/views.tcl,$(PNR_VERSION))

$(PNR_DIR)/$(1)/views/$(call pnr_module,$(1)).lef: $(PNR_DIR)/$(1)/views/inputs
	$$(call run_pnr,$(1),views/lef,flow/$(1)/views.tcl,VIEW=lef)

$(PNR_DIR)/$(1)/views/$(call pnr_module,$(1))_%.lib: $(PNR_DIR)/$(1)/views/inputs
	$$(call run_pnr,$(1),views/$$*,flow/$(1)/views.tcl,VIEW=$$*)
endef

$(foreach level,$(PNR_LEVELS),$(eval $(call pnr_views,$(level),$(strip \
  $(PNR_INPUTS_$(level)) $(call pnr_base_flow,$(level),views.tcl)))))

# A second stream of each level's DEF must equal its GDS record for record. The twin streams
# with the writer's time stamps and must see the records differ.
GDS_REPEAT_DIR = $(BUILD)/gds-repeat
GDS_RECORDS = $(PNR_PYTHON) flow/gds_records.py

.PHONY: gds-repeat gds-repeat-bad
gds-repeat: $(foreach level,$(PNR_LEVELS),$(GDS_REPEAT_DIR)/$(level).txt)

$(foreach level,$(PNR_LEVELS),$(GDS_REPEAT_DIR)/$(level).txt): $(GDS_REPEAT_DIR)/%.txt: $(PNR_DIR)/%/final.gds flow/gds_records.py
	@mkdir -p $(@D)
	$(call stream_gds,$*,$(PNR_DIR)/$*/final.def,$(@D)/$*.gds,$(@D)/$*.log) || { tail -n 30 $(@D)/$*.log; exit 1; }
	$(GDS_RECORDS) $< $(@D)/$*.gds > $@.run || { cat $@.run; exit 1; }
	sha256sum $< $(@D)/$*.gds >> $@.run
	mv $@.run $@
	@cat $@

gds-repeat-bad: $(PNR_DIR)/$(PNR_PARTITION)/final.gds flow/gds_records.py
	@mkdir -p $(GDS_REPEAT_DIR)/bad
	$(call stream_gds,$(PNR_PARTITION),$(PNR_DIR)/$(PNR_PARTITION)/final.def,$(GDS_REPEAT_DIR)/bad/$(PNR_PARTITION).gds,$(GDS_REPEAT_DIR)/bad/$(PNR_PARTITION).log,--stamp-time) \
	  || { tail -n 30 $(GDS_REPEAT_DIR)/bad/$(PNR_PARTITION).log; exit 1; }
	if $(GDS_RECORDS) $< $(GDS_REPEAT_DIR)/bad/$(PNR_PARTITION).gds > $(GDS_REPEAT_DIR)/bad/records.txt; then \
	  cat $(GDS_REPEAT_DIR)/bad/records.txt; echo "gds-repeat-bad: a stream with time stamps passed"; exit 1; \
	fi
	@grep -m 1 'DIFFER .*BGNLIB 1' $(GDS_REPEAT_DIR)/bad/records.txt \
	  || { cat $(GDS_REPEAT_DIR)/bad/records.txt; echo "gds-repeat-bad: failed for another reason"; exit 1; }
	@echo "gds-repeat-bad: the time-stamped stream differs, as it must"

# open viewer for pictures and checks of the written DEF
PNR_VIEWER = env QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -threads $(THREADS) -exit
PNR_MACRO_LEFS = $(foreach macro,$(IHP_MACROS),$(firstword $(wildcard $(PNR_PLATFORM)/lef/$(macro).lef $(IHP_REF)/sg13g2_sram/lef/$(macro).lef)))

# Layout pictures, drawn at three times the size, so that the cells show, and reduced. The
# placed levels show the pin layers, the routed ones every signal layer.
# $(call draw_layout,LEVEL,STAGE,MORE LEFS,WIDTH,LAYERS)
define draw_layout
	env PICTURE_DEF=$(PNR_DIR)/$(1)/$(2).def PICTURE_LEFS="$(PNR_MACRO_LEFS) $(3)" PICTURE_WIDTH=$(shell echo $$((3 * $(4)))) \
	  PICTURE_LAYERS="$(5)" PICTURE_FILE=$(PNR_DIR)/$(1)/$(2).png $(PNR_VIEWER) flow/picture.tcl > $(PNR_DIR)/$(1)/picture.log 2>&1
	magick $(PNR_DIR)/$(1)/$(2).png -resize $(4)x -colors 64 $@
endef

PLACED_LAYERS = Metal3 Metal4
ROUTED_LAYERS = Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2

pictures: doc/$(PNR_PARTITION)_placed.png doc/$(PNR_TOP)_placed.png doc/$(PNR_PARTITION)_routed.png doc/$(PNR_TOP)_routed.png

doc/$(PNR_PARTITION)_placed.png: $(PNR_DIR)/$(PNR_PARTITION)/3_place.odb flow/picture.tcl
	$(call draw_layout,$(PNR_PARTITION),3_place,,300,$(PLACED_LAYERS))

doc/$(PNR_TOP)_placed.png: $(PNR_DIR)/$(PNR_TOP)/3_place.odb flow/picture.tcl
	$(call draw_layout,$(PNR_TOP),3_place,$(PARTITION_VIEWS)/tile_sorter.lef,800,$(PLACED_LAYERS))

doc/$(PNR_PARTITION)_routed.png: $(PNR_DIR)/$(PNR_PARTITION)/final.odb flow/picture.tcl
	$(call draw_layout,$(PNR_PARTITION),final,,300,$(ROUTED_LAYERS))

doc/$(PNR_TOP)_routed.png: $(PNR_DIR)/$(RELEASE_TOP)/final.odb flow/picture.tcl
	$(call draw_layout,$(RELEASE_TOP),final,$(PARTITION_VIEWS)/tile_sorter.lef,800,$(ROUTED_LAYERS))

# $(call check_floorplan,LEVEL,FLOW FOLDER) holds a placed level and the settings in that folder
# to the floorplan and scan targets
define check_floorplan
env CHECK_LEVEL=$(1) CHECK_FLOW=$(2) CHECK_DIR=$(PNR_DIR) CHECK_NETLIST=$(PNR_NETLIST_$(1)) \
  CHECK_LEFS="$(PNR_MACRO_LEFS) $(PARTITION_VIEWS)/tile_sorter.lef" $(PNR_VIEWER) flow/check_floorplan.tcl
endef

check-floorplan: $(foreach level,$(PNR_LEVELS),$(PNR_DIR)/$(level)/3_place.odb)
	$(call check_floorplan,$(PNR_PARTITION),flow)
	$(call check_floorplan,$(PNR_TOP),flow)

# one level alone
$(foreach level,$(PNR_LEVELS),check-floorplan-$(level)): check-floorplan-%: $(PNR_DIR)/%/3_place.odb
	$(call check_floorplan,$*,flow)

# the check must fail on a copy of the partition's settings with the routing raised to TopMetal2
check-floorplan-bad: $(PNR_DIR)/$(PNR_PARTITION)/3_place.odb
	rm -rf $(PNR_DIR)/check-bad
	mkdir -p $(PNR_DIR)/check-bad
	cp -r flow $(PNR_DIR)/check-bad/
	sed -i 's/^set max_routing_layer .*/set max_routing_layer TopMetal2/' $(PNR_DIR)/check-bad/flow/tile_sorter/setup.tcl
	if $(call check_floorplan,$(PNR_PARTITION),$(PNR_DIR)/check-bad/flow); then \
	  echo "check-floorplan-bad: the check passed a bad setting"; exit 1; \
	else \
	  echo "check-floorplan-bad: the check failed on the bad setting, as it must"; \
	fi

# Every output port's last driver within 50 um of its pin, on both levels of a stage's layout.
# Each clock gate's distance to its registers is listed too.
DRIVER_STAGE ?= final
DRIVER_DIR = $(PNR_DIR)/driver-distance$(PART)
# $(call driver_distance,LEVEL,DEF)
# Gate moves in the clock stage are listed once the layout has passed it.
driver_distance = $(PNR_PYTHON) flow/driver_distance.py --level $(1) --def $(2) --lef $(PNR_LEFS_$(1)) \
  $(if $(filter 2_floorplan 3_place,$(DRIVER_STAGE)),,--moved $(PNR_DIR)/$(1)/3_place.def $(PNR_DIR)/$(1)/4_clock.def)

.PHONY: driver-distance driver-distance-$(PNR_PARTITION) driver-distance-bad
driver-distance: $(PNR_DIR)/$(PNR_PARTITION)/$(DRIVER_STAGE).odb $(PNR_DIR)/$(RELEASE_TOP)/$(DRIVER_STAGE).odb
	@mkdir -p $(DRIVER_DIR)
	status=0; \
	$(call driver_distance,$(PNR_PARTITION),$(PNR_DIR)/$(PNR_PARTITION)/$(DRIVER_STAGE).def) > $(DRIVER_DIR)/$(PNR_PARTITION).txt || status=1; \
	$(call driver_distance,$(PNR_TOP),$(PNR_DIR)/$(RELEASE_TOP)/$(DRIVER_STAGE).def) > $(DRIVER_DIR)/$(PNR_TOP).txt || status=1; \
	cat $(DRIVER_DIR)/$(PNR_PARTITION).txt $(DRIVER_DIR)/$(PNR_TOP).txt | grep -E ' far$$|^driver_distance|^clock gates'; \
	exit $$status

# the partition alone, for a build that has not laid out the top
driver-distance-$(PNR_PARTITION): $(PNR_DIR)/$(PNR_PARTITION)/$(DRIVER_STAGE).odb
	@mkdir -p $(DRIVER_DIR)
	status=0; \
	$(call driver_distance,$(PNR_PARTITION),$(PNR_DIR)/$(PNR_PARTITION)/$(DRIVER_STAGE).def) > $(DRIVER_DIR)/$(PNR_PARTITION).txt || status=1; \
	grep -E ' far$$|^driver_distance|^clock gates' $(DRIVER_DIR)/$(PNR_PARTITION).txt; \
	exit $$status

# the check must fail on a copy of the partition's layout with the driver of stat_stall 500 um
# south of its place
driver-distance-bad: $(PNR_DIR)/$(PNR_PARTITION)/$(DRIVER_STAGE).odb
	@mkdir -p $(DRIVER_DIR)/bad
	driver=$$($(call driver_distance,$(PNR_PARTITION),$(PNR_DIR)/$(PNR_PARTITION)/$(DRIVER_STAGE).def) \
	  | awk '$$1 == "port" && $$2 == "stat_stall" {print $$4}'); \
	test -n "$$driver" || { echo "driver-distance-bad: no driver of stat_stall"; exit 1; }; \
	awk -v name="$$driver" '$$1 == "-" && $$2 == name && !done {sub(/\( [0-9]+ [0-9]+ \)/, "( " $$(NF-4) " " $$(NF-3) - 500000 " )"); done = 1} {print}' \
	  $(PNR_DIR)/$(PNR_PARTITION)/$(DRIVER_STAGE).def > $(DRIVER_DIR)/bad/$(PNR_PARTITION).def; \
	! cmp -s $(PNR_DIR)/$(PNR_PARTITION)/$(DRIVER_STAGE).def $(DRIVER_DIR)/bad/$(PNR_PARTITION).def \
	  || { echo "driver-distance-bad: the driver was not moved"; exit 1; }; \
	if $(call driver_distance,$(PNR_PARTITION),$(DRIVER_DIR)/bad/$(PNR_PARTITION).def) > $(DRIVER_DIR)/bad/result.txt; then \
	  echo "driver-distance-bad: the check passed a driver 500 um from its pin"; exit 1; \
	fi; \
	grep -m 1 "^port stat_stall driver $$driver .* far$$" $(DRIVER_DIR)/bad/result.txt \
	  || { tail -n 3 $(DRIVER_DIR)/bad/result.txt; echo "driver-distance-bad: failed for another reason"; exit 1; }
	@echo "driver-distance-bad: the moved driver was found, as it must"

# Slew at chosen pins and ports of a routed level (SLEW_LEVEL, SLEW_DB, SLEW_PINS, SLEW_PORTS),
# for a record. The output ports carry 20 fF.
SLEW_LEVEL ?= $(PNR_TOP)
SLEW_DB ?= $(PNR_DIR)/$(SLEW_LEVEL)/final.odb
.PHONY: pin-slews
pin-slews: $(SLEW_DB)
	@mkdir -p $(PNR_DIR)/pin-slews
	$(call run_pnr,pin-slews,$(SLEW_LEVEL),flow/pin_slews.tcl,SLEW_LEVEL=$(SLEW_LEVEL) SLEW_DB=$(SLEW_DB) SLEW_PINS="$(SLEW_PINS)" SLEW_PORTS="$(SLEW_PORTS)" PNR_NETLIST=$(PNR_NETLIST_$(SLEW_LEVEL)) PNR_SDC=$(PNR_SDC_$(SLEW_LEVEL)))
	@grep '^slew' $(PNR_DIR)/pin-slews/$(SLEW_LEVEL).log

# Each bucket bank's clock offset ahead of its read registers and the worst slack into its
# pins, setup at the slow corner and hold at the fast one, on the partition's sign-off
# parasitics, for a record.
BANK_SIGNOFF_DIR ?= $(BUILD)/signoff
BANK_SPEF_slow = slow_1p08V_125C
BANK_SPEF_fast = fast_1p32V_m40C
bank_clocks = BANK_LEVEL=$(PNR_PARTITION) BANK_CORNER=$(1) BANK_DB=$(PNR_DIR)/$(PNR_PARTITION)/final.odb \
  BANK_SPEF=$(BANK_SIGNOFF_DIR)/$(PNR_PARTITION)/parasitics/$(BANK_SPEF_$(1)).spef \
  PNR_NETLIST=$(PNR_NETLIST_$(PNR_PARTITION)) PNR_SDC=$(PNR_SDC_$(PNR_PARTITION))
.PHONY: bank-clocks
bank-clocks: $(PNR_DIR)/$(PNR_PARTITION)/final.odb
	@mkdir -p $(PNR_DIR)/bank-clocks$(PART)
	$(call run_pnr,bank-clocks$(PART),slow,flow/bank_clocks.tcl,$(call bank_clocks,slow))
	$(call run_pnr,bank-clocks$(PART),fast,flow/bank_clocks.tcl,$(call bank_clocks,fast))
	@grep -h '^bank' $(PNR_DIR)/bank-clocks$(PART)/slow.log $(PNR_DIR)/bank-clocks$(PART)/fast.log

# CI: the partition through global placement, failing on an unconstrained endpoint, a constraint
# that matches nothing, an illegal macro or an unconnected supply
flow-check: $(PNR_DIR)/$(PNR_PARTITION)/3_place.odb
	$(call run_pnr,$(PNR_PARTITION),flow_check,flow/check_flow.tcl,CHECK_LEVEL=$(PNR_PARTITION) CHECK_STAGE=3_place)

endif
