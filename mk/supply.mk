ifndef supply_settings
supply_settings := mk/supply.mk
include mk/flat.mk

SUPPLY_SCRIPT = signoff/supply_pins.py
SUPPLY_LEF = $(PNR_PLATFORM)/lef/sg13g2_tech.lef
SUPPLY_NETS = VDD VSS
SUPPLY_VOLTS = 1.2
SUPPLY_MAX_DROP_PCT = 3

# The chip may join each TopMetal2 pin strap of the top at one end only, so each is fed from
# either end alone and the worse is taken.
SUPPLY_TOP_FEED = either-end

# each level's layout and the maps of its own sign-off run
supply_level = $(PNR_DIR)/$(1)/final.def $(FLAT_SIGNOFF_DIR)/$(1)$(GRADE_RUNS)/ir
supply_maps = $(foreach net,$(SUPPLY_NETS),$(FLAT_SIGNOFF_DIR)/$(1)$(GRADE_RUNS)/ir/$(net).current.csv \
                $(FLAT_SIGNOFF_DIR)/$(1)$(GRADE_RUNS)/ir/$(net).voltage.csv)
supply_inputs = $(PNR_DIR)/$(RELEASE_TOP)/final.def $(PNR_DIR)/$(FLAT_PARTITION)/final.def \
                $(call supply_maps,$(RELEASE_TOP)) $(call supply_maps,$(FLAT_PARTITION)) $(SUPPLY_LEF) $(SUPPLY_SCRIPT)
supply_check = $(PYTHON) $(SUPPLY_SCRIPT) --lef $(SUPPLY_LEF) --nets $(SUPPLY_NETS) --volts $(SUPPLY_VOLTS) \
                 --max-drop-pct $(SUPPLY_MAX_DROP_PCT) --top-feed $(SUPPLY_TOP_FEED) --partition $(call supply_level,$(FLAT_PARTITION))

.PHONY: supply-pins supply-pins-bad
supply-pins: $(FLAT_DIR)/supply.txt
supply-pins-bad: $(FLAT_DIR)/bad/supply.txt

$(FLAT_DIR)/supply.txt: $(supply_inputs)
	@mkdir -p $(@D)
	$(supply_check) --top $(call supply_level,$(RELEASE_TOP)) > $@.run || { cat $@.run; exit 1; }
	mv $@.run $@
	@cat $@

# the northernmost VDD strap of the top, which feeds its own logic strip, cut to a tenth of its width
$(FLAT_DIR)/bad/$(FLAT_TOP).def: $(PNR_DIR)/$(RELEASE_TOP)/final.def
	@mkdir -p $(@D)
	awk 'FNR == 1 { inside = 0 } /^SPECIALNETS/ { inside = 1 } /^END SPECIALNETS/ { inside = 0 } inside && $$1 == "-" { net = $$2 } \
	  NR == FNR { if (inside && net == "VDD" && $$2 == "TopMetal2" && $$3 > 0 && $$9 == $$13 && (!found || $$9 > north)) \
	  { north = $$9; found = FNR }; next } FNR == found { $$3 = int($$3 / 10); cut = 1 } { print } END { exit !cut }' $< $< > $@.new
	mv $@.new $@

$(FLAT_DIR)/bad/supply.txt: $(FLAT_DIR)/bad/$(FLAT_TOP).def $(supply_inputs)
	! $(supply_check) --top $< $(FLAT_SIGNOFF_DIR)/$(RELEASE_TOP)/ir > $@.run
	@grep -m 1 '^SUPPLY ERROR VDD drop .* TopMetal2 pins' $@.run || { cat $@.run; echo "the narrowed strap was not found"; exit 1; }
	mv $@.run $@

endif
