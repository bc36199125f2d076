# release 1.4: the monochrome derivative, with two Huffman tables resident in each lane
# Its sources are the 1.3 sources with the patches in eco/ applied to a copy: the RTL's (module names, the
# 256-word table RAM, the table addresses, the START check, the product register) and the bench's. The lane
# and the top have module names of their own, so that both products' views can sit in one library.

MONO := $(BUILD)/mono
MONO_SOURCES := $(MONO)/src
MONO_PATCH := eco/release_1_4.patch
MONO_BENCH_PATCH := eco/release_1_4_bench.patch
MONO_NAMES := s\#/jdec_lane.sv\#/jdec_lane_mono.sv\#; s\#/jdec.sv\#/jdec_mono.sv\#; s\#1p_512x32\#1p_256x32\#

$(MONO_SOURCES)/sources.stamp: $(MONO_PATCH) $(MONO_BENCH_PATCH) $(R13_PATCH) $(R12_PATCH) $(R11_PATCH) \
	$(shell cat rtl/jdec_lane.f rtl/jdec.f) tb/jdec_tb.sv FORCE
	$(stamp)
$(MONO_SOURCES)/rtl/jdec_mono.f: $(MONO_SOURCES)/sources.stamp $(R13_SOURCES)/rtl/jdec.f
	rm -rf $(MONO_SOURCES)/rtl $(MONO_SOURCES)/tb
	mkdir -p $(MONO_SOURCES)
	cp -r $(R13_SOURCES)/rtl $(R13_SOURCES)/tb $(MONO_SOURCES)
	rm -f $(MONO_SOURCES)/rtl/*.f
	patch -d $(MONO_SOURCES) -p1 --no-backup-if-mismatch -s < $(MONO_PATCH)
	patch -d $(MONO_SOURCES) -p1 --no-backup-if-mismatch -s < $(MONO_BENCH_PATCH)
	sed -e '$(MONO_NAMES)' -e 's#^rtl/#$(MONO_SOURCES)/rtl/#' rtl/jdec_lane.f > $(MONO_SOURCES)/rtl/jdec_lane_mono.f
	sed -e '$(MONO_NAMES)' -e 's#^rtl/#$(MONO_SOURCES)/rtl/#' rtl/jdec.f > $@

mono-sources: $(MONO_SOURCES)/rtl/jdec_mono.f
.PHONY: mono-sources

MONO_ENV := $(R12_ENV) SPEED_GRADE=mono DESIGN_SUFFIX=_mono

# lane
MONO_LANE := $(MONO)/jdec_lane
MONO_LANE_FLOW := $(LANE_FLOW) flow/lib/path_classes.tcl
MONO_LANE_LIBS := $(KIT_UPDATE)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(call SRAM_SLOW,2P_512x32) \
	$(call SRAM_SLOW,1P_256x32) $(call SRAM_SLOW,2P_512x16)

# Synthesis follows the RTL's patch and the 1.3 sources, not the bench's patch.
$(MONO_LANE)/synth.stamp: $(MONO_SOURCES)/rtl/jdec_mono.f $(MONO_PATCH) $(R13_SOURCES)/sources.stamp $(KIT_UPDATE)/banned_twins.txt \
	constraints/jdec_lane_mono.func.sdc flow/jdec_lane/synth.sdc tools/synth.tcl FORCE
	$(stamp)
$(MONO_LANE)/synth/jdec_lane_mono.v: $(MONO_LANE)/synth.stamp
	$(call synthesize,jdec_lane_mono,$(MONO_SOURCES)/rtl/jdec_lane_mono.f,constraints/jdec_lane_mono.func.sdc,$(MONO_LANE)/synth,$(MONO_LANE_LIBS),,,flow/jdec_lane/synth.sdc,sg13g2_a21oi_2)

mono-lane-synth: $(MONO_LANE)/synth/jdec_lane_mono.v
.PHONY: mono-lane-synth

$(eval $(call release_lane_stages,$(MONO),$(MONO_LANE_FLOW),$(MONO_ENV),jdec_lane_mono))

# global placement only, for CI: the database, and a netlist without the scan outputs for the equivalence check
$(MONO_LANE)/2_1_global.odb: $(MONO_LANE)/1_floorplan.odb flow/lib/place.tcl flow/lib/gate.tcl
	BLOCK=jdec_lane RESULTS=$(MONO_LANE) THREADS=$(THREADS) PLACE_UNTIL=global $(MONO_ENV) \
	$(PNR) -exit flow/lib/place.tcl > $(MONO_LANE)/global.log 2>&1 || (tail -40 $(MONO_LANE)/global.log; exit 1)
	grep -E "^(gate|scan)" $(MONO_LANE)/global.log
	! grep -hE "STA-[0-9]+.*(not found|does nothing)" $(MONO_LANE)/floorplan.log $(MONO_LANE)/global.log

mono-lane-place: $(MONO_LANE)/2_place.odb
.PHONY: mono-lane-place

# views from the final lane, or from its global placement for CI's early sign-off of the top
MONO_LANE_VIEW_STAGE ?= 6_final
$(MONO_LANE)/abstract/jdec_lane_mono_slow.lib: $(MONO_LANE)/$(MONO_LANE_VIEW_STAGE).odb flow/lib/abstract.tcl
	$(call lane_views,$(MONO_LANE),$(MONO_LANE_VIEW_STAGE),$(ECO_ENV) SPEED_GRADE=mono DESIGN_SUFFIX=_mono)

mono-lane: $(MONO_LANE)/6_final.gds $(MONO_LANE)/6_final.png $(MONO_LANE)/abstract/jdec_lane_mono_slow.lib
.PHONY: mono-lane

# top, on the derivative lane's views
MONO_TOP := $(MONO)/jdec
MONO_TOP_FLOW := $(TOP_FLOW) flow/lib/path_classes.tcl
MONO_TOP_LIBS := $(KIT_UPDATE)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(call SRAM_SLOW,1P_512x64) \
	$(MONO_LANE)/abstract/jdec_lane_mono_slow.lib

$(MONO_TOP)/synth.stamp: $(MONO_SOURCES)/rtl/jdec_mono.f $(MONO_PATCH) $(R13_SOURCES)/sources.stamp $(KIT_UPDATE)/banned_twins.txt \
	$(MONO_LANE)/abstract/jdec_lane_mono_slow.lib constraints/jdec_mono.func.sdc tools/synth.tcl FORCE
	$(stamp)
$(MONO_TOP)/synth/jdec_mono.v: $(MONO_TOP)/synth.stamp
	$(call synthesize,jdec_mono,$(MONO_SOURCES)/rtl/jdec_mono.f,constraints/jdec_mono.func.sdc,$(MONO_TOP)/synth,$(MONO_TOP_LIBS),,,,sg13g2_a21oi_2)

$(eval $(call release_top_stages,$(MONO),$(MONO_TOP_FLOW),$(MONO_ENV),jdec_mono))

mono-top-place: $(MONO_TOP)/2_place.odb
mono-top: $(MONO_TOP)/6_final.gds $(MONO_TOP)/6_final.png
.PHONY: mono-top-place mono-top

# the derivative's module names and table RAM in the GDS, the technology file and the top's picture
$(MONO)/%: LANE_MODULE = jdec_lane_mono
$(MONO)/%: TOP_MODULE = jdec_mono
$(MONO)/%: LANE_MEMORIES = RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_512x16_c2_bm_bist

# supply feed points of both levels, generated from the routed layouts into the sign-off configurations' includes
# The lane has one set for each row of lanes: R0 in the north row, MX in the south row.
mono-supply: $(MONO_TOP)/6_final.def $(MONO_LANE)/6_final.def flow/lib/supply_points.py
	python3 flow/lib/supply_points.py --top $(MONO_TOP)/6_final.def --lane $(MONO_LANE)/6_final.def --level lane \
		--orientation R0 > signoff/jdec_lane_mono.supply_r0.toml
	python3 flow/lib/supply_points.py --top $(MONO_TOP)/6_final.def --lane $(MONO_LANE)/6_final.def --level lane \
		--orientation MX > signoff/jdec_lane_mono.supply_mx.toml
	python3 flow/lib/supply_points.py --top $(MONO_TOP)/6_final.def --lane $(MONO_LANE)/6_final.def --level top \
		> signoff/jdec_mono.supply.toml
	git diff --stat -- signoff/jdec_lane_mono.supply_r0.toml signoff/jdec_lane_mono.supply_mx.toml signoff/jdec_mono.supply.toml

.PHONY: mono-supply

# release sign-off of both derivative levels, the lane first, whose report the top's levels check reads
signoff-lane-mono: mono-lane signoff-top-r13
	$(call signoff_run,jdec_lane_mono)

signoff-top-mono: mono-top signoff-lane-mono
	$(call signoff_run,jdec_mono)

.PHONY: signoff-lane-mono signoff-top-mono

# flat timing of both derivative levels
flat-timing-mono: $(MONO_TOP)/6_final.odb $(MONO_LANE)/abstract/jdec_lane_mono_slow.lib
	$(call flat_timing,$(MONO),$(FLAT)/mono,$(ECO_ENV) DESIGN_SUFFIX=_mono FLAT_FUNC_SDC=constraints/jdec_mono.func.sdc)

.PHONY: flat-timing-mono

# the project's own checks on the derivative's databases
MONO_CHECKS := $(BUILD)/checks/mono
MONO_CHECK_NAMES := CHECK_LANE_MODULE=jdec_lane_mono CHECK_TOP_MODULE=jdec_mono

own-checks-mono: mono-lane mono-top
	$(MAKE) -j1 flat-timing-mono
	$(call final_targets,$(MONO),$(FINAL_CHECKS)/mono,$(ECO_ENV) SPEED_GRADE=mono DESIGN_SUFFIX=_mono)
	$(MAKE) -j1 scan-check-lane scan-check-top CHECKS=$(MONO_CHECKS) $(MONO_CHECK_NAMES) SCAN_LANE_NETLIST=$(MONO_LANE)/6_final.v \
		SCAN_TOP_NETLIST=$(MONO_TOP)/6_final.v SCAN_TOP_LANE_NETLIST=$(MONO_LANE)/6_final.v
	$(MAKE) -j1 xprop-check-lane xprop-check-top xprop-check-top-netlist throughput-check CHECKS=$(MONO_CHECKS) $(MONO_CHECK_NAMES) \
		DESIGN_FILE=designs/jdec_mono.json LANE_SOURCES="$(shell cat $(MONO_SOURCES)/rtl/jdec_lane_mono.f)" \
		XPROP_LANE_NETLIST=$(MONO_LANE)/6_final.v XPROP_TOP_NETLIST=$(MONO_TOP)/6_final.v \
		XPROP_TOP_LANE_NETLIST=$(MONO_LANE)/6_final.v THROUGHPUT_TOP_NETLIST=$(MONO_TOP)/6_final.v \
		THROUGHPUT_LANE_NETLIST=$(MONO_LANE)/6_final.v
	$(MAKE) -j1 mono-bench mono-trace mono-features mono-locked mono-faults mono-equiv-units

.PHONY: own-checks-mono

# power by group and unit of both derivative levels at 125 MHz
power-groups-mono: signoff-top-mono
	$(MAKE) power-groups POWER_RUN=$(BUILD)/signoff/jdec_lane_mono POWER_GOAL=19.38
	$(MAKE) power-groups POWER_RUN=$(BUILD)/signoff/jdec_mono

.PHONY: power-groups-mono

# hand-off views of the derivative under its own module names, beside those of the full block
MONO_VIEW_ENV := $(ECO_ENV) SPEED_GRADE=mono DESIGN_SUFFIX=_mono

$(MONO_LANE)/6_final.func.sdc: $(MONO_LANE)/6_final.odb constraints/jdec_lane_mono.func.sdc flow/lib/handoff_sdc.tcl $(SDC_HELPER)
	$(call handoff_sdc,$(MONO_LANE),jdec_lane,func,$(MONO_VIEW_ENV),constraints/jdec_lane_mono.func.sdc)
$(MONO_LANE)/6_final.shift.sdc: $(MONO_LANE)/6_final.odb constraints/jdec_lane.shift.sdc flow/lib/handoff_sdc.tcl $(SDC_HELPER)
	$(call handoff_sdc,$(MONO_LANE),jdec_lane,shift,$(MONO_VIEW_ENV))
$(MONO_TOP)/6_final.func.sdc: $(MONO_TOP)/6_final.odb $(MONO_LANE)/abstract/jdec_lane_mono_slow.lib constraints/jdec_mono.func.sdc \
	flow/lib/handoff_sdc.tcl $(SDC_HELPER)
	$(call handoff_sdc,$(MONO_TOP),jdec,func,$(MONO_VIEW_ENV) SDC_LANE_VIEWS=$(MONO_LANE)/abstract,constraints/jdec_mono.func.sdc)
$(MONO_TOP)/6_final.shift.sdc: $(MONO_TOP)/6_final.odb $(MONO_LANE)/abstract/jdec_lane_mono_slow.lib constraints/jdec.shift.sdc \
	flow/lib/handoff_sdc.tcl $(SDC_HELPER)
	$(call handoff_sdc,$(MONO_TOP),jdec,shift,$(MONO_VIEW_ENV) SDC_LANE_VIEWS=$(MONO_LANE)/abstract)

MONO_SDCS := $(foreach level,$(MONO_LANE) $(MONO_TOP),$(foreach mode,func shift,$(level)/6_final.$(mode).sdc))
MONO_LANE_MACROS := RM_IHPSG13_2P_512x32_c2_bm_bist:1,RM_IHPSG13_1P_256x32_c2_bm_bist:1,RM_IHPSG13_2P_512x16_c2_bm_bist:1
MONO_TOP_MACROS := jdec_lane_mono:4,RM_IHPSG13_1P_512x64_c2_bm_bist:4

handoff-mono: mono-lane mono-top $(MONO_SDCS)
	$(call handoff_views,$(MONO),$(HANDOFF)/mono,_mono)
	$(call read_views,$(HANDOFF)/mono,$(HANDOFF_LOGS)/mono,jdec_lane_mono jdec_mono,$(MONO_VIEW_ENV),mono,$(MONO_LANE_MACROS),$(MONO_TOP_MACROS))
	ls -l $(HANDOFF)/mono/*

.PHONY: handoff-mono

# the derivative top's layer capacitance, fitted to the extraction of a routed top
# The committed fit comes from a top routed on the kit's layer RC. A fit to a top routed on the fitted figures
# comes out within a few percent of them.
MONO_LAYER_RC := $(BUILD)/checks/mono/layer_rc

mono-layer-rc: $(MONO_TOP)/5_3_fix.odb
	mkdir -p $(MONO_LAYER_RC)
	BLOCK=jdec RESULTS=$(MONO_TOP) THREADS=$(THREADS) LAYER_RC_STAGE=5_2_route LAYER_RC_SPEF=5_3_fix_start \
		LAYER_RC_OUT=$(MONO_LAYER_RC)/top $(MONO_ENV) $(PNR) -exit flow/lib/layer_rc.tcl > $(MONO_LAYER_RC)/top.log 2>&1
	python3 flow/lib/layer_rc_fit.py --lengths $(MONO_LAYER_RC)/top.lengths --caps $(MONO_LAYER_RC)/top.caps \
		--kit-rc $(KIT_UPDATE)/setRC.tcl --source "the routed derivative top (5_2_route, make mono-layer-rc)" \
		> $(MONO_LAYER_RC)/mono_layer_rc.tcl
	diff flow/jdec/mono_layer_rc.tcl $(MONO_LAYER_RC)/mono_layer_rc.tcl || true

.PHONY: mono-layer-rc
