# release 1.3: the 125 MHz speed grade, both levels built again from synthesis at 8.0 ns
# The lane's RTL is that of 1.2. The top's is the 1.2 RTL with the patch in eco/ applied to a copy. Every
# stage is the 1.2 flow's own with the speed grade's constraints and settings (flow/LEVEL/r13.tcl).

R13 := $(BUILD)/r13
R13_SOURCES := $(R13)/src
R13_PATCH := eco/release_1_3.patch
R13_ENV := $(R12_ENV) SPEED_GRADE=r13

$(R13_SOURCES)/sources.stamp: $(R13_PATCH) $(R12_PATCH) $(R11_PATCH) $(shell cat rtl/jdec_lane.f rtl/jdec.f) tb/jdec_tb.sv FORCE
	$(stamp)
$(R13_SOURCES)/rtl/jdec.f: $(R13_SOURCES)/sources.stamp $(R12_SOURCES)/rtl/jdec.f
	rm -rf $(R13_SOURCES)/rtl $(R13_SOURCES)/tb
	mkdir -p $(R13_SOURCES)
	cp -r $(R12_SOURCES)/rtl $(R12_SOURCES)/tb $(R13_SOURCES)
	patch -d $(R13_SOURCES) -p1 --no-backup-if-mismatch -s < $(R13_PATCH)
	sed -e 's#^rtl/#$(R13_SOURCES)/rtl/#' rtl/jdec_lane.f > $(R13_SOURCES)/rtl/jdec_lane.f
	sed -e 's#^rtl/#$(R13_SOURCES)/rtl/#' rtl/jdec.f > $@

r13-sources: $(R13_SOURCES)/rtl/jdec.f
.PHONY: r13-sources

# lane, from the 1.2 sources
R13_LANE := $(R13)/jdec_lane
R13_LANE_FLOW := $(LANE_FLOW) flow/lib/path_classes.tcl

$(R13_LANE)/synth.stamp: $(R12_SOURCES)/rtl/jdec.f $(R12_SOURCES)/sources.stamp $(KIT_UPDATE)/banned_twins.txt \
	constraints/jdec_lane_r13.func.sdc flow/jdec_lane/synth.sdc tools/synth.tcl FORCE
	$(stamp)
$(R13_LANE)/synth/jdec_lane.v: $(R13_LANE)/synth.stamp
	$(call synthesize,jdec_lane,$(R12_SOURCES)/rtl/jdec_lane.f,constraints/jdec_lane_r13.func.sdc,$(R13_LANE)/synth,$(R12_LANE_LIBS),,HUFF_TABLES=4,flow/jdec_lane/synth.sdc,sg13g2_a21oi_2)

$(eval $(call release_lane_stages,$(R13),$(R13_LANE_FLOW),$(R13_ENV)))

$(R13_LANE)/abstract/jdec_lane_slow.lib: $(R13_LANE)/6_final.odb flow/lib/abstract.tcl
	$(call lane_views,$(R13_LANE),6_final,$(ECO_ENV) SPEED_GRADE=r13)

r13-lane-place: $(R13_LANE)/2_place.odb
r13-lane: $(R13_LANE)/6_final.gds $(R13_LANE)/6_final.png $(R13_LANE)/abstract/jdec_lane_slow.lib
.PHONY: r13-lane-place r13-lane

# top, on the 1.3 lane's views
R13_TOP := $(R13)/jdec
R13_TOP_FLOW := $(TOP_FLOW) flow/lib/path_classes.tcl
R13_TOP_LIBS := $(KIT_UPDATE)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(call SRAM_SLOW,1P_512x64) \
	$(R13_LANE)/abstract/jdec_lane_slow.lib

$(R13_TOP)/synth.stamp: $(R13_SOURCES)/rtl/jdec.f $(R13_SOURCES)/sources.stamp $(KIT_UPDATE)/banned_twins.txt $(R13_LANE)/abstract/jdec_lane_slow.lib \
	constraints/jdec_r13.func.sdc tools/synth.tcl FORCE
	$(stamp)
$(R13_TOP)/synth/jdec.v: $(R13_TOP)/synth.stamp
	$(call synthesize,jdec,$(R13_SOURCES)/rtl/jdec.f,constraints/jdec_r13.func.sdc,$(R13_TOP)/synth,$(R13_TOP_LIBS),,,,sg13g2_a21oi_2)

$(eval $(call release_top_stages,$(R13),$(R13_TOP_FLOW),$(R13_ENV)))

r13-top-place: $(R13_TOP)/2_place.odb
r13-top: $(R13_TOP)/6_final.gds $(R13_TOP)/6_final.png
.PHONY: r13-top-place r13-top

# sign-off of both 1.3 levels, the lane first, whose report the top's levels check reads
signoff-lane-r13: r13-lane signoff-top-r12
	$(call signoff_run,jdec_lane_r13)

signoff-top-r13: r13-top signoff-lane-r13
	$(call signoff_run,jdec_r13)

.PHONY: signoff-lane-r13 signoff-top-r13

# the routed 1.2 levels under the 1.3 constraints: sign-off's timing, then every path class at each corner
# It reads the 1.2 build in place and builds nothing.
MEASURE := $(BUILD)/measure
MEASURE_ENV = SPEED_GRADE=r13 KIT_UPDATE=$(KIT_UPDATE) THREADS=$(THREADS)
measure_corner = slow_1p08V_125C fast_1p32V_m40C

define measure_level
	signoff run signoff/$(2)_r13.toml -D build=r12 --only timing --out $(MEASURE)/$(1) -j $(THREADS) > $(MEASURE)/$(1).log 2>&1 || true
	grep -E "^(PASS|FAIL)|fail |^figures|^SIGNOFF" $(MEASURE)/$(1).log
	for corner in slow fast; do \
		spef=$(MEASURE)/$(1)/parasitics/$$(echo $(measure_corner) | tr ' ' '\n' | grep ^$$corner).spef; \
		BLOCK=$(2) RESULTS=$(R12)/$(2) MEASURE_CORNER=$$corner MEASURE_NETLIST=$(R12)/$(2)/6_final.v MEASURE_SPEF=$$spef \
		MEASURE_OUT=$(MEASURE)/$(1)_$$corner.rpt $(3) $(MEASURE_ENV) \
		$(PNR) -exit flow/lib/measure.tcl > $(MEASURE)/$(1)_$$corner.log 2>&1 || exit 1; \
		grep "^stage" $(MEASURE)/$(1)_$$corner.log; \
	done
endef

measure-r13:
	mkdir -p $(MEASURE)
	$(call measure_level,lane_r12,jdec_lane,)
	$(call measure_level,top_r12,jdec,MEASURE_LANE_VIEWS=$(R12_LANE)/abstract)

.PHONY: measure-r13

# flat timing of both 1.3 levels
flat-timing-r13: $(R13_TOP)/6_final.odb $(R13_LANE)/abstract/jdec_lane_slow.lib
	$(call flat_timing,$(R13),$(FLAT)/r13,$(ECO_ENV) FLAT_FUNC_SDC=constraints/jdec_r13.func.sdc)

.PHONY: flat-timing-r13

# the project's own checks on the 1.3 databases
R13_CHECKS := $(BUILD)/checks/r13

own-checks-r13: r13-lane r13-top
	$(MAKE) -j1 flat-timing-r13
	$(call final_targets,$(R13),$(FINAL_CHECKS)/r13,$(ECO_ENV) SPEED_GRADE=r13 TARGETS_FROZEN_DEF=$(R12)/$$block/6_final.def)
	$(MAKE) -j1 scan-check-lane scan-check-top CHECKS=$(R13_CHECKS) SCAN_LANE_NETLIST=$(R13_LANE)/6_final.v \
		SCAN_TOP_NETLIST=$(R13_TOP)/6_final.v SCAN_TOP_LANE_NETLIST=$(R13_LANE)/6_final.v
	$(MAKE) -j1 xprop-check-lane xprop-check-top xprop-check-top-netlist throughput-check CHECKS=$(R13_CHECKS) \
		DESIGN_FILE=designs/jdec_r13.json LANE_SOURCES="$(shell cat $(R12_SOURCES)/rtl/jdec_lane.f)" \
		XPROP_LANE_NETLIST=$(R13_LANE)/6_final.v XPROP_TOP_NETLIST=$(R13_TOP)/6_final.v \
		XPROP_TOP_LANE_NETLIST=$(R13_LANE)/6_final.v THROUGHPUT_TOP_NETLIST=$(R13_TOP)/6_final.v \
		THROUGHPUT_LANE_NETLIST=$(R13_LANE)/6_final.v
	$(MAKE) -j1 error-bits-check ERROR_BITS_SOURCES=$(R13_SOURCES) ERROR_BITS=$(BUILD)/error_bits/r13
	$(MAKE) -j1 speed-grade speed-grade-faults speed-grade-faults-r13
	$(MAKE) -j1 r13-equiv-units r13-mutant-proofs

.PHONY: own-checks-r13

# power by group and unit of both 1.3 levels at 125 MHz
power-groups-r13: signoff-top-r13
	$(MAKE) power-groups POWER_RUN=$(BUILD)/signoff/jdec_lane_r13 POWER_GOAL=19.38
	$(MAKE) power-groups POWER_RUN=$(BUILD)/signoff/jdec_r13

.PHONY: power-groups-r13

# hand-off SDCs of both 1.3 levels: the speed grade's functional constraints and the shared shift ones
$(R13_LANE)/6_final.func.sdc: $(R13_LANE)/6_final.odb constraints/jdec_lane_r13.func.sdc flow/lib/handoff_sdc.tcl $(SDC_HELPER)
	$(call handoff_sdc,$(R13_LANE),jdec_lane,func,$(ECO_ENV),constraints/jdec_lane_r13.func.sdc)
$(R13_LANE)/6_final.shift.sdc: $(R13_LANE)/6_final.odb constraints/jdec_lane.shift.sdc flow/lib/handoff_sdc.tcl $(SDC_HELPER)
	$(call handoff_sdc,$(R13_LANE),jdec_lane,shift,$(ECO_ENV))
$(R13_TOP)/6_final.func.sdc: $(R13_TOP)/6_final.odb $(R13_LANE)/abstract/jdec_lane_slow.lib constraints/jdec_r13.func.sdc \
	flow/lib/handoff_sdc.tcl $(SDC_HELPER)
	$(call handoff_sdc,$(R13_TOP),jdec,func,$(ECO_ENV) SDC_LANE_VIEWS=$(R13_LANE)/abstract,constraints/jdec_r13.func.sdc)
$(R13_TOP)/6_final.shift.sdc: $(R13_TOP)/6_final.odb $(R13_LANE)/abstract/jdec_lane_slow.lib constraints/jdec.shift.sdc \
	flow/lib/handoff_sdc.tcl $(SDC_HELPER)
	$(call handoff_sdc,$(R13_TOP),jdec,shift,$(ECO_ENV) SDC_LANE_VIEWS=$(R13_LANE)/abstract)

R13_SDCS := $(foreach level,$(R13_LANE) $(R13_TOP),$(foreach mode,func shift,$(level)/6_final.$(mode).sdc))

handoff-r13: handoff-r12 r13-lane r13-top $(R13_SDCS)
	$(call handoff_views,$(R13),$(HANDOFF)/r13)
	$(call read_views,$(HANDOFF)/r13,$(HANDOFF_LOGS)/r13,jdec_lane jdec,$(ECO_ENV),r13)
	ls -l $(HANDOFF)/r13/*

.PHONY: handoff-r13

# the released levels, 1.0 to 1.6, of this build against another build folder, file by file
RELEASED_LEVELS := jdec_lane jdec eco/jdec_lane eco/jdec r11/jdec r12/jdec_lane r12/jdec r13/jdec_lane r13/jdec \
	mono/jdec_lane mono/jdec r15/jdec_lane r15/jdec r15/metal/jdec r16/jdec_lane r16/jdec r16/mono/jdec_lane r16/mono/jdec

compare-released:
	@test -n "$(REFERENCE_BUILD)" || (echo "compare: name the other build folder in REFERENCE_BUILD"; exit 1)
	flow/lib/compare_builds.sh $(BUILD) $(REFERENCE_BUILD) $(RELEASED_LEVELS)

# the released levels' files against their SHA-256 sums, written from a release build by make released-sums
RELEASED_SUMS := runs/released_files.sha256
# A lane's views carry the derivative's module name in its folder.
released_views = $(addprefix abstract/jdec_lane$(if $(findstring mono/,$(1)),_mono),.lef _slow.lib _typ.lib _fast.lib)
released_files = $(foreach level,$(RELEASED_LEVELS),$(addprefix $(level)/,6_final.def 6_final.v 6_final_slow.spef \
	6_final_typ.spef 6_final_fast.spef 6_final.gds $(if $(filter %jdec_lane,$(level)),$(call released_views,$(level)))))

released-sums:
	@test -n "$(REFERENCE_BUILD)" || (echo "released sums: name the release build folder in REFERENCE_BUILD"; exit 1)
	(echo "# generated by make released-sums from a release build; do not edit"; \
		cd $(REFERENCE_BUILD) && sha256sum $(released_files)) > $(RELEASED_SUMS)

released-check: lane-final top-final eco-lane eco-top r11-top r12-lane r12-top r13-lane r13-top mono-lane mono-top \
	r15-lane r15-top r15-metal r16-lane r16-top r16-mono-lane r16-mono-top
	cd $(BUILD) && grep -v "^#" $(CURDIR)/$(RELEASED_SUMS) | sha256sum --quiet -c - && \
		echo "released: $$(grep -vc "^#" $(CURDIR)/$(RELEASED_SUMS)) files of releases 1.0 to 1.6 identical to the release builds"

.PHONY: compare-released released-sums released-check

# the 1.3 lane's supply feed points, one set for each row of lanes, generated from the routed layouts
r13-supply: $(R13_TOP)/6_final.def $(R13_LANE)/6_final.def flow/lib/supply_points.py
	for orientation in R0 MX; do \
		python3 flow/lib/supply_points.py --top $(R13_TOP)/6_final.def --lane $(R13_LANE)/6_final.def --level lane \
			--orientation $$orientation > signoff/jdec_lane_r13.supply_$$(echo $$orientation | tr A-Z a-z).toml || exit 1; \
	done
	git diff --stat -- signoff/jdec_lane_r13.supply_r0.toml signoff/jdec_lane_r13.supply_mx.toml

.PHONY: r13-supply
