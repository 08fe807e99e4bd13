# release 2.3's rules from mk/signoff.mk and mk/pnr.mk, which run at commit 91db957 and are not included since release 2.4

# The event flags of release 2.3 are a metal-only change of the base's top with its own sign-off
# configuration, at both grades like the top, on release 2.2's partition runs.
signoff-ers_top_eco: signoff-ers_top $(ECO_LAYOUT_DIR)/final.gds $(ECO_DIR)/synth/ers_top/ers_top.v $(ECO_BENCH) $(ECO_DIR)/rtl.done
	$(call signoff_run,ers_top_eco,ers_top_eco,)

signoff-eco-115mhz: signoff-115mhz signoff-ers_top_eco
	$(call signoff_run,ers_top_eco,ers_top_eco_115mhz,$(SLOW_GRADE) $(SLOW_GRADE_CHECKS))

# The changed top of release 2.3, whole and in the part of the north strip that holds the change.
ECO_PICTURE_AREA = 600 1850 2100 2158.38
.PHONY: eco-pictures
eco-pictures: doc/ers_top_eco_routed.png doc/ers_top_eco_change.png

doc/ers_top_eco_routed.png: $(PNR_DIR)/ers_top_eco/final.odb flow/picture.tcl
	$(call draw_layout,ers_top_eco,final,$(PARTITION_VIEWS)/tile_sorter.lef,800,$(ROUTED_LAYERS))

# the change's own nets alone, over the cells of the north strip
doc/ers_top_eco_change.png: $(PNR_DIR)/ers_top_eco/final.odb flow/picture.tcl flow/def_nets.py
	$(PYTHON) flow/def_nets.py $(PNR_DIR)/ers_top_eco/final.def $(PNR_DIR)/ers_top_eco/change.def 'eco_*'
	env PICTURE_AREA="$(ECO_PICTURE_AREA)" PICTURE_DEF=$(PNR_DIR)/ers_top_eco/change.def \
	  PICTURE_LEFS="$(PNR_MACRO_LEFS) $(PARTITION_VIEWS)/tile_sorter.lef" PICTURE_WIDTH=2400 PICTURE_LAYERS="Metal2 Metal3 Metal4 Metal5" \
	  PICTURE_FILE=$(PNR_DIR)/ers_top_eco/change.png $(PNR_VIEWER) flow/picture.tcl > $(PNR_DIR)/ers_top_eco/picture_change.log 2>&1
	magick $(PNR_DIR)/ers_top_eco/change.png -resize 1000x -colors 64 $@
