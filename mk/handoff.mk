# hand-off views of both levels for chip integration: GDS, routed DEF, abstract, timing views,
# netlist, extracted parasitics at the three corners, the constraints of every mode and the
# spare cells, with the memory and clock-cell map beside them and a manifest of them all
HANDOFF_DIR = $(BUILD)/handoff$(PART)
HANDOFF_CORNERS = slow typ fast

# Each part hands off its own layouts of both levels: the base release 2.8, the derivative
# release 3.5.
HANDOFF_RELEASE = $(if $(PART),3.5,2.8)
HANDOFF_FOLDER_tile_sorter$(PART) = $(PNR_DIR)/tile_sorter$(PART)
HANDOFF_FOLDER_ers_top$(PART) = $(PNR_DIR)/$(RELEASE_TOP)

# The derivative's levels hand off the base's cells, so every file of a level is named after its
# module, and the manifest names the part.
handoff_cell = $(patsubst %$(PART),%,$(1))

# $(call handoff_files,LEVEL)
handoff_files = $(HANDOFF_FOLDER_$(1))/final.gds $(HANDOFF_FOLDER_$(1))/final.def $(HANDOFF_FOLDER_$(1))/final.v \
                $(HANDOFF_FOLDER_$(1))/views/$(call handoff_cell,$(1)).lef \
                $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_FOLDER_$(1))/views/$(call handoff_cell,$(1))_$(corner).lib) \
                $(PNR_SDC_$(1)) $(PNR_TEST_SDC_$(1))

# The manifest names the part's grades and the verdicts of its sign-off runs, and stops unless
# each handed-off DEF and GDS is the file that those runs read.
HANDOFF_MANIFEST = $(PNR_PYTHON) flow/handoff_manifest.py
handoff_part = $(or $(PART),_base)
HANDOFF_GRADES = --release $(HANDOFF_RELEASE) $(HANDOFF_GRADES$(handoff_part))
HANDOFF_GRADES_base = --grade 125mhz designs/ers_top.json --grade 115mhz designs/ers_top_115mhz.json
HANDOFF_GRADES_hd = --part hd --grade 115mhz designs/ers_top_hd.json
HANDOFF_RUNS = $(HANDOFF_RUNS$(handoff_part))
HANDOFF_RUNS_base = tile_sorter ers_top tile_sorter_115mhz ers_top_115mhz
HANDOFF_RUNS_hd = tile_sorter_hd ers_top_hd

# $(call handoff_manifest,HAND-OFF FOLDER,OUTPUT)
handoff_manifest = $(HANDOFF_MANIFEST) --handoff $(1) $(HANDOFF_GRADES) \
  $(foreach run,$(HANDOFF_RUNS),--run $(SIGNOFF_DIR)/$(run) $(SIGNOFF_DIR)/$(run).log) \
  $(foreach level,$(PNR_LEVELS),$(foreach kind,def gds,--signed $(HANDOFF_FOLDER_$(level))/final.$(kind) \
    $(1)/$(call handoff_cell,$(level))/$(call handoff_cell,$(level)).$(kind))) \
  --out $(2)

.PHONY: handoff handoff-manifest-bad
handoff: $(foreach level,$(PNR_LEVELS),$(call handoff_files,$(level)) $(HANDOFF_FOLDER_$(level))/spare_inventory.txt) cell-map
	rm -rf $(HANDOFF_DIR)
	$(foreach level,$(PNR_LEVELS),$(call handoff_level,$(level),$(call handoff_cell,$(level)))) true
	cp $(CELL_MAP) $(HANDOFF_DIR)/
	$(call handoff_manifest,$(HANDOFF_DIR),$(HANDOFF_DIR)/manifest.txt)
	ls -l $(HANDOFF_DIR) $(HANDOFF_DIR)/*/

# $(call handoff_level,LEVEL,CELL) copies one level's files under the name of its cell
define handoff_level
mkdir -p $(HANDOFF_DIR)/$(2) && \
	  cp $(call handoff_files,$(1)) $(HANDOFF_DIR)/$(2)/ && \
	  cp $(HANDOFF_FOLDER_$(1))/spare_inventory.txt $(HANDOFF_DIR)/$(2)/$(2)_spare_cells.txt && \
	  $(foreach corner,$(HANDOFF_CORNERS),cp $(HANDOFF_FOLDER_$(1))/final_$(corner).spef $(HANDOFF_DIR)/$(2)/$(2)_$(corner).spef &&) \
	  $(foreach kind,gds def v,mv $(HANDOFF_DIR)/$(2)/final.$(kind) $(HANDOFF_DIR)/$(2)/$(2).$(kind) &&)
endef

# the manifest must stop on a hand-off whose partition GDS has one byte changed
handoff-manifest-bad: handoff
	rm -rf $(HANDOFF_DIR)-bad
	cp -r $(HANDOFF_DIR) $(HANDOFF_DIR)-bad
	rm $(HANDOFF_DIR)-bad/manifest.txt
	$(PNR_PYTHON) -c 'import sys; data = bytearray(open(sys.argv[1], "rb").read()); data[len(data) // 2] ^= 0xff; open(sys.argv[1], "wb").write(data)' \
	  $(HANDOFF_DIR)-bad/tile_sorter/tile_sorter.gds
	if $(call handoff_manifest,$(HANDOFF_DIR)-bad,$(HANDOFF_DIR)-bad/manifest.txt) > $(HANDOFF_DIR)-bad/manifest.log 2>&1; then \
	  cat $(HANDOFF_DIR)-bad/manifest.log; echo "handoff-manifest-bad: the manifest passed a changed GDS"; exit 1; \
	fi
	@grep -m 1 'tile_sorter.gds is not the .*final.gds that tile_sorter$(PART) signed' $(HANDOFF_DIR)-bad/manifest.log \
	  || { cat $(HANDOFF_DIR)-bad/manifest.log; echo "handoff-manifest-bad: failed for another reason"; exit 1; }
	@echo "handoff-manifest-bad: the manifest stopped on the changed GDS, as it must"

# spare cells of each level in its final layout: instance, cell, place, cluster and state
SPARE_SCRIPT = flow/spare_inventory.tcl
SPARE_LEFS_tile_sorter$(PART) = $(PNR_MACRO_LEFS)
SPARE_LEFS_ers_top$(PART) = $(PNR_MACRO_LEFS) $(PARTITION_VIEWS)/tile_sorter.lef
# $(call spare_inventory,LEVEL,DEF,OUTPUT,LOG)
spare_inventory = env SPARE_LEVEL=$(1) SPARE_DEF=$(2) SPARE_INVENTORY=$(3) SPARE_LEFS="$(SPARE_LEFS_$(1))" \
  $(PNR_VIEWER) $(SPARE_SCRIPT) > $(4) 2>&1

.PHONY: spare-inventory spare-inventory-bad
spare-inventory: $(foreach level,$(PNR_LEVELS),$(PNR_DIR)/$(level)/spare_inventory.txt)

$(foreach level,$(PNR_LEVELS),$(PNR_DIR)/$(level)/spare_inventory.txt): $(PNR_DIR)/%/spare_inventory.txt: \
  $(PNR_DIR)/%/final.odb $(SPARE_SCRIPT) flow/lib/common.tcl
	$(call spare_inventory,$*,$(PNR_DIR)/$*/final.def,$@.new,$(PNR_DIR)/$*/spare_inventory.log) \
	  || { tail -n 20 $(PNR_DIR)/$*/spare_inventory.log; rm -f $@.new; exit 1; }
	mv $@.new $@
	@head -n 2 $@

$(PNR_DIR)/ers_top$(PART)/spare_inventory.txt: $(PARTITION_VIEW_FILES)

# the inventory must fail on a copy of the partition's final layout with its first spare unplaced
SPARE_BAD_DIR = $(PNR_DIR)/spare-bad$(PART)
spare-inventory-bad: $(PNR_DIR)/tile_sorter$(PART)/final.odb $(SPARE_SCRIPT)
	rm -rf $(SPARE_BAD_DIR)
	mkdir -p $(SPARE_BAD_DIR)
	sed '0,/^\( *- spare_c[^ ]* [^ ]*\) + [A-Z]* ( [0-9-]* [0-9-]* ) [A-Z]* ;/s//\1 + UNPLACED ;/' \
	  $(PNR_DIR)/tile_sorter$(PART)/final.def > $(SPARE_BAD_DIR)/final.def
	@cmp -s $(PNR_DIR)/tile_sorter$(PART)/final.def $(SPARE_BAD_DIR)/final.def \
	  && { echo "spare-inventory-bad: no spare cell to unplace"; exit 1; } || true
	if $(call spare_inventory,tile_sorter$(PART),$(SPARE_BAD_DIR)/final.def,$(SPARE_BAD_DIR)/spare_inventory.txt,$(SPARE_BAD_DIR)/spare_inventory.log); then \
	  echo "spare-inventory-bad: the inventory passed a spare that is not placed"; exit 1; \
	fi
	@grep -m 1 'spare_inventory: spare_.* is not placed' $(SPARE_BAD_DIR)/spare_inventory.log \
	  || { tail -n 20 $(SPARE_BAD_DIR)/spare_inventory.log; echo "spare-inventory-bad: failed for another reason"; exit 1; }
	@echo "spare-inventory-bad: the inventory failed on the unplaced spare, as it must"

# memory and clock-cell map of both kits, generated from the wrappers; the committed copy
# must equal a fresh one
CELL_MAP = doc/cell_map.rst
CELL_MAP_SCRIPT = doc/cell_map.py
CELL_MAP_DIR = $(BUILD)/cell_map
CELL_MAP_INPUTS = $(wildcard rtl/*.v rtl/ihp/*.v rtl/sky130/*.v rtl/ihp/hd/*.v rtl/sky130/hd/*.v) doc/plan.rst $(CELL_MAP_SCRIPT)
# $(call cell_map,WRAPPER FOLDER,OUTPUT)
cell_map = $(PYTHON) $(CELL_MAP_SCRIPT) --ihp $(1)/ihp --sky130 $(1)/sky130 --rtl rtl --plan doc/plan.rst --out $(2)

.PHONY: cell-map cell-map-bad
cell-map: $(CELL_MAP_DIR)/cell_map.rst
	@diff -u $(CELL_MAP) $< || { echo "cell-map: $(CELL_MAP) differs from the wrappers; copy $< over it"; exit 1; }
	@echo "cell-map: $(CELL_MAP) matches the wrappers"

$(CELL_MAP_DIR)/cell_map.rst: $(CELL_MAP_INPUTS)
	@mkdir -p $(@D)
	$(call cell_map,rtl,$@.new) > $(@D)/cell_map.log || { cat $(@D)/cell_map.log; rm -f $@.new; exit 1; }
	mv $@.new $@

# the wrappers with the sky130 clock mux taken away
cell-map-bad: $(CELL_MAP_INPUTS)
	rm -rf $(CELL_MAP_DIR)/bad
	mkdir -p $(CELL_MAP_DIR)/bad
	cp -r rtl/ihp rtl/sky130 $(CELL_MAP_DIR)/bad/
	rm $(CELL_MAP_DIR)/bad/sky130/clock_mux.v
	! $(call cell_map,$(CELL_MAP_DIR)/bad,$(CELL_MAP_DIR)/bad/cell_map.rst) > $(CELL_MAP_DIR)/bad/cell_map.log
	@grep -m 1 '^CELL MAP ERROR clock_mux: .* missing from' $(CELL_MAP_DIR)/bad/cell_map.log \
	  || { cat $(CELL_MAP_DIR)/bad/cell_map.log; echo "cell-map-bad: the missing wrapper was not found"; exit 1; }

# Flat arrivals of the core and AXI clocks at the fast corner, which the chip balances its own
# tree against together with the slow corner's of flat-clock. The limits are the slow corner's.
HANDOFF_CLOCK_SESSION = $(FLAT_DIR)/timing/func_fast_clock

.PHONY: handoff-clock
handoff-clock: $(FLAT_DIR)/clock_fast.txt

$(HANDOFF_CLOCK_SESSION).tsv: $(FLAT_TOP_NETLIST) $(FLAT_PARTITION_NETLIST) $(FLAT_SDC_func) $(FLAT_SCRIPT) \
    $(FLAT_TOP_SPEF_DIR)/$(FLAT_CORNER_fast).spef $(FLAT_PARTITION_SPEF_DIR)/$(FLAT_CORNER_fast).spef
	$(call flat_session,$(HANDOFF_CLOCK_SESSION),func,fast,$(FLAT_PARTITION_NETLIST),FLAT_CLOCKS="$(FLAT_CLOCK) $(FLAT_RELATED_CLOCKS)")

$(FLAT_DIR)/clock_fast.txt: $(HANDOFF_CLOCK_SESSION).tsv $(FLAT_REPORT)
	$(PYTHON) $(FLAT_REPORT) clock $< --clock $(FLAT_CLOCK) --related $(FLAT_RELATED_CLOCKS) \
	  --max-insertion $(FLAT_MAX_INSERTION_NS) --max-skew $(FLAT_MAX_SKEW_NS) > $@.run || { cat $@.run; exit 1; }
	mv $@.run $@
	@cat $@
