# release 1.5 revision: the patched RTL taken into the base top by rewiring its spare cells, metal only
# Every cell of the base stays as placed. The changed nets are routed with all other wiring held, and the
# revision's synthesis is the reference for equivalence.

R15_METAL := $(R15)/metal
R15_METAL_TOP := $(R15_METAL)/jdec
R15_METAL_LIBS := $(KIT_UPDATE)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(call SRAM_SLOW,1P_512x64) \
	$(R15_LANE)/abstract/jdec_lane_slow.lib

# synthesis of the revision, as the 1.3 top is synthesized, on the base lane's views
# Synthesis follows the RTL's patch and the 1.3 sources, not the bench's patch.
$(R15_METAL_TOP)/synth.stamp: $(R15_SOURCES)/rtl/jdec.f $(R15_PATCH) $(R13_SOURCES)/sources.stamp $(KIT_UPDATE)/banned_twins.txt \
	$(R15_LANE)/abstract/jdec_lane_slow.lib constraints/jdec_r13.func.sdc tools/synth.tcl FORCE
	$(stamp)
$(R15_METAL_TOP)/synth/jdec.v: $(R15_METAL_TOP)/synth.stamp
	$(call synthesize,jdec,$(R15_SOURCES)/rtl/jdec.f,constraints/jdec_r13.func.sdc,$(R15_METAL_TOP)/synth,$(R15_METAL_LIBS),,,,sg13g2_a21oi_2)

r15-metal-synth: $(R15_METAL_TOP)/synth/jdec.v
.PHONY: r15-metal-synth

# the base lane's views and layout, which the revision's timing and GDS merge read through the link
$(R15_METAL)/jdec_lane: | $(R15_LANE)/abstract/jdec_lane_slow.lib
	mkdir -p $(R15_METAL)
	ln -sfn ../jdec_lane $@

$(R15_METAL)/jdec_lane/abstract/jdec_lane.lef $(R15_METAL)/jdec_lane/6_final.gds: $(R15_LANE)/abstract/jdec_lane_slow.lib \
	$(R15_LANE)/6_final.gds | $(R15_METAL)/jdec_lane
	@test -f $@

# $(call metal_eco_route,block,base folder,revision folder,new netlist,prefix,environment): the plan and the
# changed nets routed around the held wiring of all others
# The plan finds the changed endpoints, their patches on spare gates, and the clusters that take them. Where
# the route leaves violations at spare cells that held wires block, the plan passes over those cells and both
# run again, four times at most.
define metal_eco_route
	rm -f $(3)/metal_eco_blocked.txt
	for round in 1 2 3 4; do \
		THREADS=$(THREADS) python3 flow/lib/metal_eco_plan.py $(4) $(2)/6_final.v $(2)/6_final.def $(2)/spares.txt \
			$(KIT_UPDATE)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(3)/metal_eco_edits.tcl $(3)/metal_eco_plan.txt \
			--prefix $(5) --inserted 'scan_in*,scan_out*' --avoid $(3)/metal_eco_blocked.txt \
			> $(3)/metal_eco_plan.log 2>&1 || { tail -20 $(3)/metal_eco_plan.log; exit 1; }; \
		grep -E "^(passed|changed|new|cell|patch|metal_eco_plan: [0-9])" $(3)/metal_eco_plan.log; \
		BLOCK=$(1) RESULTS=$(3) THREADS=$(THREADS) $(6) \
			$(PNR) -exit flow/lib/metal_eco.tcl > $(3)/metal_eco.log 2>&1 && break; \
		grep -E "^eco|metal eco" $(3)/metal_eco.log; \
		test -s $(3)/metal_eco_blocked.txt && test $$round -lt 4 || exit 1; \
	done
	grep -E "^eco" $(3)/metal_eco.log
endef

# the plan and the route of the revision
R15_METAL_ENV := $(R15_ENV) METAL_ECO_BASE=$(R15_TOP)/6_final.def METAL_ECO_EDITS=$(R15_METAL_TOP)/metal_eco_edits.tcl \
	METAL_ECO_SPARES=$(R15_TOP)/spares.txt

# the base top's spare map, written by its placement
$(R15_TOP)/spares.txt: $(R15_TOP)/2_place.odb
	@test -f $@

$(R15_METAL_TOP)/route.stamp: $(R15_METAL_TOP)/synth/jdec.v $(R15_TOP)/6_final.odb $(R15_TOP)/spares.txt \
	flow/lib/metal_eco_plan.py flow/lib/eco_cones.py tools/eco_compare.py flow/lib/metal_eco.tcl flow/lib/routing.tcl \
	$(R15_TOP_FLOW) FORCE
	$(stamp)
$(R15_METAL_TOP)/metal_eco_routed.def: $(R15_METAL_TOP)/route.stamp | $(R15_METAL)/jdec_lane
	$(call metal_eco_route,jdec,$(R15_TOP),$(R15_METAL_TOP),$(R15_METAL_TOP)/synth/jdec.v,eco15,$(R15_METAL_ENV))

$(R15_METAL_TOP)/6_final.def: $(R15_METAL_TOP)/metal_eco_routed.def flow/lib/metal_eco_splice.py
	python3 flow/lib/metal_eco_splice.py $(R15_TOP)/6_final.def $< $(R15_METAL_TOP)/metal_eco_nets.txt $@

# the revision's database, netlist and extraction, with the new paths' timing and the changed nets' antennas
$(R15_METAL_TOP)/final.stamp: $(R15_METAL_TOP)/6_final.def $(R15_TOP)/spares.txt flow/lib/metal_eco_finish.tcl flow/lib/final_def.tcl $(R15_TOP_FLOW) FORCE
	$(stamp)
$(R15_METAL_TOP)/6_final.odb: $(R15_METAL_TOP)/final.stamp | $(R15_METAL)/jdec_lane
	$(call layout_in,jdec,metal_eco_finish,$(R15_METAL_TOP),$(R15_METAL_ENV))

$(R15_METAL_TOP)/6_final.v: $(R15_METAL_TOP)/6_final.odb
	@test -f $@

r15-metal: $(R15_METAL_TOP)/6_final.gds $(R15_METAL_TOP)/6_final.png
.PHONY: r15-metal

# frozen and equivalence checks of the revision against the base
r15-metal-checks: r15-metal
	signoff run signoff/jdec_r15_metal.toml --only frozen,equiv -j $(THREADS) --out $(R15_METAL)/signoff_frozen_equiv \
		> $(R15_METAL)/signoff_frozen_equiv.log 2>&1; status=$$?; \
		grep -E "^(PASS|FAIL)|^figures|^SIGNOFF" $(R15_METAL)/signoff_frozen_equiv.log; exit $$status
.PHONY: r15-metal-checks

# the revision's picture with the spare cells that it uses marked
# $(call metal_eco_picture,level folder): the picture as the target, with the spare cells of metal_eco.rpt marked
define metal_eco_picture
	klayout -zz -rd gds=$(1)/6_final.gds -rd final_def=$(1)/6_final.def \
		-rd mark="($$(awk '$$1 == "cell" {print $$2}' $(1)/metal_eco.rpt | paste -sd '|'))$$" -rd png=$@ \
		-r flow/lib/eco_picture.py > $(1)/picture_marked.log 2>&1 || (tail -5 $(1)/picture_marked.log; exit 1)
	grep "^picture" $(1)/picture_marked.log
endef

$(R15_METAL_TOP)/6_final_marked.png: $(R15_METAL_TOP)/6_final.gds flow/lib/eco_picture.py
	$(call metal_eco_picture,$(R15_METAL_TOP))

# flat timing of the revision with the base lane
flat-timing-r15-metal: $(R15_METAL_TOP)/6_final.odb | $(R15_METAL)/jdec_lane
	$(call flat_timing,$(R15_METAL),$(FLAT)/r15_metal,$(ECO_ENV) FLAT_FUNC_SDC=constraints/jdec_r13.func.sdc)

.PHONY: flat-timing-r15-metal

# the project's own checks on the revision with the base lane
# The revision adds no cell, so its hold buffers are the base's. The targets' spare checks hold for a base only.
R15_METAL_CHECKS := $(BUILD)/checks/r15_metal

own-checks-r15-metal: r15-metal
	$(MAKE) -j1 flat-timing-r15-metal
	$(MAKE) -j1 scan-check-top CHECKS=$(R15_METAL_CHECKS) SCAN_TOP_NETLIST=$(R15_METAL_TOP)/6_final.v \
		SCAN_TOP_LANE_NETLIST=$(R15_LANE)/6_final.v
	$(MAKE) -j1 xprop-check-top xprop-check-top-netlist throughput-check r15-function-netlist CHECKS=$(R15_METAL_CHECKS) \
		DESIGN_FILE=designs/jdec_r15_metal.json XPROP_TOP_NETLIST=$(R15_METAL_TOP)/6_final.v \
		XPROP_TOP_LANE_NETLIST=$(R15_LANE)/6_final.v THROUGHPUT_TOP_NETLIST=$(R15_METAL_TOP)/6_final.v \
		THROUGHPUT_LANE_NETLIST=$(R15_LANE)/6_final.v

.PHONY: own-checks-r15-metal

# hand-off SDCs of the base levels and the revision: the speed grade's functional constraints and the shared shift ones
$(R15_LANE)/6_final.func.sdc: $(R15_LANE)/6_final.odb constraints/jdec_lane_r13.func.sdc flow/lib/handoff_sdc.tcl $(SDC_HELPER)
	$(call handoff_sdc,$(R15_LANE),jdec_lane,func,$(ECO_ENV),constraints/jdec_lane_r13.func.sdc)
$(R15_LANE)/6_final.shift.sdc: $(R15_LANE)/6_final.odb constraints/jdec_lane.shift.sdc flow/lib/handoff_sdc.tcl $(SDC_HELPER)
	$(call handoff_sdc,$(R15_LANE),jdec_lane,shift,$(ECO_ENV))
$(R15_TOP)/6_final.func.sdc $(R15_METAL_TOP)/6_final.func.sdc: %/6_final.func.sdc: %/6_final.odb \
	$(R15_LANE)/abstract/jdec_lane_slow.lib constraints/jdec_r13.func.sdc flow/lib/handoff_sdc.tcl $(SDC_HELPER)
	$(call handoff_sdc,$*,jdec,func,$(ECO_ENV) SDC_LANE_VIEWS=$(R15_LANE)/abstract,constraints/jdec_r13.func.sdc)
$(R15_TOP)/6_final.shift.sdc $(R15_METAL_TOP)/6_final.shift.sdc: %/6_final.shift.sdc: %/6_final.odb \
	$(R15_LANE)/abstract/jdec_lane_slow.lib constraints/jdec.shift.sdc flow/lib/handoff_sdc.tcl $(SDC_HELPER)
	$(call handoff_sdc,$*,jdec,shift,$(ECO_ENV) SDC_LANE_VIEWS=$(R15_LANE)/abstract)

# each top's own views for a parent, the base's and the revision's
$(R15_TOP)/abstract/jdec_slow.lib: $(R15_TOP)/6_final.odb $(R15_LANE)/abstract/jdec_lane_slow.lib flow/lib/abstract.tcl
	$(call block_views,jdec,$(R15_TOP),6_final,$(R15_ENV))
$(R15_METAL_TOP)/abstract/jdec_slow.lib: $(R15_METAL_TOP)/6_final.odb $(R15_LANE)/abstract/jdec_lane_slow.lib \
	flow/lib/abstract.tcl | $(R15_METAL)/jdec_lane
	$(call block_views,jdec,$(R15_METAL_TOP),6_final,$(R15_METAL_ENV))

R15_SDCS := $(foreach level,$(R15_LANE) $(R15_TOP) $(R15_METAL_TOP),$(foreach mode,func shift,$(level)/6_final.$(mode).sdc))
R15_TOP_VIEWS := $(R15_TOP)/abstract/jdec_slow.lib $(R15_METAL_TOP)/abstract/jdec_slow.lib

# a top's abstract beside its other views
# $(call top_views,results folder,hand-off level folder)
define top_views
	cp $(1)/abstract/jdec.lef $(1)/abstract/jdec_slow.lib $(1)/abstract/jdec_typ.lib $(1)/abstract/jdec_fast.lib $(2)
endef

# the base's two levels, and the revision's top with its ECO note and reports, each read back
# The revision's top links the base lane's views, which it places unchanged.
handoff-r15: r15-lane r15-top r15-metal $(R15_SDCS) $(R15_TOP_VIEWS) r15-masks eco/release_1_5_note.rst
	$(call handoff_views,$(R15),$(HANDOFF)/r15)
	$(call top_views,$(R15_TOP),$(HANDOFF)/r15/jdec)
	rm -rf $(HANDOFF)/r15_metal
	$(call handoff_level,$(R15_METAL),$(HANDOFF)/r15_metal,jdec)
	$(call top_views,$(R15_METAL_TOP),$(HANDOFF)/r15_metal/jdec)
	cp $(R15_METAL_TOP)/metal_eco.rpt $(R15_METAL_TOP)/spare_inventory.txt $(R15_METAL)/mask_list.txt $(HANDOFF)/r15_metal
	cp eco/release_1_5_note.rst $(HANDOFF)/r15_metal/eco_note.rst
	$(call read_views,$(HANDOFF)/r15,$(HANDOFF_LOGS)/r15,jdec_lane jdec,$(ECO_ENV),r13)
	$(call read_views,$(HANDOFF)/r15_metal,$(HANDOFF_LOGS)/r15_metal,jdec,$(ECO_ENV) VIEW_LANE=$(HANDOFF)/r15/jdec_lane,r13)
	for views in $(HANDOFF)/r15 $(HANDOFF)/r15_metal; do \
		VIEWS=$$views VIEW_LEVEL=jdec THREADS=$(THREADS) $(PNR) -exit flow/lib/read_abstract.tcl \
			> $(HANDOFF_LOGS)/$$(basename $$views)_abstract.log 2>&1; \
		grep "^views:" $(HANDOFF_LOGS)/$$(basename $$views)_abstract.log; \
		grep -q "^views: PASS" $(HANDOFF_LOGS)/$$(basename $$views)_abstract.log || exit 1; \
	done
	ls -l $(HANDOFF)/r15/* $(HANDOFF)/r15_metal $(HANDOFF)/r15_metal/jdec

.PHONY: handoff-r15

# sign-off of the revision after the base's, the base lane's report being the one that its levels check reads,
# and its power by group
signoff-top-r15-metal: r15-metal signoff-top-r15
	$(call signoff_run,jdec_r15_metal)

power-groups-r15-metal: signoff-top-r15-metal
	$(MAKE) power-groups POWER_RUN=$(BUILD)/signoff/jdec_r15_metal

.PHONY: signoff-top-r15-metal power-groups-r15-metal

# the 1.5 layouts of this build against another build folder, file by file
R15_LEVELS := r15/jdec_lane r15/jdec r15/metal/jdec

compare-r15:
	@test -n "$(REFERENCE_BUILD)" || (echo "compare: name the other build folder in REFERENCE_BUILD"; exit 1)
	flow/lib/compare_builds.sh $(BUILD) $(REFERENCE_BUILD) $(R15_LEVELS)

.PHONY: compare-r15

# the masks that the revision orders: the base and revision GDS, each the whole top with its lanes, compared by
# layer and datatype
# The kit's memory cells hold shapes on 235/4, which its layer table does not name. The pair is allowed only
# if it stays identical.
# $(call mask_list,base GDS,revision GDS): the list as the target, with the log beside it
define mask_list
	klayout -zz -rd base=$(1) -rd revision=$(2) -rd report=$@.new \
		-rd unnamed=235/4 -r flow/lib/mask_list.py > $(basename $@).log 2>&1 || \
		(grep "^masks" $(basename $@).log; rm -f $@.new; exit 1)
	mv $@.new $@
	grep "^masks" $@
endef

$(R15_METAL)/mask_list.txt: $(R15_TOP)/6_final.gds $(R15_METAL_TOP)/6_final.gds flow/lib/mask_list.py
	$(call mask_list,$(R15_TOP)/6_final.gds,$(R15_METAL_TOP)/6_final.gds)

r15-masks: $(R15_METAL)/mask_list.txt
.PHONY: r15-masks

# the kit's extra DRC rules on the three 1.5 layouts, which a release run leaves out above 10,000 cells
# A top's run reads the lane's sign-off report for the lanes' verdict, so it follows the lane's sign-off; with that
# report in place, make r15-drc-extra -o signoff-lane-r15 runs the rules alone.
# Each run reads its layout's GDS, which it waits for.
drc-extra-jdec_lane_r15: r15-lane
drc-extra-jdec_r15: r15-top signoff-lane-r15
drc-extra-jdec_r15_metal: r15-metal signoff-lane-r15

r15-drc-extra: drc-extra-jdec_lane_r15 drc-extra-jdec_r15 drc-extra-jdec_r15_metal
.PHONY: r15-drc-extra

# antennas of the three 1.5 layouts under a stricter copy of the kit's deck, derived at run time into the build
# folder: a net is judged by the limits without a diode, and a layer counts only while the net reaches no
# diffusion at that layer's own connectivity, as when the layer is etched
R15_ANTENNA := $(BUILD)/checks/r15_antenna
R15_ANTENNA_LAYOUTS := jdec_lane:$(R15_LANE) jdec:$(R15_TOP) jdec:$(R15_METAL_TOP)
ANTENNA_THREADS ?= $(THREADS)

# $(call strict_antenna,layouts as module:folder,report folder): the stricter deck on each layout's GDS
define strict_antenna
	mkdir -p $(2)
	failed=0; \
	for layout in $(1); do \
		folder=$${layout#*:}; \
		name=$$(echo $${folder#$(BUILD)/} | tr / _); \
		python3 flow/lib/antenna_run.py $$folder/6_final.gds $${layout%%:*} $(2)/$$name $(ANTENNA_THREADS) \
			> $(2)/$$name.log 2>&1 || failed=1; \
		grep "^antenna: \(FAIL\|0 markers\)" $(2)/$$name.log || { echo "antenna: no verdict for $$folder"; failed=1; }; \
	done; \
	test $$failed = 0
endef

r15-antenna: $(R15_LANE)/6_final.gds $(R15_TOP)/6_final.gds $(R15_METAL_TOP)/6_final.gds flow/lib/antenna_strict.py \
	flow/lib/antenna_run.py
	$(call strict_antenna,$(R15_ANTENNA_LAYOUTS),$(R15_ANTENNA))

.PHONY: r15-antenna
