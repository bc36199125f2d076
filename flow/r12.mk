# release 1.2: power recovery by clock gating, both levels built again from synthesis on the updated kit
# The 1.1 sources stay as released. The patch in eco/ is applied to a copy of them, which the 1.2 design
# files and synthesis read. The stages are the frozen flow's own, run in $(R12) on the updated kit, with the
# clock gates placed and split ahead of the tree.

R12 := $(BUILD)/r12
R12_SOURCES := $(R12)/src
R12_PATCH := eco/release_1_2.patch
R12_ENV := $(ECO_ENV) GATE_TREE=1 RECOVER_POWER=1 FIX_EXTRACTED=1

$(R12_SOURCES)/sources.stamp: $(R12_PATCH) $(R11_PATCH) $(shell cat rtl/jdec_lane.f rtl/jdec.f) tb/jdec_tb.sv FORCE
	$(stamp)
$(R12_SOURCES)/rtl/jdec.f: $(R12_SOURCES)/sources.stamp $(R11_SOURCES)/rtl/jdec.f
	rm -rf $(R12_SOURCES)/rtl $(R12_SOURCES)/tb
	mkdir -p $(R12_SOURCES)
	cp -r $(R11_SOURCES)/rtl $(R11_SOURCES)/tb $(R12_SOURCES)
	patch -d $(R12_SOURCES) -p1 --no-backup-if-mismatch -s < $(R12_PATCH)
	sed -e 's#^rtl/#$(R12_SOURCES)/rtl/#' rtl/jdec_lane.f > $(R12_SOURCES)/rtl/jdec_lane.f
	sed -e 's#^rtl/#$(R12_SOURCES)/rtl/#' rtl/jdec.f > $@

r12-sources: $(R12_SOURCES)/rtl/jdec.f
.PHONY: r12-sources

# lane
R12_LANE := $(R12)/jdec_lane
R12_LANE_LIBS := $(KIT_UPDATE)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(call SRAM_SLOW,2P_512x32) \
	$(call SRAM_SLOW,1P_512x32) $(call SRAM_SLOW,2P_512x16)

$(R12_LANE)/synth.stamp: $(R12_SOURCES)/rtl/jdec.f $(R12_SOURCES)/sources.stamp $(KIT_UPDATE)/banned_twins.txt constraints/jdec_lane.func.sdc \
	flow/jdec_lane/synth.sdc tools/synth.tcl FORCE
	$(stamp)
$(R12_LANE)/synth/jdec_lane.v: $(R12_LANE)/synth.stamp
	$(call synthesize,jdec_lane,$(R12_SOURCES)/rtl/jdec_lane.f,constraints/jdec_lane.func.sdc,$(R12_LANE)/synth,$(R12_LANE_LIBS),,HUFF_TABLES=4,flow/jdec_lane/synth.sdc,sg13g2_a21oi_2)

# $(call r12_stage,level,stage,input,scripts): the stamp and the stage of one level
define r12_stage
$(R12)/$(1)/$(2).stamp: $(3) $(4) FORCE
	$$(stamp)
$(R12)/$(1)/$(5): $(R12)/$(1)/$(2).stamp
	$$(call layout_in,$(1),$(2),$(R12)/$(1),$(R12_ENV))
endef

$(eval $(call r12_stage,jdec_lane,floorplan,$(R12_LANE)/synth/jdec_lane.v,flow/lib/floorplan.tcl $(LANE_FLOW),1_floorplan.odb))
$(eval $(call r12_stage,jdec_lane,place,$(R12_LANE)/1_floorplan.odb,flow/lib/place.tcl $(LANE_FLOW),2_place.odb))
$(eval $(call r12_stage,jdec_lane,cts,$(R12_LANE)/2_place.odb,flow/lib/cts.tcl flow/lib/gate_tree.tcl flow/lib/report.tcl $(LANE_FLOW),3_cts.odb))
$(eval $(call r12_stage,jdec_lane,route,$(R12_LANE)/3_cts.odb,flow/lib/route.tcl flow/lib/routing.tcl $(LANE_FLOW),5_2_route.odb))
$(eval $(call r12_stage,jdec_lane,finish,$(R12_LANE)/5_2_route.odb,flow/lib/finish.tcl $(LANE_FLOW),6_final.odb))

$(R12_LANE)/abstract/jdec_lane_slow.lib: $(R12_LANE)/6_final.odb flow/lib/abstract.tcl
	$(call lane_views,$(R12_LANE),6_final,$(ECO_ENV))

r12-lane-place: $(R12_LANE)/2_place.odb
r12-lane: $(R12_LANE)/6_final.gds $(R12_LANE)/6_final.png $(R12_LANE)/abstract/jdec_lane_slow.lib
.PHONY: r12-lane-place r12-lane

# top, on the 1.2 lane's views
R12_TOP := $(R12)/jdec
R12_TOP_LIBS := $(KIT_UPDATE)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(call SRAM_SLOW,1P_512x64) \
	$(R12_LANE)/abstract/jdec_lane_slow.lib

$(R12_TOP)/synth.stamp: $(R12_SOURCES)/rtl/jdec.f $(R12_SOURCES)/sources.stamp $(KIT_UPDATE)/banned_twins.txt $(R12_LANE)/abstract/jdec_lane_slow.lib \
	constraints/jdec.func.sdc tools/synth.tcl FORCE
	$(stamp)
$(R12_TOP)/synth/jdec.v: $(R12_TOP)/synth.stamp
	$(call synthesize,jdec,$(R12_SOURCES)/rtl/jdec.f,constraints/jdec.func.sdc,$(R12_TOP)/synth,$(R12_TOP_LIBS),,,,sg13g2_a21oi_2)

$(eval $(call r12_stage,jdec,floorplan,$(R12_TOP)/synth/jdec.v,flow/lib/floorplan.tcl $(TOP_FLOW),1_floorplan.odb))
$(eval $(call r12_stage,jdec,place,$(R12_TOP)/1_floorplan.odb,flow/lib/place.tcl $(TOP_FLOW),2_place.odb))
$(eval $(call r12_stage,jdec,cts,$(R12_TOP)/2_place.odb,flow/lib/cts.tcl flow/lib/gate_tree.tcl flow/lib/report.tcl $(TOP_FLOW),3_cts.odb))
$(eval $(call r12_stage,jdec,route,$(R12_TOP)/3_cts.odb,flow/lib/route.tcl flow/lib/routing.tcl $(TOP_FLOW),5_2_route.odb))
$(eval $(call r12_stage,jdec,fix,$(R12_TOP)/5_2_route.odb,flow/lib/fix.tcl flow/lib/routing.tcl $(TOP_FLOW),5_3_fix.odb))
$(eval $(call r12_stage,jdec,finish,$(R12_TOP)/5_3_fix.odb,flow/lib/finish.tcl $(TOP_FLOW),6_final.odb))

r12-top-place: $(R12_TOP)/2_place.odb
r12-top: $(R12_TOP)/6_final.gds $(R12_TOP)/6_final.png
.PHONY: r12-top-place r12-top

# sign-off of both 1.2 levels, the lane first, whose report the top's levels check reads
signoff-lane-r12: r12-lane signoff-top-r11
	$(call signoff_run,jdec_lane_r12)

signoff-top-r12: r12-top signoff-lane-r12
	$(call signoff_run,jdec_r12)

.PHONY: signoff-lane-r12 signoff-top-r12

# flat timing of the 1.1 top with the ECO lane and of both 1.2 levels
flat-timing-r11: $(R11_TOP)/6_final.odb $(ECO)/jdec_lane/abstract/jdec_lane_slow.lib | $(R11)/jdec_lane
	$(call flat_timing,$(R11),$(FLAT)/r11,$(ECO_ENV))

flat-timing-r12: $(R12_TOP)/6_final.odb $(R12_LANE)/abstract/jdec_lane_slow.lib
	$(call flat_timing,$(R12),$(FLAT)/r12,$(ECO_ENV))

.PHONY: flat-timing-r11 flat-timing-r12

# the project's own checks on the 1.2 databases
R12_CHECKS := $(BUILD)/checks/r12

own-checks-r12: r12-lane r12-top own-checks-r11
	$(MAKE) -j1 flat-timing-r12
	$(call final_targets,$(R12),$(FINAL_CHECKS)/r12,$(ECO_ENV) TARGETS_FROZEN_DEF=$(ECO)/$$block/6_final.def)
	$(MAKE) -j1 scan-check-lane scan-check-top CHECKS=$(R12_CHECKS) SCAN_LANE_NETLIST=$(R12_LANE)/6_final.v \
		SCAN_TOP_NETLIST=$(R12_TOP)/6_final.v SCAN_TOP_LANE_NETLIST=$(R12_LANE)/6_final.v
	$(MAKE) -j1 xprop-check-lane xprop-check-top xprop-check-top-netlist throughput-check CHECKS=$(R12_CHECKS) \
		DESIGN_FILE=designs/jdec_r12.json LANE_SOURCES="$(shell cat $(R12_SOURCES)/rtl/jdec_lane.f)" \
		XPROP_LANE_NETLIST=$(R12_LANE)/6_final.v XPROP_TOP_NETLIST=$(R12_TOP)/6_final.v \
		XPROP_TOP_LANE_NETLIST=$(R12_LANE)/6_final.v THROUGHPUT_TOP_NETLIST=$(R12_TOP)/6_final.v \
		THROUGHPUT_LANE_NETLIST=$(R12_LANE)/6_final.v
	$(MAKE) -j1 r12-equiv-lane r12-equiv-top gating-check gating-mutants
	$(MAKE) -j1 error-bits-check ERROR_BITS_SOURCES=$(R12_SOURCES) ERROR_BITS=$(BUILD)/error_bits/r12

.PHONY: own-checks-r12

# power by group and unit at each level of 1.1 and 1.2, from the release runs' folders
power-groups-r12: signoff-top-r12
	$(MAKE) power-groups POWER_RUN=$(BUILD)/signoff/jdec_lane_eco
	$(MAKE) power-groups POWER_RUN=$(BUILD)/signoff/jdec_r11
	$(MAKE) power-groups POWER_RUN=$(BUILD)/signoff/jdec_lane_r12 POWER_GOAL=19.38 POWER_EARLIER=$(BUILD)/signoff/jdec_lane_eco
	$(MAKE) power-groups POWER_RUN=$(BUILD)/signoff/jdec_r12 POWER_EARLIER=$(BUILD)/signoff/jdec_r11

.PHONY: power-groups-r12
