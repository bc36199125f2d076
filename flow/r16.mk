# release 1.6: the Huffman decoder's SHORT rule mended in the lane of both products
# The full block's sources are the 1.5 revision's, the derivative's those of 1.4, each with the patches in eco/
# applied to a copy. The RTL patch changes one file of the lane and applies to both.

R16 := $(BUILD)/r16
R16_SOURCES := $(R16)/src
R16_PATCH := eco/release_1_6.patch
R16_BENCH_PATCH := eco/release_1_6_bench.patch
R16_MONO := $(R16)/mono
R16_MONO_SOURCES := $(R16_MONO)/src
R16_MONO_BENCH_PATCH := eco/release_1_6_mono_bench.patch

# $(call r16_sources,from,to,bench patch): a copy of a release's sources with the RTL patch and a bench patch
define r16_sources
	rm -rf $(2)/rtl $(2)/tb
	mkdir -p $(2)
	cp -r $(1)/rtl $(1)/tb $(2)
	patch -d $(2) -p1 --no-backup-if-mismatch -s < $(R16_PATCH)
	if [ -f $(3) ]; then patch -d $(2) -p1 --no-backup-if-mismatch -s < $(3); fi
	for list in $(1)/rtl/*.f; do sed -e 's#$(1)/#$(2)/#' $$list > $(2)/rtl/$$(basename $$list); done
endef

$(R16_SOURCES)/sources.stamp: $(R16_PATCH) $(wildcard $(R16_BENCH_PATCH)) $(R15_SOURCES)/sources.stamp FORCE
	$(stamp)
$(R16_SOURCES)/rtl/jdec.f: $(R16_SOURCES)/sources.stamp $(R15_SOURCES)/rtl/jdec.f
	$(call r16_sources,$(R15_SOURCES),$(R16_SOURCES),$(R16_BENCH_PATCH))

$(R16_MONO_SOURCES)/sources.stamp: $(R16_PATCH) $(wildcard $(R16_MONO_BENCH_PATCH)) $(MONO_SOURCES)/sources.stamp FORCE
	$(stamp)
$(R16_MONO_SOURCES)/rtl/jdec_mono.f: $(R16_MONO_SOURCES)/sources.stamp $(MONO_SOURCES)/rtl/jdec_mono.f
	$(call r16_sources,$(MONO_SOURCES),$(R16_MONO_SOURCES),$(R16_MONO_BENCH_PATCH))

r16-sources: $(R16_SOURCES)/rtl/jdec.f $(R16_MONO_SOURCES)/rtl/jdec_mono.f
.PHONY: r16-sources

# full block, lane: the mended RTL taken into the 1.5 base lane by rewiring its spare cells, metal only
# Every cell of the base lane stays as placed, and only the nets of the rewired spare cells are routed again,
# with all other wiring held. The 1.6 lane's synthesis is the reference for equivalence.
R16_LANE := $(R16)/jdec_lane
R16_LANE_ENV := $(R15_ENV) METAL_ECO_BASE=$(R15_LANE)/6_final.def METAL_ECO_EDITS=$(R16_LANE)/metal_eco_edits.tcl \
	METAL_ECO_SPARES=$(R15_LANE)/spares.txt

$(R16_LANE)/synth.stamp: $(R16_SOURCES)/rtl/jdec.f $(R16_PATCH) $(R15_SOURCES)/sources.stamp $(KIT_UPDATE)/banned_twins.txt \
	constraints/jdec_lane_r13.func.sdc flow/jdec_lane/synth.sdc tools/synth.tcl FORCE
	$(stamp)
$(R16_LANE)/synth/jdec_lane.v: $(R16_LANE)/synth.stamp
	$(call synthesize,jdec_lane,$(R16_SOURCES)/rtl/jdec_lane.f,constraints/jdec_lane_r13.func.sdc,$(R16_LANE)/synth,$(R12_LANE_LIBS),,HUFF_TABLES=4,flow/jdec_lane/synth.sdc,sg13g2_a21oi_2)

r16-lane-synth: $(R16_LANE)/synth/jdec_lane.v
.PHONY: r16-lane-synth

# the base lane's spare map, written by its placement
$(R15_LANE)/spares.txt: $(R15_LANE)/2_place.odb
	@test -f $@

$(R16_LANE)/route.stamp: $(R16_LANE)/synth/jdec_lane.v $(R15_LANE)/6_final.odb $(R15_LANE)/spares.txt \
	flow/lib/metal_eco_plan.py flow/lib/eco_cones.py tools/eco_compare.py flow/lib/metal_eco.tcl flow/lib/routing.tcl \
	$(R15_LANE_FLOW) FORCE
	$(stamp)
$(R16_LANE)/metal_eco_routed.def: $(R16_LANE)/route.stamp
	$(call metal_eco_route,jdec_lane,$(R15_LANE),$(R16_LANE),$(R16_LANE)/synth/jdec_lane.v,eco16,$(R16_LANE_ENV))

$(R16_LANE)/6_final.def: $(R16_LANE)/metal_eco_routed.def flow/lib/metal_eco_splice.py
	python3 flow/lib/metal_eco_splice.py $(R15_LANE)/6_final.def $< $(R16_LANE)/metal_eco_nets.txt $@

# the revision's database, netlist and extraction, with the new paths' timing and the changed nets' antennas
$(R16_LANE)/final.stamp: $(R16_LANE)/6_final.def $(R15_LANE)/spares.txt flow/lib/metal_eco_finish.tcl flow/lib/final_def.tcl $(R15_LANE_FLOW) FORCE
	$(stamp)
$(R16_LANE)/6_final.odb: $(R16_LANE)/final.stamp
	$(call layout_in,jdec_lane,metal_eco_finish,$(R16_LANE),$(R16_LANE_ENV))

$(R16_LANE)/6_final.v: $(R16_LANE)/6_final.odb
	@test -f $@

$(R16_LANE)/abstract/jdec_lane_slow.lib: $(R16_LANE)/6_final.odb flow/lib/abstract.tcl
	$(call lane_views,$(R16_LANE),6_final,$(ECO_ENV) SPEED_GRADE=r15)

r16-lane: $(R16_LANE)/6_final.gds $(R16_LANE)/6_final.png $(R16_LANE)/abstract/jdec_lane_slow.lib
.PHONY: r16-lane

# derivative, lane: the mended RTL taken into the 1.4 lane as a functional ECO
# The lane has no spare cells. The changed register's new fan-in cone is placed in free sites beside the cells
# that it reads, every other cell held, and the nets of new and changed cells are routed again. Gates of the
# old cone that then drive nothing are removed.
R16_MONO_LANE := $(R16_MONO)/jdec_lane
R16_MONO_ENV := $(MONO_ENV) ECO_START=$(MONO_LANE)/6_final.odb ECO_EDITS=$(R16_MONO_LANE)/eco_edits.tcl

$(R16_MONO)/%: LANE_MODULE = jdec_lane_mono
$(R16_MONO)/%: TOP_MODULE = jdec_mono
$(R16_MONO)/%: LANE_MEMORIES = RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_512x16_c2_bm_bist

$(R16_MONO_LANE)/synth.stamp: $(R16_MONO_SOURCES)/rtl/jdec_mono.f $(R16_PATCH) $(MONO_SOURCES)/sources.stamp \
	$(KIT_UPDATE)/banned_twins.txt constraints/jdec_lane_mono.func.sdc flow/jdec_lane/synth.sdc tools/synth.tcl FORCE
	$(stamp)
$(R16_MONO_LANE)/synth/jdec_lane_mono.v: $(R16_MONO_LANE)/synth.stamp
	$(call synthesize,jdec_lane_mono,$(R16_MONO_SOURCES)/rtl/jdec_lane_mono.f,constraints/jdec_lane_mono.func.sdc,$(R16_MONO_LANE)/synth,$(MONO_LANE_LIBS),,,flow/jdec_lane/synth.sdc,sg13g2_a21oi_2)

$(R16_MONO_LANE)/edits.stamp: $(R16_MONO_LANE)/synth/jdec_lane_mono.v $(MONO_LANE)/6_final.odb flow/lib/eco_cones.py \
	tools/eco_compare.py FORCE
	$(stamp)
$(R16_MONO_LANE)/eco_edits.tcl: $(R16_MONO_LANE)/edits.stamp
	$(call eco_plan,$(R16_MONO_LANE)/synth/jdec_lane_mono.v,$(MONO_LANE),eco16)

$(R16_MONO_LANE)/eco.stamp: $(R16_MONO_LANE)/eco_edits.tcl flow/lib/eco_function.tcl flow/lib/eco_edit.tcl flow/lib/routing.tcl \
	$(MONO_LANE_FLOW) FORCE
	$(stamp)
$(R16_MONO_LANE)/5_2_route.odb: $(R16_MONO_LANE)/eco.stamp
	$(call layout_in,jdec_lane,eco_function,$(R16_MONO_LANE),$(R16_MONO_ENV))

# The copied cone loads some nets of the start beyond the fanout limit of 8, so the design rules are repaired on
# the extracted wires, with buffers placed beside every held cell. The start met timing with room, and timing
# is not repaired.
$(R16_MONO_LANE)/fix.stamp: $(R16_MONO_LANE)/5_2_route.odb flow/lib/eco_repair.tcl flow/lib/eco_edit.tcl flow/lib/routing.tcl \
	$(MONO_LANE_FLOW) FORCE
	$(stamp)
$(R16_MONO_LANE)/5_3_fix.odb: $(R16_MONO_LANE)/fix.stamp
	$(call layout_in,jdec_lane,eco_repair,$(R16_MONO_LANE),$(MONO_ENV) ECO_REPAIR=design)

$(R16_MONO_LANE)/final.stamp: $(R16_MONO_LANE)/5_3_fix.odb flow/lib/finish_fix.tcl flow/lib/finish.tcl $(MONO_LANE_FLOW) FORCE
	$(stamp)
$(R16_MONO_LANE)/6_final.odb: $(R16_MONO_LANE)/final.stamp
	$(call layout_in,jdec_lane,finish_fix,$(R16_MONO_LANE),$(MONO_ENV))

$(R16_MONO_LANE)/6_final.v: $(R16_MONO_LANE)/6_final.odb
	@test -f $@

$(R16_MONO_LANE)/abstract/jdec_lane_mono_slow.lib: $(R16_MONO_LANE)/6_final.odb flow/lib/abstract.tcl
	$(call lane_views,$(R16_MONO_LANE),6_final,$(ECO_ENV) SPEED_GRADE=mono DESIGN_SUFFIX=_mono)

r16-mono-lane: $(R16_MONO_LANE)/6_final.gds $(R16_MONO_LANE)/6_final.png $(R16_MONO_LANE)/abstract/jdec_lane_mono_slow.lib
.PHONY: r16-mono-lane

# the tops: each product's routed top as released, with the 1.6 lane in its four places
# The lane's outline, pins and obstructions must be those of the lane that the top was routed on, so its LEF
# must hold the same lines, antenna figures aside. The top's DEF is then taken over unchanged, and its GDS
# merges the new lane. A pin's antenna figures change where the lane's wiring to it was routed again, and the
# top's antennas are then judged on the merged GDS by sign-off and by the stricter deck.
R16_TOP := $(R16)/jdec
R16_MONO_TOP := $(R16_MONO)/jdec

# $(call block_update,old lane LEF,new lane LEF,base top folder,top folder,environment)
define block_update
	diff <(grep -v ANTENNA $(1) | sort) <(grep -v ANTENNA $(2) | sort) > /dev/null || \
		(echo "block update: the lane's outline, pins or obstructions changed, so the top must be placed again"; exit 1)
	echo "block update: the lane's LEF holds the same lines, $$(diff <(grep ANTENNA $(1) | sort) <(grep ANTENNA $(2) | sort) | grep -c '^>') antenna lines aside"
	mkdir -p $(4)
	cp $(3)/6_final.def $(4)/6_final.def
	$(call layout_in,jdec,final_def,$(4),$(5))
endef

$(R16_TOP)/update.stamp: $(R15_METAL_TOP)/6_final.def $(R16_LANE)/abstract/jdec_lane_slow.lib flow/lib/final_def.tcl \
	$(R15_TOP_FLOW) FORCE
	$(stamp)
$(R16_TOP)/6_final.odb: SHELL := /bin/bash
$(R16_TOP)/6_final.odb: $(R16_TOP)/update.stamp
	$(call block_update,$(R15_LANE)/abstract/jdec_lane.lef,$(R16_LANE)/abstract/jdec_lane.lef,$(R15_METAL_TOP),$(R16_TOP),$(R15_ENV))

$(MONO_TOP)/6_final.def: $(MONO_TOP)/6_final.odb
	@test -f $@

$(R16_MONO_TOP)/update.stamp: $(MONO_TOP)/6_final.def $(R16_MONO_LANE)/abstract/jdec_lane_mono_slow.lib \
	flow/lib/final_def.tcl $(MONO_TOP_FLOW) FORCE
	$(stamp)
$(R16_MONO_TOP)/6_final.odb: SHELL := /bin/bash
$(R16_MONO_TOP)/6_final.odb: $(R16_MONO_TOP)/update.stamp
	$(call block_update,$(MONO_LANE)/abstract/jdec_lane_mono.lef,$(R16_MONO_LANE)/abstract/jdec_lane_mono.lef,$(MONO_TOP),$(R16_MONO_TOP),$(MONO_ENV))

$(R16_TOP)/6_final.v $(R16_MONO_TOP)/6_final.v: %/6_final.v: %/6_final.odb
	@test -f $@

r16-top: $(R16_TOP)/6_final.gds $(R16_TOP)/6_final.png
r16-mono-top: $(R16_MONO_TOP)/6_final.gds $(R16_MONO_TOP)/6_final.png
.PHONY: r16-top r16-mono-top

# the [frozen] table's list of the mono lane's removed and moved cells, written from the layout and checked
r16-mono-except: $(R16_MONO_LANE)/6_final.odb
	python3 flow/lib/eco_except.py $(MONO_LANE)/6_final.def $(R16_MONO_LANE)/6_final.def signoff/jdec_lane_mono_r16.toml --write

r16-mono-except-check: $(R16_MONO_LANE)/6_final.odb
	python3 flow/lib/eco_except.py $(MONO_LANE)/6_final.def $(R16_MONO_LANE)/6_final.def signoff/jdec_lane_mono_r16.toml

.PHONY: r16-mono-except r16-mono-except-check

# sign-off of the four 1.6 levels, each top after its lane, whose report the top's levels check reads, and one
# sign-off at a time
signoff-lane-r16: r16-lane r16-sources signoff-top-r15-metal
	$(call signoff_run,jdec_lane_r16)

signoff-top-r16: r16-top signoff-lane-r16
	$(call signoff_run,jdec_r16)

signoff-lane-mono-r16: r16-mono-lane r16-sources signoff-top-r16
	$(call signoff_run,jdec_lane_mono_r16)

signoff-top-mono-r16: r16-mono-top signoff-lane-mono-r16
	$(call signoff_run,jdec_mono_r16)

.PHONY: signoff-lane-r16 signoff-top-r16 signoff-lane-mono-r16 signoff-top-mono-r16

# flat timing of each product's 1.6 top with its 1.6 lane
flat-timing-r16: $(R16_TOP)/6_final.odb $(R16_LANE)/abstract/jdec_lane_slow.lib
	$(call flat_timing,$(R16),$(FLAT)/r16,$(ECO_ENV) FLAT_FUNC_SDC=constraints/jdec_r13.func.sdc)

flat-timing-r16-mono: $(R16_MONO_TOP)/6_final.odb $(R16_MONO_LANE)/abstract/jdec_lane_mono_slow.lib
	$(call flat_timing,$(R16_MONO),$(FLAT)/r16_mono,$(ECO_ENV) DESIGN_SUFFIX=_mono FLAT_FUNC_SDC=constraints/jdec_mono.func.sdc)

.PHONY: flat-timing-r16 flat-timing-r16-mono

# the project's own checks on the 1.6 layouts
# The full block's lane adds no cell, so its hold buffers are the base lane's, and the targets' spare checks hold
# for a base only. The derivative's lane gains cells, so its targets are checked against the 1.4 lane.
R16_CHECKS := $(BUILD)/checks/r16
R16_MONO_CHECKS := $(BUILD)/checks/r16_mono

own-checks-r16: r16-lane r16-top r16-sources
	$(MAKE) -j1 flat-timing-r16
	$(MAKE) -j1 scan-check-lane scan-check-top CHECKS=$(R16_CHECKS) SCAN_LANE_NETLIST=$(R16_LANE)/6_final.v \
		SCAN_TOP_NETLIST=$(R16_TOP)/6_final.v SCAN_TOP_LANE_NETLIST=$(R16_LANE)/6_final.v
	$(MAKE) -j1 xprop-check-lane xprop-check-top xprop-check-top-netlist throughput-check r16-function-netlist \
		CHECKS=$(R16_CHECKS) DESIGN_FILE=designs/jdec_r16.json LANE_SOURCES="$(shell cat $(R16_SOURCES)/rtl/jdec_lane.f)" \
		XPROP_LANE_NETLIST=$(R16_LANE)/6_final.v XPROP_TOP_NETLIST=$(R16_TOP)/6_final.v \
		XPROP_TOP_LANE_NETLIST=$(R16_LANE)/6_final.v THROUGHPUT_TOP_NETLIST=$(R16_TOP)/6_final.v \
		THROUGHPUT_LANE_NETLIST=$(R16_LANE)/6_final.v

own-checks-r16-mono: r16-mono-lane r16-mono-top r16-sources r16-mono-except-check
	$(MAKE) -j1 flat-timing-r16-mono
	$(call final_targets,$(R16_MONO),$(FINAL_CHECKS)/r16_mono,$(ECO_ENV) SPEED_GRADE=mono DESIGN_SUFFIX=_mono \
		TARGETS_FROZEN_DEF=$(MONO)/$$block/6_final.def)
	$(MAKE) -j1 scan-check-lane scan-check-top CHECKS=$(R16_MONO_CHECKS) $(MONO_CHECK_NAMES) \
		SCAN_LANE_NETLIST=$(R16_MONO_LANE)/6_final.v SCAN_TOP_NETLIST=$(R16_MONO_TOP)/6_final.v \
		SCAN_TOP_LANE_NETLIST=$(R16_MONO_LANE)/6_final.v
	$(MAKE) -j1 xprop-check-lane xprop-check-top xprop-check-top-netlist throughput-check r16-mono-function-netlist \
		CHECKS=$(R16_MONO_CHECKS) $(MONO_CHECK_NAMES) DESIGN_FILE=designs/jdec_mono_r16.json \
		LANE_SOURCES="$(shell cat $(R16_MONO_SOURCES)/rtl/jdec_lane_mono.f)" \
		XPROP_LANE_NETLIST=$(R16_MONO_LANE)/6_final.v XPROP_TOP_NETLIST=$(R16_MONO_TOP)/6_final.v \
		XPROP_TOP_LANE_NETLIST=$(R16_MONO_LANE)/6_final.v THROUGHPUT_TOP_NETLIST=$(R16_MONO_TOP)/6_final.v \
		THROUGHPUT_LANE_NETLIST=$(R16_MONO_LANE)/6_final.v

.PHONY: own-checks-r16 own-checks-r16-mono

# the masks that the full block's 1.6 lane changes: the lanes alone, and the tops with their lanes, against 1.5
$(R16)/mask_list_lane.txt: $(R15_LANE)/6_final.gds $(R16_LANE)/6_final.gds flow/lib/mask_list.py
	$(call mask_list,$(R15_LANE)/6_final.gds,$(R16_LANE)/6_final.gds)
$(R16)/mask_list.txt: $(R15_METAL_TOP)/6_final.gds $(R16_TOP)/6_final.gds flow/lib/mask_list.py
	$(call mask_list,$(R15_METAL_TOP)/6_final.gds,$(R16_TOP)/6_final.gds)

r16-masks: $(R16)/mask_list_lane.txt $(R16)/mask_list.txt
.PHONY: r16-masks

# the stricter antenna deck on the 1.6 layouts of both products
R16_ANTENNA := $(BUILD)/checks/r16_antenna
R16_ANTENNA_LAYOUTS := jdec_lane:$(R16_LANE) jdec:$(R16_TOP) jdec_lane_mono:$(R16_MONO_LANE) jdec_mono:$(R16_MONO_TOP)

r16-antenna: $(R16_LANE)/6_final.gds $(R16_TOP)/6_final.gds $(R16_MONO_LANE)/6_final.gds $(R16_MONO_TOP)/6_final.gds \
	flow/lib/antenna_strict.py flow/lib/antenna_run.py
	$(call strict_antenna,$(R16_ANTENNA_LAYOUTS),$(R16_ANTENNA))

.PHONY: r16-antenna

# hand-off SDCs of the 1.6 levels: each product's functional constraints and the shared shift ones
$(R16_LANE)/6_final.func.sdc: $(R16_LANE)/6_final.odb constraints/jdec_lane_r13.func.sdc flow/lib/handoff_sdc.tcl $(SDC_HELPER)
	$(call handoff_sdc,$(R16_LANE),jdec_lane,func,$(ECO_ENV),constraints/jdec_lane_r13.func.sdc)
$(R16_LANE)/6_final.shift.sdc: $(R16_LANE)/6_final.odb constraints/jdec_lane.shift.sdc flow/lib/handoff_sdc.tcl $(SDC_HELPER)
	$(call handoff_sdc,$(R16_LANE),jdec_lane,shift,$(ECO_ENV))
$(R16_TOP)/6_final.func.sdc: $(R16_TOP)/6_final.odb $(R16_LANE)/abstract/jdec_lane_slow.lib constraints/jdec_r13.func.sdc \
	flow/lib/handoff_sdc.tcl $(SDC_HELPER)
	$(call handoff_sdc,$(R16_TOP),jdec,func,$(ECO_ENV) SDC_LANE_VIEWS=$(R16_LANE)/abstract,constraints/jdec_r13.func.sdc)
$(R16_TOP)/6_final.shift.sdc: $(R16_TOP)/6_final.odb $(R16_LANE)/abstract/jdec_lane_slow.lib constraints/jdec.shift.sdc \
	flow/lib/handoff_sdc.tcl $(SDC_HELPER)
	$(call handoff_sdc,$(R16_TOP),jdec,shift,$(ECO_ENV) SDC_LANE_VIEWS=$(R16_LANE)/abstract)

$(R16_MONO_LANE)/6_final.func.sdc: $(R16_MONO_LANE)/6_final.odb constraints/jdec_lane_mono.func.sdc flow/lib/handoff_sdc.tcl \
	$(SDC_HELPER)
	$(call handoff_sdc,$(R16_MONO_LANE),jdec_lane,func,$(MONO_VIEW_ENV),constraints/jdec_lane_mono.func.sdc)
$(R16_MONO_LANE)/6_final.shift.sdc: $(R16_MONO_LANE)/6_final.odb constraints/jdec_lane.shift.sdc flow/lib/handoff_sdc.tcl $(SDC_HELPER)
	$(call handoff_sdc,$(R16_MONO_LANE),jdec_lane,shift,$(MONO_VIEW_ENV))
$(R16_MONO_TOP)/6_final.func.sdc: $(R16_MONO_TOP)/6_final.odb $(R16_MONO_LANE)/abstract/jdec_lane_mono_slow.lib \
	constraints/jdec_mono.func.sdc flow/lib/handoff_sdc.tcl $(SDC_HELPER)
	$(call handoff_sdc,$(R16_MONO_TOP),jdec,func,$(MONO_VIEW_ENV) SDC_LANE_VIEWS=$(R16_MONO_LANE)/abstract,constraints/jdec_mono.func.sdc)
$(R16_MONO_TOP)/6_final.shift.sdc: $(R16_MONO_TOP)/6_final.odb $(R16_MONO_LANE)/abstract/jdec_lane_mono_slow.lib \
	constraints/jdec.shift.sdc flow/lib/handoff_sdc.tcl $(SDC_HELPER)
	$(call handoff_sdc,$(R16_MONO_TOP),jdec,shift,$(MONO_VIEW_ENV) SDC_LANE_VIEWS=$(R16_MONO_LANE)/abstract)

# the full block's 1.6 top's own views for a parent
$(R16_TOP)/abstract/jdec_slow.lib: $(R16_TOP)/6_final.odb $(R16_LANE)/abstract/jdec_lane_slow.lib flow/lib/abstract.tcl
	$(call block_views,jdec,$(R16_TOP),6_final,$(R15_ENV))

R16_SDCS := $(foreach level,$(R16_LANE) $(R16_TOP) $(R16_MONO_LANE) $(R16_MONO_TOP),\
	$(foreach mode,func shift,$(level)/6_final.$(mode).sdc))

# both products' 1.6 levels, with the ECO note and the reports behind it, each read back
handoff-r16: r16-lane r16-top r16-mono-lane r16-mono-top $(R16_SDCS) $(R16_TOP)/abstract/jdec_slow.lib r16-masks \
	eco/release_1_6_note.rst
	$(call handoff_views,$(R16),$(HANDOFF)/r16)
	$(call top_views,$(R16_TOP),$(HANDOFF)/r16/jdec)
	cp $(R16_LANE)/metal_eco.rpt $(R16_LANE)/spare_inventory.txt $(HANDOFF)/r16/jdec_lane
	cp $(R16)/mask_list_lane.txt $(R16)/mask_list.txt $(HANDOFF)/r16
	cp eco/release_1_6_note.rst $(HANDOFF)/r16/eco_note.rst
	$(call handoff_views,$(R16_MONO),$(HANDOFF)/r16_mono,_mono)
	cp $(R16_MONO_LANE)/eco_plan.txt $(R16_MONO_LANE)/eco_removed.txt $(HANDOFF)/r16_mono/jdec_lane_mono
	cp eco/release_1_6_note.rst $(HANDOFF)/r16_mono/eco_note.rst
	$(call read_views,$(HANDOFF)/r16,$(HANDOFF_LOGS)/r16,jdec_lane jdec,$(ECO_ENV),r13)
	VIEWS=$(HANDOFF)/r16 VIEW_LEVEL=jdec THREADS=$(THREADS) $(PNR) -exit flow/lib/read_abstract.tcl \
		> $(HANDOFF_LOGS)/r16_abstract.log 2>&1; grep "^views:" $(HANDOFF_LOGS)/r16_abstract.log; \
		grep -q "^views: PASS" $(HANDOFF_LOGS)/r16_abstract.log
	$(call read_views,$(HANDOFF)/r16_mono,$(HANDOFF_LOGS)/r16_mono,jdec_lane_mono jdec_mono,$(MONO_VIEW_ENV),mono,$(MONO_LANE_MACROS),$(MONO_TOP_MACROS))
	ls -l $(HANDOFF)/r16/* $(HANDOFF)/r16_mono/*

.PHONY: handoff-r16

# power by group and unit of the four 1.6 levels at 125 MHz
power-groups-r16: signoff-top-mono-r16
	$(MAKE) power-groups POWER_RUN=$(BUILD)/signoff/jdec_lane_r16 POWER_GOAL=19.38
	$(MAKE) power-groups POWER_RUN=$(BUILD)/signoff/jdec_r16
	$(MAKE) power-groups POWER_RUN=$(BUILD)/signoff/jdec_lane_mono_r16 POWER_GOAL=19.38
	$(MAKE) power-groups POWER_RUN=$(BUILD)/signoff/jdec_mono_r16

.PHONY: power-groups-r16

# the two 1.6 lanes with the cells of their ECO marked: the spare cell that the full block's lane uses, and the
# cells that the derivative's lane gained
$(R16_LANE)/6_final_marked.png: $(R16_LANE)/6_final.gds flow/lib/eco_picture.py
	$(call metal_eco_picture,$(R16_LANE))
$(R16_MONO_LANE)/6_final_marked.png: $(R16_MONO_LANE)/6_final.gds flow/lib/eco_picture.py
	klayout -zz -rd gds=$< -rd final_def=$(R16_MONO_LANE)/6_final.def -rd start_def=$(MONO_LANE)/6_final.def -rd png=$@ \
		-r flow/lib/eco_picture.py > $(R16_MONO_LANE)/picture_marked.log 2>&1 || (tail -5 $(R16_MONO_LANE)/picture_marked.log; exit 1)
	grep "^picture" $(R16_MONO_LANE)/picture_marked.log

r16-pictures: $(R16_LANE)/6_final_marked.png $(R16_MONO_LANE)/6_final_marked.png
.PHONY: r16-pictures

# the 1.6 layouts of this build against another build folder, file by file
R16_LEVELS := r16/jdec_lane r16/jdec r16/mono/jdec_lane r16/mono/jdec

compare-r16:
	@test -n "$(REFERENCE_BUILD)" || (echo "compare: name the other build folder in REFERENCE_BUILD"; exit 1)
	flow/lib/compare_builds.sh $(BUILD) $(REFERENCE_BUILD) $(R16_LEVELS)

.PHONY: compare-r16
