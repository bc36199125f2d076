# release 1.5: a base of the 125 MHz block with spare cells in both levels, and a metal-only revision of its top
# The base is placed and routed again from the 1.3 netlists through the 1.3 flow, with spare clusters added
# after global placement. The revision's sources are the 1.3 sources with the patches in eco/ applied to a copy.

R15 := $(BUILD)/r15
R15_SOURCES := $(R15)/src
R15_PATCH := eco/release_1_5.patch
R15_BENCH_PATCH := eco/release_1_5_bench.patch

$(R15_SOURCES)/sources.stamp: $(R15_PATCH) $(wildcard $(R15_BENCH_PATCH)) $(R13_PATCH) $(R12_PATCH) $(R11_PATCH) \
	$(shell cat rtl/jdec_lane.f rtl/jdec.f) tb/jdec_tb.sv FORCE
	$(stamp)
$(R15_SOURCES)/rtl/jdec.f: $(R15_SOURCES)/sources.stamp $(R13_SOURCES)/rtl/jdec.f
	rm -rf $(R15_SOURCES)/rtl $(R15_SOURCES)/tb
	mkdir -p $(R15_SOURCES)
	cp -r $(R13_SOURCES)/rtl $(R13_SOURCES)/tb $(R15_SOURCES)
	patch -d $(R15_SOURCES) -p1 --no-backup-if-mismatch -s < $(R15_PATCH)
	if [ -f $(R15_BENCH_PATCH) ]; then patch -d $(R15_SOURCES) -p1 --no-backup-if-mismatch -s < $(R15_BENCH_PATCH); fi
	sed -e 's#^rtl/#$(R15_SOURCES)/rtl/#' rtl/jdec_lane.f > $(R15_SOURCES)/rtl/jdec_lane.f
	sed -e 's#^rtl/#$(R15_SOURCES)/rtl/#' rtl/jdec.f > $@

r15-sources: $(R15_SOURCES)/rtl/jdec.f
.PHONY: r15-sources

# base lane, from the 1.3 lane's netlist
R15_ENV := $(R12_ENV) SPEED_GRADE=r15
R15_LANE := $(R15)/jdec_lane
R15_LANE_FLOW := $(LANE_FLOW) flow/lib/path_classes.tcl flow/lib/spares.tcl

$(R15_LANE)/synth/jdec_lane.v: $(R13_LANE)/synth/jdec_lane.v
	mkdir -p $(dir $@)
	cp $< $@

$(eval $(call release_lane_stages,$(R15),$(R15_LANE_FLOW),$(R15_ENV)))

# global placement only, for CI: the database, and a netlist without the scan outputs for the equivalence check
$(R15_LANE)/2_1_global.odb: $(R15_LANE)/1_floorplan.odb flow/lib/place.tcl flow/lib/gate.tcl flow/lib/spares.tcl \
	flow/jdec_lane/r15.tcl
	BLOCK=jdec_lane RESULTS=$(R15_LANE) THREADS=$(THREADS) PLACE_UNTIL=global $(R15_ENV) \
	$(PNR) -exit flow/lib/place.tcl > $(R15_LANE)/global.log 2>&1 || (tail -40 $(R15_LANE)/global.log; exit 1)
	grep -E "^(gate|scan|spares)" $(R15_LANE)/global.log
	! grep -hE "STA-[0-9]+.*(not found|does nothing)" $(R15_LANE)/floorplan.log $(R15_LANE)/global.log

# views from the final lane, or from its global placement for CI's early sign-off of the revision's top
R15_LANE_VIEW_STAGE ?= 6_final
$(R15_LANE)/abstract/jdec_lane_slow.lib: $(R15_LANE)/$(R15_LANE_VIEW_STAGE).odb flow/lib/abstract.tcl
	$(call lane_views,$(R15_LANE),$(R15_LANE_VIEW_STAGE),$(ECO_ENV) SPEED_GRADE=r15)

r15-lane-place: $(R15_LANE)/2_place.odb
r15-lane: $(R15_LANE)/6_final.gds $(R15_LANE)/6_final.png $(R15_LANE)/abstract/jdec_lane_slow.lib
$(R15_LANE)/6_final.v: $(R15_LANE)/6_final.odb
	@test -f $@
.PHONY: r15-lane-place r15-lane

# base top, from the 1.3 top's netlist, on the base lane's views
R15_TOP := $(R15)/jdec
R15_TOP_FLOW := $(TOP_FLOW) flow/lib/path_classes.tcl flow/lib/spares.tcl

$(R15_TOP)/synth/jdec.v: $(R13_TOP)/synth/jdec.v
	mkdir -p $(dir $@)
	cp $< $@

$(eval $(call release_top_stages,$(R15),$(R15_TOP_FLOW),$(R15_ENV)))

# the top's netlist is copied, not synthesized against the lane's views, so its floorplan waits for them and its
# stamp holds them: every stage of the top reads them from $(R15_LANE)/abstract
$(R15_TOP)/floorplan.stamp: $(R15_LANE)/abstract/jdec_lane.lef $(R15_LANE)/abstract/jdec_lane_slow.lib

r15-top-place: $(R15_TOP)/2_place.odb
r15-top: $(R15_TOP)/6_final.gds $(R15_TOP)/6_final.png
.PHONY: r15-top-place r15-top

# the base top's layer capacitance, fitted to its own extraction before the fix stage
R15_LAYER_RC := $(BUILD)/checks/r15/layer_rc

r15-layer-rc: $(R15_TOP)/5_3_fix.odb
	mkdir -p $(R15_LAYER_RC)
	BLOCK=jdec RESULTS=$(R15_TOP) THREADS=$(THREADS) LAYER_RC_STAGE=5_2_route LAYER_RC_SPEF=5_3_fix_start \
		LAYER_RC_OUT=$(R15_LAYER_RC)/top $(R15_ENV) $(PNR) -exit flow/lib/layer_rc.tcl > $(R15_LAYER_RC)/top.log 2>&1
	python3 flow/lib/layer_rc_fit.py --lengths $(R15_LAYER_RC)/top.lengths --caps $(R15_LAYER_RC)/top.caps \
		--kit-rc $(KIT_UPDATE)/setRC.tcl --source "the routed base top (5_2_route, make r15-layer-rc)" \
		> $(R15_LAYER_RC)/r15_layer_rc.tcl
	diff flow/jdec/r15_layer_rc.tcl $(R15_LAYER_RC)/r15_layer_rc.tcl || true

.PHONY: r15-layer-rc

# the base lane's supply feed points, one set for each row of lanes, generated from the routed layouts
r15-supply: $(R15_TOP)/6_final.def $(R15_LANE)/6_final.def flow/lib/supply_points.py
	for orientation in R0 MX; do \
		python3 flow/lib/supply_points.py --top $(R15_TOP)/6_final.def --lane $(R15_LANE)/6_final.def --level lane \
			--orientation $$orientation > signoff/jdec_lane_r15.supply_$$(echo $$orientation | tr A-Z a-z).toml || exit 1; \
	done
	git diff --stat -- signoff/jdec_lane_r15.supply_r0.toml signoff/jdec_lane_r15.supply_mx.toml

.PHONY: r15-supply

# sign-off of both base levels, the lane first, whose report the top's levels check reads
signoff-lane-r15: r15-lane signoff-top-mono
	$(call signoff_run,jdec_lane_r15)

signoff-top-r15: r15-top signoff-lane-r15
	$(call signoff_run,jdec_r15)

.PHONY: signoff-lane-r15 signoff-top-r15

# flat timing of both base levels
flat-timing-r15: $(R15_TOP)/6_final.odb $(R15_LANE)/abstract/jdec_lane_slow.lib
	$(call flat_timing,$(R15),$(FLAT)/r15,$(ECO_ENV) FLAT_FUNC_SDC=constraints/jdec_r13.func.sdc)

.PHONY: flat-timing-r15

# the project's own checks on the base databases, the spare clusters among the targets
R15_CHECKS := $(BUILD)/checks/r15

own-checks-r15: r15-lane r15-top
	$(MAKE) -j1 flat-timing-r15
	$(call final_targets,$(R15),$(FINAL_CHECKS)/r15,$(ECO_ENV) SPEED_GRADE=r15 TARGETS_FROZEN_DEF=$(R13)/$$block/6_final.def)
	$(MAKE) -j1 scan-check-lane scan-check-top CHECKS=$(R15_CHECKS) SCAN_LANE_NETLIST=$(R15_LANE)/6_final.v \
		SCAN_TOP_NETLIST=$(R15_TOP)/6_final.v SCAN_TOP_LANE_NETLIST=$(R15_LANE)/6_final.v
	$(MAKE) -j1 xprop-check-lane xprop-check-top xprop-check-top-netlist throughput-check CHECKS=$(R15_CHECKS) \
		DESIGN_FILE=designs/jdec_r13.json LANE_SOURCES="$(shell cat $(R12_SOURCES)/rtl/jdec_lane.f)" \
		XPROP_LANE_NETLIST=$(R15_LANE)/6_final.v XPROP_TOP_NETLIST=$(R15_TOP)/6_final.v \
		XPROP_TOP_LANE_NETLIST=$(R15_LANE)/6_final.v THROUGHPUT_TOP_NETLIST=$(R15_TOP)/6_final.v \
		THROUGHPUT_LANE_NETLIST=$(R15_LANE)/6_final.v

.PHONY: own-checks-r15

# power by group and unit of both base levels at 125 MHz
power-groups-r15: signoff-top-r15
	$(MAKE) power-groups POWER_RUN=$(BUILD)/signoff/jdec_lane_r15 POWER_GOAL=19.38
	$(MAKE) power-groups POWER_RUN=$(BUILD)/signoff/jdec_r15

.PHONY: power-groups-r15

# pictures of both base levels with the spare cells marked
$(R15)/%/6_final_spares.png: $(R15)/%/6_final.gds flow/lib/eco_picture.py
	klayout -zz -rd gds=$< -rd final_def=$(R15)/$*/6_final.def -rd mark='spare[0-9]+_' -rd png=$@ \
		-r flow/lib/eco_picture.py > $(R15)/$*/picture_spares.log 2>&1 || (tail -5 $(R15)/$*/picture_spares.log; exit 1)
	grep "^picture" $(R15)/$*/picture_spares.log

r15-pictures: $(R15_LANE)/6_final_spares.png $(R15_TOP)/6_final_spares.png
.PHONY: r15-pictures
