# clock trees
$(BUILD)/jdec/cts.stamp: $(BUILD)/jdec/2_place.odb flow/lib/cts.tcl flow/lib/report.tcl $(TOP_FLOW) FORCE
	$(stamp)
$(BUILD)/jdec/3_cts.odb: $(BUILD)/jdec/cts.stamp
	$(call layout,jdec,cts)

# global and detailed routing, fill
$(BUILD)/jdec/route.stamp: $(BUILD)/jdec/3_cts.odb flow/lib/route.tcl flow/lib/routing.tcl $(TOP_FLOW) FORCE
	$(stamp)
$(BUILD)/jdec/5_2_route.odb: $(BUILD)/jdec/route.stamp
	$(call layout,jdec,route)

# setup fix on the routed database
$(BUILD)/jdec/fix.stamp: $(BUILD)/jdec/5_2_route.odb flow/lib/fix.tcl flow/lib/routing.tcl $(TOP_FLOW) FORCE
	$(stamp)
$(BUILD)/jdec/5_3_fix.odb: $(BUILD)/jdec/fix.stamp
	$(call layout,jdec,fix)

# final database and extracted timing
$(BUILD)/jdec/final.stamp: $(BUILD)/jdec/5_3_fix.odb flow/lib/finish.tcl $(TOP_FLOW) FORCE
	$(stamp)
$(BUILD)/jdec/6_final.odb: $(BUILD)/jdec/final.stamp
	$(call layout,jdec,finish)

# GDS: the routed DEF merged with the kit's cell and memory layouts and the routed lane, for the frozen top
# in $(BUILD) and the ECO's in $(BUILD)/eco
TOP_MEMORY := RM_IHPSG13_1P_512x64_c2_bm_bist

# The lane's LEF is written beside its Liberty views, so a top built alone finds a rule for it.
%/jdec_lane/abstract/jdec_lane.lef: %/jdec_lane/abstract/jdec_lane_slow.lib
	test -f $@
%/jdec_lane/abstract/jdec_lane_mono.lef: %/jdec_lane/abstract/jdec_lane_mono_slow.lib
	test -f $@

.SECONDEXPANSION:
%/jdec/klayout.lyt: $(PLATFORM)/sg13g2.lyt $$*/jdec_lane/abstract/$$(LANE_MODULE).lef
	mkdir -p $(dir $@)
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
		--reference-dir $*/jdec --map-files $(PLATFORM)/sg13g2.map \
		--lef-files $(TECH_LEF) $(CELL_LEF) $(KIT)/sg13g2_sram/lef/$(TOP_MEMORY).lef $*/jdec_lane/abstract/$(LANE_MODULE).lef

# The lane's layout brings its own copies of the kit's cells and memories, which match those read before it.
%/jdec/6_final.gds: %/jdec/6_final.odb %/jdec/klayout.lyt %/jdec_lane/6_final.gds flow/lib/gds_fixed_dates.py
	GDS_ALLOW_EMPTY='RM_IHPSG13_[12]P_BITKIT_16x2_.*' klayout -zz -rd design_name=$(TOP_MODULE) \
		-rd in_def=$*/jdec/6_final.def -rd out_file=$@ \
		-rd in_files="$(PLATFORM)/gds/sg13g2_stdcell.gds $(KIT)/sg13g2_sram/gds/$(TOP_MEMORY).gds $*/jdec_lane/6_final.gds" \
		-rd seal_file= -rd tech_file=$*/jdec/klayout.lyt -rd layer_map= \
		-r $(FLOW_HOME)/util/def2stream.py > $*/jdec/gds.log 2>&1 || (rm -f $@; tail -20 $*/jdec/gds.log; exit 1)
	klayout -zz -rd gds=$@ -r flow/lib/gds_fixed_dates.py >> $*/jdec/gds.log 2>&1 && mv $@.fixed $@ || (rm -f $@ $@.fixed; exit 1)

# picture
%/jdec/6_final.png: %/jdec/6_final.odb flow/lib/picture.tcl
	PICTURE_DEF=$*/jdec/6_final.def PICTURE_LEFS="$*/jdec_lane/abstract/$(LANE_MODULE).lef" PICTURE_PNG=$@ PICTURE_RESOLUTION=4.0 QT_QPA_PLATFORM=offscreen \
	openroad -no_init -no_splash -exit flow/lib/picture.tcl > $*/jdec/picture.log 2>&1

top-cts: $(BUILD)/jdec/3_cts.odb
top-route: $(BUILD)/jdec/5_2_route.odb
top-final: $(BUILD)/jdec/6_final.gds $(BUILD)/jdec/6_final.png
top-signoff: $(BUILD)/jdec/6_final.gds $(BUILD)/jdec_lane/6_final.gds
	signoff run signoff/jdec.toml -j $(THREADS)
.PHONY: top-cts top-route top-final top-signoff
