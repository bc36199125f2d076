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

# $(call release_stage,folder,level,stage,input,scripts,output,environment): the stamp and the stage of one level
define release_stage
$(1)/$(2)/$(3).stamp: $(4) $(5) FORCE
	$$(stamp)
$(1)/$(2)/$(6): $(1)/$(2)/$(3).stamp
	$$(call layout_in,$(2),$(3),$(1)/$(2),$(7))
endef

# $(call release_lane_stages,folder,flow files,environment[,module]) and $(call release_top_stages,...): every
# stage of a level built again from synthesis, the top with its fix stage on extracted wires
define release_lane_stages
$(call release_stage,$(1),jdec_lane,floorplan,$(1)/jdec_lane/synth/$(or $(4),jdec_lane).v,flow/lib/floorplan.tcl $(2),1_floorplan.odb,$(3))
$(call release_stage,$(1),jdec_lane,place,$(1)/jdec_lane/1_floorplan.odb,flow/lib/place.tcl $(2),2_place.odb,$(3))
$(call release_stage,$(1),jdec_lane,cts,$(1)/jdec_lane/2_place.odb,flow/lib/cts.tcl flow/lib/gate_tree.tcl flow/lib/report.tcl $(2),3_cts.odb,$(3))
$(call release_stage,$(1),jdec_lane,route,$(1)/jdec_lane/3_cts.odb,flow/lib/route.tcl flow/lib/routing.tcl $(2),5_2_route.odb,$(3))
$(call release_stage,$(1),jdec_lane,finish,$(1)/jdec_lane/5_2_route.odb,flow/lib/finish.tcl $(2),6_final.odb,$(3))
endef

define release_top_stages
$(call release_stage,$(1),jdec,floorplan,$(1)/jdec/synth/$(or $(4),jdec).v,flow/lib/floorplan.tcl $(2),1_floorplan.odb,$(3))
$(call release_stage,$(1),jdec,place,$(1)/jdec/1_floorplan.odb,flow/lib/place.tcl $(2),2_place.odb,$(3))
$(call release_stage,$(1),jdec,cts,$(1)/jdec/2_place.odb,flow/lib/cts.tcl flow/lib/gate_tree.tcl flow/lib/report.tcl $(2),3_cts.odb,$(3))
$(call release_stage,$(1),jdec,route,$(1)/jdec/3_cts.odb,flow/lib/route.tcl flow/lib/routing.tcl $(2),5_2_route.odb,$(3))
$(call release_stage,$(1),jdec,fix,$(1)/jdec/5_2_route.odb,flow/lib/fix.tcl flow/lib/routing.tcl $(2),5_3_fix.odb,$(3))
$(call release_stage,$(1),jdec,finish,$(1)/jdec/5_3_fix.odb,flow/lib/finish.tcl $(2),6_final.odb,$(3))
endef

$(eval $(call release_lane_stages,$(R12),$(LANE_FLOW),$(R12_ENV)))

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

$(eval $(call release_top_stages,$(R12),$(TOP_FLOW),$(R12_ENV)))

r12-top-place: $(R12_TOP)/2_place.odb
r12-top: $(R12_TOP)/6_final.gds $(R12_TOP)/6_final.png
.PHONY: r12-top-place r12-top

# the 1.2 lane's supply feed points, one set for each row of lanes, generated from the routed layouts
r12-supply: $(R12_TOP)/6_final.def $(R12_LANE)/6_final.def flow/lib/supply_points.py
	for orientation in R0 MX; do \
		python3 flow/lib/supply_points.py --top $(R12_TOP)/6_final.def --lane $(R12_LANE)/6_final.def --level lane \
			--orientation $$orientation > signoff/jdec_lane_r12.supply_$$(echo $$orientation | tr A-Z a-z).toml || exit 1; \
	done
	git diff --stat -- signoff/jdec_lane_r12.supply_r0.toml signoff/jdec_lane_r12.supply_mx.toml

.PHONY: r12-supply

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
	$(MAKE) -j1 r12-equiv-lane r12-equiv-top gating-check gating-mutants gating-control-proofs gating-control-proofs-bad
	$(MAKE) -j1 error-bits-check ERROR_BITS_SOURCES=$(R12_SOURCES) ERROR_BITS=$(BUILD)/error_bits/r12

.PHONY: own-checks-r12

# power by group and unit at each level of 1.1 and 1.2, from the release runs' folders
power-groups-r12: signoff-top-r12
	$(MAKE) power-groups POWER_RUN=$(BUILD)/signoff/jdec_lane_eco
	$(MAKE) power-groups POWER_RUN=$(BUILD)/signoff/jdec_r11
	$(MAKE) power-groups POWER_RUN=$(BUILD)/signoff/jdec_lane_r12 POWER_GOAL=19.38 POWER_EARLIER=$(BUILD)/signoff/jdec_lane_eco
	$(MAKE) power-groups POWER_RUN=$(BUILD)/signoff/jdec_r12 POWER_EARLIER=$(BUILD)/signoff/jdec_r11

.PHONY: power-groups-r12
