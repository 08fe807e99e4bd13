ifndef antenna_settings
antenna_settings := mk/antenna.mk
include mk/pnr.mk

# The kit's antenna deck counts a diode, or a driver's diffusion, on any net that a higher
# metal joins to it, so a long top wire into a gate whose driver lies behind a partition's pin
# can pass it. This run-time copy of the deck counts diffusion on a layer only where that
# layer and those below join it, and the top's GDS, partitions included, must pass it.
ANTENNA_DIR = $(BUILD)/antenna$(PART)
ANTENNA_TOP = ers_top$(PART)
ANTENNA_KIT_DECKS = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
ANTENNA_REPORT = signoff/antenna_report.py
ANTENNA_THREADS ?= $(THREADS)

.PHONY: antenna-strict antenna-strict-bad
antenna-strict: $(ANTENNA_DIR)/top.txt

$(ANTENNA_DIR)/strict.drc: $(ANTENNA_KIT_DECKS)/antenna.drc mk/antenna.mk
	@mkdir -p $(@D)
	sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
	  -e "s|^ *script_dir = .*|script_dir = '$(ANTENNA_KIT_DECKS)'|" $< > $@.new
	@test $$(diff $< $@.new | grep -c '^>') -eq 4 || { echo "the deck's lines have changed"; exit 1; }
	mv $@.new $@

# $(call antenna_run,GDS,REPORT)
# The deck takes a relative report path from the GDS's folder, and an error while it writes
# the report still exits with 0.
define antenna_run
	klayout -b -r $(ANTENNA_DIR)/strict.drc -rd input=$(abspath $(1)) -rd topcell=ers_top -rd report=$(abspath $(2)).new \
	  -rd threads=$(ANTENNA_THREADS) > $(basename $(2)).log 2>&1 || { tail -n 20 $(basename $(2)).log; exit 1; }
	@! grep -m 5 '^ERROR' $(basename $(2)).log
	mv $(2).new $(2)
endef

$(ANTENNA_DIR)/top.lyrdb: $(PNR_DIR)/$(RELEASE_TOP)/final.gds $(ANTENNA_DIR)/strict.drc
	$(call antenna_run,$<,$@)

$(ANTENNA_DIR)/top.txt: $(ANTENNA_DIR)/top.lyrdb $(ANTENNA_REPORT)
	$(PNR_PYTHON) $(ANTENNA_REPORT) report $< > $@.run || { cat $@.run; exit 1; }
	mv $@.run $@
	@cat $@

# The top with a 1 mm wire added to the net of link0_data[0], on its highest layer and led off
# the die, must fail. The net joins one input buffer and has no diffusion; test_mode, the port
# used before, now reaches a partition input with a diode beside it.
antenna-strict-bad: $(ANTENNA_DIR)/bad/top.lyrdb $(ANTENNA_REPORT)
	! $(PNR_PYTHON) $(ANTENNA_REPORT) report $< > $(ANTENNA_DIR)/bad/top.txt
	@grep -m 1 '^ANTENNA FAIL' $(ANTENNA_DIR)/bad/top.txt || { cat $(ANTENNA_DIR)/bad/top.txt; exit 1; }

$(ANTENNA_DIR)/bad/top.def: $(PNR_DIR)/$(RELEASE_TOP)/final.def $(ANTENNA_REPORT) mk/antenna.mk
	@mkdir -p $(@D)
	$(PNR_PYTHON) $(ANTENNA_REPORT) extend $< $@ --port 'link0_data[0]' --length 1000

$(ANTENNA_DIR)/bad/top.gds: $(ANTENNA_DIR)/bad/top.def $(PNR_GDS_$(ANTENNA_TOP)) flow/merge_gds.py
	$(call stream_gds,$(ANTENNA_TOP),$<,$@.new,$(@D)/gds.log) || { tail -n 30 $(@D)/gds.log; rm -f $@.new; exit 1; }
	mv $@.new $@

$(ANTENNA_DIR)/bad/top.lyrdb: $(ANTENNA_DIR)/bad/top.gds $(ANTENNA_DIR)/strict.drc
	$(call antenna_run,$<,$@)

endif
