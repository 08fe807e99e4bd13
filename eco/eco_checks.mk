# mk/eco_checks.mk of release 2.3, which runs at commit 91db957 and is not included since release 2.4
ifndef eco_checks_settings
eco_checks_settings := mk/eco_checks.mk
include mk/pnr.mk
include mk/flat.mk
include mk/checks.mk

# The project's own checks of release 2.2's make signoff, repeated on the changed top of release
# 2.3 with release 2.2's partition. Each runs the base's rules with RELEASE_TOP naming the changed
# layout and with folders of its own, so that the base's results stay beside them.
ECO_TOP = ers_top_eco
ECO_TOP_DIR = $(PNR_DIR)/$(ECO_TOP)
ECO_CHECK_DIR = $(BUILD)/eco-checks
# folder of the sign-off runs whose parasitics and current maps the checks read
ECO_SIGNOFF_DIR ?= $(SIGNOFF_DIR)
ECO_GRADE_115MHZ = FLAT_PERIOD_NS=8.70 GRADE_RUNS=_115mhz

ECO_CHECK_SETTINGS = RELEASE_TOP=$(ECO_TOP) FLAT_SIGNOFF_DIR=$(ECO_SIGNOFF_DIR) CHECKS_DIR=$(ECO_CHECK_DIR)/checks \
  FLAT_DIR=$(ECO_CHECK_DIR)/flat ANTENNA_DIR=$(ECO_CHECK_DIR)/antenna DRIVER_DIR=$(ECO_CHECK_DIR)/driver-distance \
  PIN_DIR=$(ECO_CHECK_DIR)/pin-check EM_BAD_LEVEL=$(ECO_TOP) \
  PIN_TWIN_LEVEL=$(PNR_TOP) PIN_TWIN_SOURCE=$(ECO_TOP_DIR)/final.def POWER_SIGNOFF_DIR=$(ECO_SIGNOFF_DIR)
eco_make = $(MAKE) --no-print-directory $(ECO_CHECK_SETTINGS)

# every step, in the order of the base's, each twin after its check
ECO_CHECK_STEPS = eco-xcheck eco-xcheck-bad eco-scan-check eco-scan-check-bad eco-compare-reference eco-compare-reference-bad \
  eco-flat-timing eco-flat-timing-115mhz eco-flat-timing-bad eco-flat-clock eco-flat-clock-bad eco-handoff-clock \
  eco-em-check eco-em-check-115mhz eco-em-check-bad eco-supply-pins eco-supply-pins-115mhz eco-supply-pins-bad \
  eco-antenna-strict eco-antenna-strict-bad eco-gds-repeat eco-gds-repeat-bad eco-gds-layers eco-gds-layers-bad \
  eco-driver-distance eco-driver-distance-bad eco-pin-check eco-pin-check-bad eco-spare-inventory eco-spare-inventory-bad \
  eco-abstract eco-class-reports eco-equiv eco-equiv-bad eco-sim eco-sim-netlist eco-mutants eco-mutants-bad \
  eco-check-bad eco-arrivals eco-arrivals-bad eco-hops eco-hops-bad

# Each step runs whatever the steps before it gave, so that one pass records every verdict, and
# the target fails at the end if any step failed.
.PHONY: eco-checks $(ECO_CHECK_STEPS)
eco-checks:
	@test -z "$(PART)" || { echo "eco-checks: the changed top is the base's (PART=$(PART))"; exit 1; }
	@mkdir -p $(ECO_CHECK_DIR)
	@rm -f $(ECO_CHECK_DIR)/verdicts.txt
	@for step in $(ECO_CHECK_STEPS); do \
	  start=$$(date +%s); \
	  if $(MAKE) --no-print-directory $$step > $(ECO_CHECK_DIR)/$$step.log 2>&1; then \
	    verdict=PASS; \
	  else \
	    verdict=FAIL; tail -n 15 $(ECO_CHECK_DIR)/$$step.log; \
	  fi; \
	  echo "$$verdict $$step ($$(( $$(date +%s) - start )) s)" | tee -a $(ECO_CHECK_DIR)/verdicts.txt; \
	done
	@echo "eco-checks: $$(grep -c '^PASS' $(ECO_CHECK_DIR)/verdicts.txt) passed, $$(grep -c '^FAIL' $(ECO_CHECK_DIR)/verdicts.txt) failed"
	@! grep -q '^FAIL' $(ECO_CHECK_DIR)/verdicts.txt

# The four-state check of the changed netlist, which also reads EVENT_FLAGS, is make eco-xcheck
# (mk/eco_bench.mk) with its twin.

# Scan shift through all 20 chains, flushed for the longest chain of the changed netlist. The
# lengths that the shift measures must equal the chains traced in the changed netlist, and
# release 2.2's are listed beside them.
ECO_SCAN_DIR = $(ECO_CHECK_DIR)/scan
SCAN_CHAINS = $(PYTHON) flow/scan_chains.py
# $(call scan_trace,TOP NETLIST)
scan_trace = $(SCAN_CHAINS) trace --netlist $(1) --module ers_top --partition tile_sorter=$(PNR_DIR)/$(PNR_PARTITION)/final.v

$(ECO_SCAN_DIR)/chains.txt: $(ECO_TOP_DIR)/final.odb $(PNR_DIR)/$(PNR_PARTITION)/final.odb flow/scan_chains.py
	@mkdir -p $(@D)
	$(call scan_trace,$(ECO_TOP_DIR)/final.v) > $@.new || { cat $@.new; exit 1; }
	mv $@.new $@

$(ECO_SCAN_DIR)/base_chains.txt: $(ECO_BASE)/final.odb $(PNR_DIR)/$(PNR_PARTITION)/final.odb flow/scan_chains.py
	@mkdir -p $(@D)
	$(call scan_trace,$(ECO_BASE)/final.v) > $@.new || { cat $@.new; exit 1; }
	mv $@.new $@

eco_scan_length = SCAN_MAX_LENGTH=$$(( $$(awk '$$1 == "longest" {print $$2}' $(ECO_SCAN_DIR)/chains.txt) + $(SCAN_LENGTH_MARGIN) ))

eco-scan-check: $(ECO_SCAN_DIR)/chains.txt $(ECO_SCAN_DIR)/base_chains.txt
	$(eco_make) $(eco_scan_length) $(ECO_CHECK_DIR)/checks/scan/ers_top.log
	$(SCAN_CHAINS) compare --traced $(ECO_SCAN_DIR)/chains.txt --measured $(ECO_CHECK_DIR)/checks/scan/ers_top.log \
	  --before $(ECO_SCAN_DIR)/base_chains.txt > $(ECO_SCAN_DIR)/lengths.txt || { cat $(ECO_SCAN_DIR)/lengths.txt; exit 1; }
	@cat $(ECO_SCAN_DIR)/lengths.txt

# The shift must fail with chain 0 expected one flop longer, and the comparison must fail on a
# traced chain 0 one flop longer than the shift found.
eco-scan-check-bad: $(ECO_SCAN_DIR)/chains.txt
	$(eco_make) $(eco_scan_length) $(ECO_CHECK_DIR)/checks/scan/ers_top-bad.log
	@mkdir -p $(ECO_SCAN_DIR)/bad
	awk '$$1 == "chain" && $$2 == 0 { $$4 = ($$4 + 1) ":" } { print }' $(ECO_SCAN_DIR)/chains.txt > $(ECO_SCAN_DIR)/bad/chains.txt
	! $(SCAN_CHAINS) compare --traced $(ECO_SCAN_DIR)/bad/chains.txt --measured $(ECO_CHECK_DIR)/checks/scan/ers_top.log \
	  > $(ECO_SCAN_DIR)/bad/lengths.txt
	@grep -m 1 '^SCAN LENGTH ERROR chain 0:' $(ECO_SCAN_DIR)/bad/lengths.txt \
	  || { cat $(ECO_SCAN_DIR)/bad/lengths.txt; echo "eco-scan-check-bad: the longer chain was not found"; exit 1; }

# The sky130 reference is the unchanged base RTL's netlist. The locked tests never address the
# new register, so their streams and latency lines must stay identical.
eco-compare-reference:
	$(eco_make) compare-reference

eco-compare-reference-bad:
	$(eco_make) compare-reference-bad

# flat timing with release 2.2's partition at both grades, and the clock targets
eco-flat-timing:
	$(eco_make) flat-timing

eco-flat-timing-115mhz:
	$(eco_make) flat-timing FLAT_DIR=$(ECO_CHECK_DIR)/flat-115mhz $(ECO_GRADE_115MHZ)

eco-flat-timing-bad:
	$(eco_make) flat-timing-bad

eco-flat-clock:
	$(eco_make) flat-clock

eco-flat-clock-bad:
	$(eco_make) flat-clock-bad

eco-handoff-clock:
	$(eco_make) handoff-clock

# supply grid of the changed top with the current maps of its own runs; the twin's planted
# current is in the changed top's map
eco-em-check:
	$(eco_make) em-check

eco-em-check-115mhz:
	$(eco_make) em-check FLAT_DIR=$(ECO_CHECK_DIR)/flat-115mhz $(ECO_GRADE_115MHZ)

eco-em-check-bad:
	$(eco_make) em-check-bad

eco-supply-pins:
	$(eco_make) supply-pins

eco-supply-pins-115mhz:
	$(eco_make) supply-pins FLAT_DIR=$(ECO_CHECK_DIR)/flat-115mhz $(ECO_GRADE_115MHZ)

eco-supply-pins-bad:
	$(eco_make) supply-pins-bad

eco-antenna-strict:
	$(eco_make) antenna-strict

eco-antenna-strict-bad:
	$(eco_make) antenna-strict-bad

# A second stream of the changed DEF must equal its GDS record for record. The twin streams
# with the writer's time stamps.
ECO_REPEAT_DIR = $(ECO_CHECK_DIR)/gds-repeat

.PHONY: eco-gds-repeat eco-gds-repeat-bad
eco-gds-repeat: $(ECO_REPEAT_DIR)/$(ECO_TOP).txt

$(ECO_REPEAT_DIR)/$(ECO_TOP).txt: $(ECO_TOP_DIR)/final.gds flow/gds_records.py
	@mkdir -p $(@D)
	$(call stream_gds,$(PNR_TOP),$(ECO_TOP_DIR)/final.def,$(@D)/$(ECO_TOP).gds,$(@D)/$(ECO_TOP).log) \
	  || { tail -n 30 $(@D)/$(ECO_TOP).log; exit 1; }
	$(GDS_RECORDS) $< $(@D)/$(ECO_TOP).gds > $@.run || { cat $@.run; exit 1; }
	sha256sum $< $(@D)/$(ECO_TOP).gds >> $@.run
	mv $@.run $@
	@cat $@

eco-gds-repeat-bad: $(ECO_TOP_DIR)/final.gds flow/gds_records.py
	@mkdir -p $(ECO_REPEAT_DIR)/bad
	$(call stream_gds,$(PNR_TOP),$(ECO_TOP_DIR)/final.def,$(ECO_REPEAT_DIR)/bad/$(ECO_TOP).gds,$(ECO_REPEAT_DIR)/bad/$(ECO_TOP).log,--stamp-time) \
	  || { tail -n 30 $(ECO_REPEAT_DIR)/bad/$(ECO_TOP).log; exit 1; }
	if $(GDS_RECORDS) $< $(ECO_REPEAT_DIR)/bad/$(ECO_TOP).gds > $(ECO_REPEAT_DIR)/bad/records.txt; then \
	  cat $(ECO_REPEAT_DIR)/bad/records.txt; echo "eco-gds-repeat-bad: a stream with time stamps passed"; exit 1; \
	fi
	@grep -m 1 'DIFFER .*BGNLIB 1' $(ECO_REPEAT_DIR)/bad/records.txt \
	  || { cat $(ECO_REPEAT_DIR)/bad/records.txt; echo "eco-gds-repeat-bad: failed for another reason"; exit 1; }
	@echo "eco-gds-repeat-bad: the time-stamped stream differs, as it must"

# The layers whose shapes differ from release 2.2's top. A change in metal may touch only the
# metal and via layers. The twin streams the changed DEF with one spare cell moved by a site.
ECO_LAYERS_DIR = $(ECO_CHECK_DIR)/gds-layers
GDS_LAYERS = $(PNR_PYTHON) flow/gds_layers.py --top ers_top --map $(PNR_PLATFORM)/sg13g2.map --properties $(PNR_PLATFORM)/sg13g2.lyp
ECO_LAYERS_BAD_CELL = spare_c00_inv_1
ECO_LAYERS_BAD_STEP_UM = 0.48

.PHONY: eco-gds-layers eco-gds-layers-bad
eco-gds-layers: $(ECO_LAYERS_DIR)/layers.txt

$(ECO_LAYERS_DIR)/layers.txt: $(ECO_BASE)/final.gds $(ECO_TOP_DIR)/final.gds flow/gds_layers.py
	@mkdir -p $(@D)
	$(GDS_LAYERS) $(ECO_BASE)/final.gds $(ECO_TOP_DIR)/final.gds > $@.run || { cat $@.run; exit 1; }
	mv $@.run $@
	@cat $@

$(ECO_LAYERS_DIR)/bad/ers_top.def: $(ECO_TOP_DIR)/final.odb
	@mkdir -p $(@D)
	awk -v name=$(ECO_LAYERS_BAD_CELL) -v step=$(ECO_LAYERS_BAD_STEP_UM) '$$1 == "UNITS" { units = $$4 } \
	  !done && $$1 == "-" && $$2 == name { moved = sub(/\( -?[0-9]+ /, "( " $$(NF - 4) + int(step * units + 0.5) " "); done = 1 } \
	  { print } END { exit !moved }' $(ECO_TOP_DIR)/final.def > $@.new
	mv $@.new $@

$(ECO_LAYERS_DIR)/bad/ers_top.gds: $(ECO_LAYERS_DIR)/bad/ers_top.def $(PNR_GDS_$(PNR_TOP)) flow/merge_gds.py
	$(call stream_gds,$(PNR_TOP),$<,$@.new,$(@D)/gds.log) || { tail -n 30 $(@D)/gds.log; rm -f $@.new; exit 1; }
	mv $@.new $@

eco-gds-layers-bad: $(ECO_LAYERS_DIR)/bad/ers_top.gds flow/gds_layers.py
	! $(GDS_LAYERS) $(ECO_BASE)/final.gds $< > $(ECO_LAYERS_DIR)/bad/layers.txt
	@grep -m 1 '^layer 1/0 .* base: ' $(ECO_LAYERS_DIR)/bad/layers.txt && grep -m 1 '^GDS LAYERS FAIL' $(ECO_LAYERS_DIR)/bad/layers.txt \
	  || { cat $(ECO_LAYERS_DIR)/bad/layers.txt; echo "eco-gds-layers-bad: the moved cell was not found"; exit 1; }

# Every output port of the changed top keeps its driver within the bound, and each port's
# driver, cell and distance are release 2.2's.
ECO_DRIVER_DIR = $(ECO_CHECK_DIR)/driver-distance
ECO_DRIVER_BAD_PORT = out_valid
ECO_DRIVER_BAD_STEP_UM = 10
driver_ports = awk '$$1 == "port"' $(1)

.PHONY: eco-driver-distance eco-driver-distance-bad
eco-driver-distance: $(ECO_DRIVER_DIR)/base_$(PNR_TOP).txt
	$(eco_make) driver-distance
	$(call driver_ports,$(ECO_DRIVER_DIR)/base_$(PNR_TOP).txt) > $(ECO_DRIVER_DIR)/base_ports.txt
	$(call driver_ports,$(ECO_DRIVER_DIR)/$(PNR_TOP).txt) > $(ECO_DRIVER_DIR)/ports.txt
	@test -s $(ECO_DRIVER_DIR)/ports.txt || { echo "eco-driver-distance: no port lines"; exit 1; }
	@diff $(ECO_DRIVER_DIR)/base_ports.txt $(ECO_DRIVER_DIR)/ports.txt > $(ECO_DRIVER_DIR)/moves.txt \
	  || { cat $(ECO_DRIVER_DIR)/moves.txt; echo "eco-driver-distance: output port drivers differ from release 2.2's"; exit 1; }
	@echo "eco-driver-distance: the $$(wc -l < $(ECO_DRIVER_DIR)/ports.txt) output ports keep release 2.2's drivers"

$(ECO_DRIVER_DIR)/base_$(PNR_TOP).txt: $(ECO_BASE)/final.odb flow/driver_distance.py
	@mkdir -p $(@D)
	$(call driver_distance,$(PNR_TOP),$(ECO_BASE)/final.def) > $@.new || { tail -n 3 $@.new; exit 1; }
	mv $@.new $@

# the base's twin on the partition, then the changed top with the driver of one port moved within the bound
eco-driver-distance-bad: $(ECO_DRIVER_DIR)/base_$(PNR_TOP).txt
	$(eco_make) driver-distance-bad
	@mkdir -p $(ECO_DRIVER_DIR)/moved
	driver=$$(awk '$$1 == "port" && $$2 == "$(ECO_DRIVER_BAD_PORT)" {print $$4}' $(ECO_DRIVER_DIR)/base_$(PNR_TOP).txt); \
	test -n "$$driver" || { echo "eco-driver-distance-bad: no driver of $(ECO_DRIVER_BAD_PORT)"; exit 1; }; \
	awk -v name="$$driver" -v step=$(ECO_DRIVER_BAD_STEP_UM) '$$1 == "UNITS" { units = $$4 } \
	  $$1 == "-" && $$2 == name && !done { moved = sub(/\( -?[0-9]+ /, "( " $$(NF - 4) + int(step * units + 0.5) " "); done = 1 } \
	  { print } END { exit !moved }' $(ECO_TOP_DIR)/final.def > $(ECO_DRIVER_DIR)/moved/final.def \
	  || { echo "eco-driver-distance-bad: $$driver was not moved"; exit 1; }; \
	$(call driver_distance,$(PNR_TOP),$(ECO_DRIVER_DIR)/moved/final.def) > $(ECO_DRIVER_DIR)/moved/result.txt; \
	if $(call driver_ports,$(ECO_DRIVER_DIR)/base_$(PNR_TOP).txt) | diff - <($(call driver_ports,$(ECO_DRIVER_DIR)/moved/result.txt)) \
	  > $(ECO_DRIVER_DIR)/moved/moves.txt; then \
	  echo "eco-driver-distance-bad: a driver moved by $(ECO_DRIVER_BAD_STEP_UM) um passed"; exit 1; \
	fi; \
	grep -m 1 "^> port $(ECO_DRIVER_BAD_PORT) driver $$driver " $(ECO_DRIVER_DIR)/moved/moves.txt \
	  || { cat $(ECO_DRIVER_DIR)/moved/moves.txt; echo "eco-driver-distance-bad: failed for another reason"; exit 1; }
	@echo "eco-driver-distance-bad: the moved driver was found, as it must"

# pins against release 2.1, the twin with the changed top's scan_out[3] moved by a pitch
eco-pin-check:
	$(eco_make) pin-check

eco-pin-check-bad:
	$(eco_make) pin-check-bad

# The changed top's spare inventory lists each used spare with its output net, which must have
# a load, and the change must use spares that release 2.2 left free.
ECO_SPARE_DIR = $(ECO_CHECK_DIR)/spares

.PHONY: eco-spare-inventory eco-spare-inventory-bad
eco-spare-inventory: $(ECO_TOP_DIR)/spare_inventory.txt $(ECO_BASE)/spare_inventory.txt
	@head -n 2 $(ECO_TOP_DIR)/spare_inventory.txt | tail -n 1
	@grep '^used ' $(ECO_TOP_DIR)/spare_inventory.txt || true
	@! awk '$$7 == "used" {print $$1}' $(ECO_BASE)/spare_inventory.txt | grep . \
	  || { echo "eco-spare-inventory: release 2.2's top has used spares"; exit 1; }
	@test -n "$$(grep '^used ' $(ECO_TOP_DIR)/spare_inventory.txt)" \
	  || { echo "eco-spare-inventory: the changed top uses no spare cell"; exit 1; }

# a free spare's output given a net with no load
eco-spare-inventory-bad: $(ECO_TOP_DIR)/final.odb $(SPARE_SCRIPT) $(PARTITION_VIEW_FILES)
	rm -rf $(ECO_SPARE_DIR)/bad
	mkdir -p $(ECO_SPARE_DIR)/bad
	awk '$$1 == "NETS" && !done { print "NETS " $$2 + 1 " ;"; print "- eco_unloaded ( spare_c00_inv_1 Y ) ;"; done = 1; next } { print } \
	  END { exit !done }' $(ECO_TOP_DIR)/final.def > $(ECO_SPARE_DIR)/bad/final.def
	if $(call spare_inventory,$(ECO_TOP),$(ECO_SPARE_DIR)/bad/final.def,$(ECO_SPARE_DIR)/bad/spare_inventory.txt,$(ECO_SPARE_DIR)/bad/spare_inventory.log); then \
	  echo "eco-spare-inventory-bad: the inventory passed a spare that drives no load"; exit 1; \
	fi
	@grep -m 1 'spare_inventory: spare_c00_inv_1 drives eco_unloaded, which has no load' $(ECO_SPARE_DIR)/bad/spare_inventory.log \
	  || { tail -n 20 $(ECO_SPARE_DIR)/bad/spare_inventory.log; echo "eco-spare-inventory-bad: failed for another reason"; exit 1; }
	@echo "eco-spare-inventory-bad: the inventory failed on the unloaded spare, as it must"

# cells by class and clock gating of the changed top, on its own sign-off run's workload
eco-class-reports:
	$(eco_make) eco-reports

# The changed top is handed off with release 2.2's abstract, so the abstract that its own
# database gives must be that file.
eco-abstract: $(ECO_LAYOUT_DIR)/views/ers_top.lef $(ECO_BASE)/views/ers_top.lef
	@cmp $(ECO_BASE)/views/ers_top.lef $(ECO_LAYOUT_DIR)/views/ers_top.lef \
	  || { diff $(ECO_BASE)/views/ers_top.lef $(ECO_LAYOUT_DIR)/views/ers_top.lef | head -n 20; \
	       echo "eco-abstract: the changed top's abstract differs from release 2.2's"; exit 1; }
	@echo "eco-abstract: the changed top's abstract is release 2.2's"

endif
