# clock tree
$(BUILD)/jdec_lane/cts.stamp: $(BUILD)/jdec_lane/2_place.odb flow/lib/cts.tcl flow/lib/report.tcl $(LANE_FLOW) FORCE
	$(stamp)
$(BUILD)/jdec_lane/3_cts.odb: $(BUILD)/jdec_lane/cts.stamp
	$(call layout,jdec_lane,cts)

# global and detailed routing, fill
$(BUILD)/jdec_lane/route.stamp: $(BUILD)/jdec_lane/3_cts.odb flow/lib/route.tcl flow/lib/routing.tcl $(LANE_FLOW) FORCE
	$(stamp)
$(BUILD)/jdec_lane/5_2_route.odb: $(BUILD)/jdec_lane/route.stamp
	$(call layout,jdec_lane,route)

# final database and extracted timing
$(BUILD)/jdec_lane/final.stamp: $(BUILD)/jdec_lane/5_2_route.odb flow/lib/finish.tcl $(LANE_FLOW) FORCE
	$(stamp)
$(BUILD)/jdec_lane/6_final.odb: $(BUILD)/jdec_lane/final.stamp
	$(call layout,jdec_lane,finish)

# GDS: the routed DEF merged with the kit's cell and memory layouts
# A derivative sets its own module names and memories for its targets.
LANE_MODULE = jdec_lane
TOP_MODULE = jdec
LANE_MEMORIES = RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_2P_512x16_c2_bm_bist
LANE_MEMORY_LEFS = $(foreach memory,$(LANE_MEMORIES),$(KIT)/sg13g2_sram/lef/$(memory).lef)
LANE_MEMORY_GDS = $(foreach memory,$(LANE_MEMORIES),$(KIT)/sg13g2_sram/gds/$(memory).gds)

# The LEF paths in the technology file count from the DEF's folder, else the GDS loses its vias. These rules
# serve the frozen lane in $(BUILD) and the ECO's in $(BUILD)/eco alike.
%/jdec_lane/klayout.lyt: $(PLATFORM)/sg13g2.lyt
	mkdir -p $(dir $@)
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
		--reference-dir $*/jdec_lane --map-files $(PLATFORM)/sg13g2.map \
		--lef-files $(TECH_LEF) $(CELL_LEF) $(LANE_MEMORY_LEFS)

# The memories' bit-cell kit cells are drawn inside the memory layouts and come out empty of their own.
%/jdec_lane/6_final.gds: %/jdec_lane/6_final.odb %/jdec_lane/klayout.lyt flow/lib/gds_fixed_dates.py
	GDS_ALLOW_EMPTY='RM_IHPSG13_[12]P_BITKIT_16x2_.*' klayout -zz -rd design_name=$(LANE_MODULE) \
		-rd in_def=$*/jdec_lane/6_final.def -rd out_file=$@ \
		-rd in_files="$(PLATFORM)/gds/sg13g2_stdcell.gds $(LANE_MEMORY_GDS)" -rd seal_file= \
		-rd tech_file=$*/jdec_lane/klayout.lyt -rd layer_map= \
		-r $(FLOW_HOME)/util/def2stream.py > $*/jdec_lane/gds.log 2>&1 || (rm -f $@; tail -20 $*/jdec_lane/gds.log; exit 1)
	klayout -zz -rd gds=$@ -r flow/lib/gds_fixed_dates.py >> $*/jdec_lane/gds.log 2>&1 && mv $@.fixed $@ || (rm -f $@ $@.fixed; exit 1)

# picture
%/jdec_lane/6_final.png: %/jdec_lane/6_final.odb flow/lib/picture.tcl
	PICTURE_DEF=$*/jdec_lane/6_final.def PICTURE_LEFS="" PICTURE_PNG=$@ PICTURE_RESOLUTION=2.4 QT_QPA_PLATFORM=offscreen \
	openroad -no_init -no_splash -exit flow/lib/picture.tcl > $*/jdec_lane/picture.log 2>&1

lane-cts: $(BUILD)/jdec_lane/3_cts.odb
lane-route: $(BUILD)/jdec_lane/5_2_route.odb
lane-final: $(BUILD)/jdec_lane/6_final.gds $(BUILD)/jdec_lane/6_final.png $(LANE_VIEWS)/jdec_lane_slow.lib
lane-signoff: $(BUILD)/jdec_lane/6_final.gds
	signoff run signoff/jdec_lane.toml -j $(THREADS)
.PHONY: lane-cts lane-route lane-final lane-signoff
