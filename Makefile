include tools/tools.mk

# the kit and the flow's platform files, where the build machine keeps them
export PDK_ROOT ?= /opt/pdk
export FLOW_HOME ?= /opt/orfs/flow

BUILD ?= build
KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2
TECH_LEF := $(PLATFORM)/lef/sg13g2_tech.lef
CELL_LEF := $(PLATFORM)/lef/sg13g2_stdcell.lef
SLOW_CELLS := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
SRAM_SLOW = $(KIT)/sg13g2_sram/lib/RM_IHPSG13_$(1)_c2_bm_bist_slow_1p08V_125C.lib

LANE_LIBS := $(SLOW_CELLS) $(call SRAM_SLOW,2P_512x32) $(call SRAM_SLOW,1P_512x32) $(call SRAM_SLOW,2P_512x16)
LANE_SOURCES := $(shell cat rtl/jdec_lane.f)
LANE_FLOW := flow/lib/common.tcl flow/lib/rc_corners.tcl flow/lib/scan.tcl $(wildcard flow/jdec_lane/*.tcl)
LANE_VIEWS := $(BUILD)/jdec_lane/abstract
TOP_LIBS := $(SLOW_CELLS) $(call SRAM_SLOW,1P_512x64) $(LANE_VIEWS)/jdec_lane_slow.lib
TOP_SOURCES := $(shell cat rtl/jdec.f)
TOP_FLOW := flow/lib/common.tcl flow/lib/rc_corners.tcl flow/lib/scan.tcl $(wildcard flow/jdec/*.tcl)

# content stamps: a stage runs again when what it reads changes, not when a checkout renews its dates
define stamp
	@mkdir -p $(dir $@)
	@sha256sum $(filter-out FORCE,$^) | cmp -s - $@ 2>/dev/null || sha256sum $(filter-out FORCE,$^) > $@
endef
FORCE:

# intermediate files such as the layout viewer technology files are kept
.SECONDARY:
.PHONY: FORCE model model-faults ci ci-cases ci-function ci-flow ci-equiv ci-early ci-targets model lane-synth lane-floorplan lane-place lane-views top-synth top-floorplan top-place

# lane
$(BUILD)/jdec_lane/synth.stamp: rtl/jdec_lane.f $(LANE_SOURCES) constraints/jdec_lane.func.sdc flow/jdec_lane/synth.sdc tools/synth.tcl FORCE
	$(stamp)
$(BUILD)/jdec_lane/synth/jdec_lane.v: $(BUILD)/jdec_lane/synth.stamp
	$(call synthesize,jdec_lane,rtl/jdec_lane.f,constraints/jdec_lane.func.sdc,$(BUILD)/jdec_lane/synth,$(LANE_LIBS),,HUFF_TABLES=4,flow/jdec_lane/synth.sdc)

$(BUILD)/jdec_lane/floorplan.stamp: $(BUILD)/jdec_lane/synth/jdec_lane.v flow/lib/floorplan.tcl $(LANE_FLOW) FORCE
	$(stamp)
$(BUILD)/jdec_lane/1_floorplan.odb: $(BUILD)/jdec_lane/floorplan.stamp
	$(call layout,jdec_lane,floorplan)

$(BUILD)/jdec_lane/place.stamp: $(BUILD)/jdec_lane/1_floorplan.odb flow/lib/place.tcl $(LANE_FLOW) FORCE
	$(stamp)
$(BUILD)/jdec_lane/2_place.odb: $(BUILD)/jdec_lane/place.stamp
	$(call layout,jdec_lane,place)

lane-synth: $(BUILD)/jdec_lane/synth/jdec_lane.v
lane-floorplan: $(BUILD)/jdec_lane/1_floorplan.odb
lane-place: $(BUILD)/jdec_lane/2_place.odb

# lane views for the top, from the routed lane, and a top's own views for a parent
# $(call block_views,block,results folder,stage,environment): one session a corner, the LEF with the slow one
define block_views
	for corner in slow typ fast; do \
	BLOCK=$(1) RESULTS=$(2) THREADS=$(THREADS) ABSTRACT_STAGE=$(3) ABSTRACT_CORNER=$$corner CORNERS=$$corner $(4) \
	$(PNR) -exit flow/lib/abstract.tcl > $(2)/abstract_$$corner.log 2>&1 || exit 1; done
endef
lane_views = $(call block_views,jdec_lane,$(1),$(2),$(3))

LANE_VIEW_STAGE ?= 6_final
$(LANE_VIEWS)/jdec_lane_slow.lib: $(BUILD)/jdec_lane/$(LANE_VIEW_STAGE).odb flow/lib/abstract.tcl
	$(call lane_views,$(BUILD)/jdec_lane,$(LANE_VIEW_STAGE),)
%/jdec_lane/abstract/jdec_lane.lef: %/jdec_lane/abstract/jdec_lane_slow.lib
	@test -f $@
lane-views: $(LANE_VIEWS)/jdec_lane_slow.lib

# top
$(BUILD)/jdec/synth.stamp: rtl/jdec.f $(TOP_SOURCES) constraints/jdec.func.sdc tools/synth.tcl $(LANE_VIEWS)/jdec_lane_slow.lib FORCE
	$(stamp)
$(BUILD)/jdec/synth/jdec.v: $(BUILD)/jdec/synth.stamp
	$(call synthesize,jdec,rtl/jdec.f,constraints/jdec.func.sdc,$(BUILD)/jdec/synth,$(TOP_LIBS),,)

$(BUILD)/jdec/floorplan.stamp: $(BUILD)/jdec/synth/jdec.v flow/lib/floorplan.tcl $(TOP_FLOW) FORCE
	$(stamp)
$(BUILD)/jdec/1_floorplan.odb: $(BUILD)/jdec/floorplan.stamp
	$(call layout,jdec,floorplan)

$(BUILD)/jdec/place.stamp: $(BUILD)/jdec/1_floorplan.odb flow/lib/place.tcl $(TOP_FLOW) FORCE
	$(stamp)
$(BUILD)/jdec/2_place.odb: $(BUILD)/jdec/place.stamp
	$(call layout,jdec,place)

top-synth: $(BUILD)/jdec/synth/jdec.v
top-floorplan: $(BUILD)/jdec/1_floorplan.odb
top-place: $(BUILD)/jdec/2_place.odb

# ordering models, outside CI (Debian package rumur)
model:
	murphi/check.sh murphi/release_messages.m $(BUILD)/murphi
	murphi/check.sh murphi/reassembly_pipeline.m $(BUILD)/murphi
	murphi/check.sh murphi/reassembly_pipeline_r13.m $(BUILD)/murphi

model-faults:
	for fault in 1 2 3 4 5 6 7; do murphi/check.sh murphi/release_messages.m $(BUILD)/murphi $$fault || exit 1; done
	for fault in 1 2 3 4 5 6 7 8; do murphi/check.sh murphi/reassembly_pipeline.m $(BUILD)/murphi $$fault || exit 1; done
	for fault in 1 2 3 4 5 6 7 8 9 10 11 12 13 14; do murphi/check.sh murphi/reassembly_pipeline_r13.m $(BUILD)/murphi $$fault || exit 1; done

# clock tree, routing and hand-off views
-include flow/backend.mk
-include flow/backend_top.mk

# kit update by ECO on both levels
include flow/eco.mk

# sign-off of both levels, own checks on the final databases, hand-off views
include flow/signoff.mk
include flow/handoff.mk

# own checks: scan shift through every chain, four-state outputs after reset
include tools/checks.mk
include tests/common/fault_copy.mk
include tools/error_bits.mk
include flow/r11.mk
include flow/r12.mk
include flow/r13.mk
include flow/mono.mk
include flow/r15.mk
include tools/r15.mk
include flow/r15_metal.mk
include flow/r16.mk
include tools/r16.mk
include tools/equiv_rtl.mk
include tools/gating.mk
include tools/speed_grade.mk
include tools/mono.mk
include flow/power.mk
include flow/drc.mk
include flow/unit_sizes.mk

# continuous integration
# CI runs the function of the newest version of both products (release 1.6), and the 1.5 base lane's flow to
# global placement, on which the 1.6 lane is a metal-only revision. The earlier releases' function runs are part of their sign-off runs in make
# signoff, where their builds are also compared file by file.
CI := $(BUILD)/ci
LANE_EQUIV_LIBS := $(SLOW_CELLS) $(call SRAM_SLOW,2P_512x32) $(call SRAM_SLOW,1P_512x32) $(call SRAM_SLOW,2P_512x16)
BASE_EQUIV_LIBS := $(abspath $(KIT_UPDATE)/lib/sg13g2_stdcell_slow_1p08V_125C.lib) $(call SRAM_SLOW,2P_512x32) \
	$(call SRAM_SLOW,1P_512x32) $(call SRAM_SLOW,2P_512x16)

ci: ci-cases ci-function ci-flow ci-targets ci-equiv ci-early ci-checks
	@echo "ci: 7 passed, 0 failed"

ci-checks: $(R15_LANE)/2_1_global.odb
	$(MAKE) r16-sources
	$(MAKE) xprop-check-lane xprop-check-top scan-check-lane DESIGN_FILE=designs/jdec_r16.json \
		LANE_SOURCES="$(shell cat $(R12_SOURCES)/rtl/jdec_lane.f)" SCAN_LANE_NETLIST=$(R15_LANE)/2_1_global.v \
		XPROP_LANE_NETLIST=$(R15_LANE)/2_1_global.v

ci-cases:
	python3 model/check_cases.py

# both products are timed at the updated kit's corners, so the kit update is made first
ci-function:
	$(MAKE) r16-sources $(KIT_UPDATE)/banned_twins.txt
	signoff run signoff/jdec_r16.toml --only lock,design,bench,coverage,mutants -j $(THREADS) --out $(CI)/jdec_r16.function
	signoff run signoff/jdec_lane_mono_r16.toml --only lock,design,bench,coverage,mutants -j $(THREADS) --out $(CI)/jdec_lane_mono_r16.function
	signoff run signoff/jdec_mono_r16.toml --only lock,design,bench,coverage,mutants -j $(THREADS) --out $(CI)/jdec_mono_r16.function

ci-flow: $(R15_LANE)/2_1_global.odb

ci-targets: $(R15_LANE)/2_1_global.odb
	mkdir -p $(CI)
	BLOCK=jdec_lane RESULTS=$(R15_LANE) THREADS=$(THREADS) TARGETS_DB=$< $(R15_ENV) \
	$(PNR) -exit flow/lib/targets.tcl > $(CI)/targets.log 2>&1 || (grep targets: $(CI)/targets.log; exit 1)
	grep targets: $(CI)/targets.log

ci-equiv: $(R15_LANE)/2_1_global.odb
	$(EQUIV_RUN) jdec_lane $(R12_SOURCES)/rtl/jdec_lane.f $(R15_LANE)/2_1_global.equiv.v $(R13_LANE)/synth/stages \
		$(CI)/equiv "$(BASE_EQUIV_LIBS)" "HUFF_TABLES=4"

# the revision's top is synthesized against views of the base lane at global placement
ci-early: $(R15_LANE)/2_1_global.odb
	signoff run signoff/jdec_lane_r15.toml --early $(R15_LANE)/2_1_global.def -j $(THREADS) --out $(CI)/jdec_lane_r15.early
	$(MAKE) $(R15_METAL_TOP)/synth/jdec.v R15_LANE_VIEW_STAGE=2_1_global
	signoff run signoff/jdec_r15_metal.toml --early $(R15_METAL_TOP)/synth/jdec.v -j $(THREADS) --out $(CI)/jdec_r15_metal.early
