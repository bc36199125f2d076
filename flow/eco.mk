# kit update, and the ECO on the signed-off lane and top
# Each level starts from its frozen final database, resizes and legalizes under the updated kit, and is then
# routed and finished by the frozen flow's own stages in $(ECO).

KIT_UPDATE := $(BUILD)/kit_update
ECO := $(BUILD)/eco
ECO_ENV := KIT_UPDATE=$(KIT_UPDATE)

$(KIT_UPDATE)/banned_twins.txt: eco/kit_update.tcl flow/lib/rc_corners.tcl
	tclsh eco/kit_update.tcl $(KIT_UPDATE)

# lane
$(ECO)/jdec_lane/eco.stamp: $(BUILD)/jdec_lane/6_final.odb $(KIT_UPDATE)/banned_twins.txt flow/lib/eco.tcl $(LANE_FLOW) FORCE
	$(stamp)
$(ECO)/jdec_lane/3_cts.odb: $(ECO)/jdec_lane/eco.stamp
	$(call layout_in,jdec_lane,eco,$(ECO)/jdec_lane,$(ECO_ENV) ECO_START=$(BUILD)/jdec_lane/6_final.odb)

$(ECO)/jdec_lane/route.stamp: $(ECO)/jdec_lane/3_cts.odb flow/lib/route.tcl flow/lib/routing.tcl $(LANE_FLOW) FORCE
	$(stamp)
$(ECO)/jdec_lane/5_2_route.odb: $(ECO)/jdec_lane/route.stamp
	$(call layout_in,jdec_lane,route,$(ECO)/jdec_lane,$(ECO_ENV))

$(ECO)/jdec_lane/final.stamp: $(ECO)/jdec_lane/5_2_route.odb flow/lib/finish.tcl $(LANE_FLOW) FORCE
	$(stamp)
$(ECO)/jdec_lane/6_final.odb: $(ECO)/jdec_lane/final.stamp
	$(call layout_in,jdec_lane,finish,$(ECO)/jdec_lane,$(ECO_ENV))

$(ECO)/jdec_lane/abstract/jdec_lane_slow.lib: $(ECO)/jdec_lane/6_final.odb flow/lib/abstract.tcl
	$(call lane_views,$(ECO)/jdec_lane,6_final,$(ECO_ENV))

# top, on the ECO lane's views
$(ECO)/jdec/eco.stamp: $(BUILD)/jdec/6_final.odb $(ECO)/jdec_lane/abstract/jdec_lane_slow.lib $(KIT_UPDATE)/banned_twins.txt flow/lib/eco.tcl $(TOP_FLOW) FORCE
	$(stamp)
$(ECO)/jdec/3_cts.odb: $(ECO)/jdec/eco.stamp
	$(call layout_in,jdec,eco,$(ECO)/jdec,$(ECO_ENV) ECO_START=$(BUILD)/jdec/6_final.odb)

$(ECO)/jdec/route.stamp: $(ECO)/jdec/3_cts.odb flow/lib/route.tcl flow/lib/routing.tcl $(TOP_FLOW) FORCE
	$(stamp)
$(ECO)/jdec/5_2_route.odb: $(ECO)/jdec/route.stamp
	$(call layout_in,jdec,route,$(ECO)/jdec,$(ECO_ENV))

$(ECO)/jdec/fix.stamp: $(ECO)/jdec/5_2_route.odb flow/lib/fix.tcl flow/lib/routing.tcl $(TOP_FLOW) FORCE
	$(stamp)
$(ECO)/jdec/5_3_fix.odb: $(ECO)/jdec/fix.stamp
	$(call layout_in,jdec,fix,$(ECO)/jdec,$(ECO_ENV))

$(ECO)/jdec/final.stamp: $(ECO)/jdec/5_3_fix.odb flow/lib/finish.tcl $(TOP_FLOW) FORCE
	$(stamp)
$(ECO)/jdec/6_final.odb: $(ECO)/jdec/final.stamp
	$(call layout_in,jdec,finish,$(ECO)/jdec,$(ECO_ENV))

eco-lane: $(ECO)/jdec_lane/6_final.gds $(ECO)/jdec_lane/6_final.png $(ECO)/jdec_lane/abstract/jdec_lane_slow.lib
eco-top: $(ECO)/jdec/6_final.gds $(ECO)/jdec/6_final.png
eco-signoff: eco-lane eco-top
	signoff run signoff/jdec_lane_eco.toml -j $(THREADS)
	signoff run signoff/jdec_eco.toml -j $(THREADS)
.PHONY: eco-lane eco-top eco-signoff
