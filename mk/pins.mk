# Both levels of the base keep the pins of release 2.1 (positions, layers and sizes), so that the
# part stays a drop-in for a chip that holds that release. signoff/release_2_1_pins.txt lists them.
include mk/pnr.mk

PIN_REFERENCE = signoff/release_2_1_pins.txt
PIN_COMPARE = $(PNR_PYTHON) flow/pin_compare.py
PIN_DIR = $(PNR_DIR)/pin-check
# Pins that differ from release 2.1 by design, with the shapes that they must have instead. Since
# release 2.8 the partition's bucket bank 1 stands 121 um further north, and the pieces of the
# VDD and VSS straps at the partition's east edge beside it moved with it.
PIN_CHANGES = signoff/pin_changes.txt
PIN_CHANGED = tile_sorter:VDD tile_sorter:VSS
# $(call pin_compare,LEVEL,DEF)
pin_compare = $(PIN_COMPARE) compare --reference $(PIN_REFERENCE) --changes $(PIN_CHANGES) --level $(1) --def $(2)

# the derivative has pins of its own, which the reference does not hold
define pin_base_only
	@test -z "$(PART)" || { echo "$@: $(PIN_REFERENCE) holds the base's pins, and the derivative (PART=$(PART)) has pins of its own"; exit 1; }
endef

# The check reads the DEFs that the flow has written and never runs the flow itself, so that
# PNR_DIR can also name a folder of released layouts. PIN_STAGE names the stage, the routed one
# unless told.
PIN_STAGE ?= final
PIN_PARTITION_DEF = $(PNR_DIR)/$(PNR_PARTITION)/$(PIN_STAGE).def
PIN_CHECK_DEFS = $(PIN_PARTITION_DEF) $(PNR_DIR)/$(RELEASE_TOP)/$(PIN_STAGE).def

.PHONY: pin-check pin-check-$(PNR_PARTITION) pin-check-bad pin-reference pin-changes
pin-check: $(PIN_REFERENCE) $(PIN_CHANGES) flow/pin_compare.py
	$(pin_base_only)
	@for def in $(PIN_CHECK_DEFS); do test -f $$def || { echo "pin-check: no DEF $$def"; exit 1; }; done
	@mkdir -p $(PIN_DIR)
	status=0; \
	$(call pin_compare,$(PNR_PARTITION),$(PIN_PARTITION_DEF)) > $(PIN_DIR)/$(PNR_PARTITION).txt || status=1; \
	$(call pin_compare,$(PNR_TOP),$(PNR_DIR)/$(RELEASE_TOP)/$(PIN_STAGE).def) > $(PIN_DIR)/$(PNR_TOP).txt || status=1; \
	cat $(PIN_DIR)/$(PNR_PARTITION).txt $(PIN_DIR)/$(PNR_TOP).txt | grep -v '^ '; \
	exit $$status

# the partition alone, for a build that has not laid out the top
pin-check-$(PNR_PARTITION): $(PIN_REFERENCE) $(PIN_CHANGES) flow/pin_compare.py
	$(pin_base_only)
	@test -f $(PIN_PARTITION_DEF) || { echo "$@: no DEF $(PIN_PARTITION_DEF)"; exit 1; }
	@mkdir -p $(PIN_DIR)
	status=0; \
	$(call pin_compare,$(PNR_PARTITION),$(PIN_PARTITION_DEF)) > $(PIN_DIR)/$(PNR_PARTITION).txt || status=1; \
	grep -v '^ ' $(PIN_DIR)/$(PNR_PARTITION).txt; \
	exit $$status

# The check must fail on a copy of the partition's DEF with scan_out[3] one side pin pitch
# (4.2 um) north of its place, beyond the end of its row, and for that pin alone.
# PIN_TWIN_LEVEL and PIN_TWIN_SOURCE give the twin another level's layout.
PIN_TWIN_PIN = scan_out[3]
PIN_TWIN_STEP = 4.2
PIN_TWIN_LEVEL ?= $(PNR_PARTITION)
PIN_TWIN_SOURCE ?= $(PNR_DIR)/$(PIN_TWIN_LEVEL)/$(PIN_STAGE).def
PIN_TWIN_DEF = $(PIN_DIR)/bad/$(PIN_TWIN_LEVEL).def
pin-check-bad: $(PIN_REFERENCE) $(PIN_CHANGES) flow/pin_compare.py
	$(pin_base_only)
	@test -f $(PIN_TWIN_SOURCE) || { echo "pin-check-bad: no DEF $(PIN_TWIN_SOURCE)"; exit 1; }
	@mkdir -p $(PIN_DIR)/bad
	awk -v name='$(PIN_TWIN_PIN)' -v step=$(PIN_TWIN_STEP) ' \
	  $$1 == "UNITS" {units = $$4} \
	  $$1 == "PINS" {pins = 1} \
	  $$1 == "END" && $$2 == "PINS" {pins = 0} \
	  pins && $$1 == "-" {inside = ($$2 == name)} \
	  inside && ($$2 == "FIXED" || $$2 == "PLACED") {sub(/\( -?[0-9]+ -?[0-9]+ \)/, "( " $$4 " " $$5 + int(step * units + 0.5) " )"); inside = 0} \
	  {print}' $(PIN_TWIN_SOURCE) > $(PIN_TWIN_DEF)
	! cmp -s $(PIN_TWIN_SOURCE) $(PIN_TWIN_DEF) \
	  || { echo "pin-check-bad: $(PIN_TWIN_PIN) was not moved"; exit 1; }
	if $(call pin_compare,$(PIN_TWIN_LEVEL),$(PIN_TWIN_DEF)) > $(PIN_DIR)/bad/result.txt; then \
	  cat $(PIN_DIR)/bad/result.txt; echo "pin-check-bad: the check passed a pin moved by one pitch"; exit 1; \
	fi
	@grep -Fx "moved $(PIN_TWIN_LEVEL) $(PIN_TWIN_PIN) by ( +0.000 $$(printf '%+.3f' $(PIN_TWIN_STEP)) ) um" $(PIN_DIR)/bad/result.txt \
	  && grep "^pin_compare $(PIN_TWIN_LEVEL): 1 of " $(PIN_DIR)/bad/result.txt \
	  || { cat $(PIN_DIR)/bad/result.txt; echo "pin-check-bad: failed for another reason"; exit 1; }
	@echo "pin-check-bad: the moved pin was found, and no other, as it must"

# The reference is written only from the routed DEFs of release 2.1, whose checksums stand in
# eco/base.sha256 of the release's commit, and is committed with the generator.
PIN_REFERENCE_COMMIT = 8b1a4d6
PIN_REFERENCE_DEFS ?=
pin-reference: flow/pin_compare.py
	$(pin_base_only)
	@test -n "$(PIN_REFERENCE_DEFS)" \
	  || { echo "pin-reference: PIN_REFERENCE_DEFS must name the folder of release 2.1's routed DEFs"; exit 1; }
	@mkdir -p $(PIN_DIR)
	git show $(PIN_REFERENCE_COMMIT):eco/base.sha256 | awk '$$2 ~ /\/final\.def$$/ {print $$1 "  $(PIN_REFERENCE_DEFS)/" $$2}' \
	  > $(PIN_DIR)/reference.sha256
	test $$(wc -l < $(PIN_DIR)/reference.sha256) -eq 2
	sha256sum --check $(PIN_DIR)/reference.sha256
	{ echo "# generated by make pin-reference from release 2.1's routed DEFs of commit $(PIN_REFERENCE_COMMIT)"; \
	  echo "# level, pin, net, direction, layer, rectangle (x1 y1 x2 y2), place (x y) and orientation, in um"; \
	  $(PIN_COMPARE) write $(foreach level,$(PNR_PARTITION) $(PNR_TOP),$(level)=$(PIN_REFERENCE_DEFS)/$(level)/final.def); \
	} > $(PIN_REFERENCE).new || { rm -f $(PIN_REFERENCE).new; exit 1; }
	mv $(PIN_REFERENCE).new $(PIN_REFERENCE)
	@echo "pin-reference: $$(grep -c '^$(PNR_PARTITION) ' $(PIN_REFERENCE)) partition and $$(grep -c '^$(PNR_TOP) ' $(PIN_REFERENCE)) top pin shapes"

# the listed pins of the routed DEFs, written in the reference's format
pin-changes: flow/pin_compare.py
	$(pin_base_only)
	{ echo "# generated by make pin-changes from the routed DEFs of the base, for the pins $(PIN_CHANGED)"; \
	  echo "# level, pin, net, direction, layer, rectangle (x1 y1 x2 y2), place (x y) and orientation, in um"; \
	  $(PIN_COMPARE) write $(PNR_PARTITION)=$(PIN_PARTITION_DEF) $(PNR_TOP)=$(PNR_DIR)/$(RELEASE_TOP)/$(PIN_STAGE).def \
	    | awk '$(foreach pin,$(PIN_CHANGED),($$1 == "$(word 1,$(subst :, ,$(pin)))" && $$2 == "$(word 2,$(subst :, ,$(pin)))") ||) 0'; } \
	  > $(PIN_CHANGES).new
	mv $(PIN_CHANGES).new $(PIN_CHANGES)
