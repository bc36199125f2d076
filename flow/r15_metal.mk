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

# the plan, and the changed nets routed around the held wiring of all others
# The plan finds the changed endpoints, their patches on spare gates, and the clusters that take them. Where
# the route leaves violations at spare cells that held wires block, the plan passes over those cells and both
# run again, four times at most.
R15_METAL_ENV := $(R15_ENV) METAL_ECO_BASE=$(R15_TOP)/6_final.def METAL_ECO_EDITS=$(R15_METAL_TOP)/metal_eco_edits.tcl

$(R15_METAL_TOP)/route.stamp: $(R15_METAL_TOP)/synth/jdec.v $(R15_TOP)/6_final.odb $(R15_TOP)/spares.txt \
	flow/lib/metal_eco_plan.py flow/lib/eco_cones.py tools/eco_compare.py flow/lib/metal_eco.tcl flow/lib/routing.tcl \
	$(R15_TOP_FLOW) FORCE
	$(stamp)
$(R15_METAL_TOP)/metal_eco_routed.def: $(R15_METAL_TOP)/route.stamp | $(R15_METAL)/jdec_lane
	rm -f $(R15_METAL_TOP)/metal_eco_blocked.txt
	for round in 1 2 3 4; do \
		THREADS=$(THREADS) python3 flow/lib/metal_eco_plan.py $(R15_METAL_TOP)/synth/jdec.v $(R15_TOP)/6_final.v \
			$(R15_TOP)/6_final.def $(R15_TOP)/spares.txt $(KIT_UPDATE)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
			$(R15_METAL_TOP)/metal_eco_edits.tcl $(R15_METAL_TOP)/metal_eco_plan.txt --prefix eco15 \
			--inserted 'scan_in*,scan_out*' --avoid $(R15_METAL_TOP)/metal_eco_blocked.txt \
			> $(R15_METAL_TOP)/metal_eco_plan.log 2>&1 || { tail -20 $(R15_METAL_TOP)/metal_eco_plan.log; exit 1; }; \
		grep -E "^(passed|changed|new|cell|patch|metal_eco_plan: [0-9])" $(R15_METAL_TOP)/metal_eco_plan.log; \
		BLOCK=jdec RESULTS=$(R15_METAL_TOP) THREADS=$(THREADS) $(R15_METAL_ENV) \
			$(PNR) -exit flow/lib/metal_eco.tcl > $(R15_METAL_TOP)/metal_eco.log 2>&1 && break; \
		grep -E "^eco|metal eco" $(R15_METAL_TOP)/metal_eco.log; \
		test -s $(R15_METAL_TOP)/metal_eco_blocked.txt && test $$round -lt 4 || exit 1; \
	done
	grep -E "^eco" $(R15_METAL_TOP)/metal_eco.log

$(R15_METAL_TOP)/6_final.def: $(R15_METAL_TOP)/metal_eco_routed.def flow/lib/metal_eco_splice.py
	python3 flow/lib/metal_eco_splice.py $(R15_TOP)/6_final.def $< $(R15_METAL_TOP)/metal_eco_nets.txt $@

# the revision's database, netlist and extraction, with the new paths' timing and the changed nets' antennas
$(R15_METAL_TOP)/final.stamp: $(R15_METAL_TOP)/6_final.def flow/lib/metal_eco_finish.tcl $(R15_TOP_FLOW) FORCE
	$(stamp)
$(R15_METAL_TOP)/6_final.odb: $(R15_METAL_TOP)/final.stamp | $(R15_METAL)/jdec_lane
	$(call layout_in,jdec,metal_eco_finish,$(R15_METAL_TOP),$(R15_METAL_ENV))

r15-metal: $(R15_METAL_TOP)/6_final.gds $(R15_METAL_TOP)/6_final.png
.PHONY: r15-metal

# frozen and equivalence checks of the revision against the base
r15-metal-checks: r15-metal
	signoff run signoff/jdec_r15_metal.toml --only frozen,equiv -j $(THREADS) --out $(R15_METAL)/signoff_frozen_equiv \
		> $(R15_METAL)/signoff_frozen_equiv.log 2>&1; status=$$?; \
		grep -E "^(PASS|FAIL)|^figures|^SIGNOFF" $(R15_METAL)/signoff_frozen_equiv.log; exit $$status
.PHONY: r15-metal-checks

# the revision's picture with the spare cells that it uses marked
$(R15_METAL_TOP)/6_final_marked.png: $(R15_METAL_TOP)/6_final.gds flow/lib/eco_picture.py
	klayout -zz -rd gds=$< -rd final_def=$(R15_METAL_TOP)/6_final.def \
		-rd mark="($$(awk '$$1 == "cell" {print $$2}' $(R15_METAL_TOP)/metal_eco.rpt | paste -sd '|'))$$" -rd png=$@ \
		-r flow/lib/eco_picture.py > $(R15_METAL_TOP)/picture_marked.log 2>&1 || (tail -5 $(R15_METAL_TOP)/picture_marked.log; exit 1)
	grep "^picture" $(R15_METAL_TOP)/picture_marked.log

# flat timing of the revision with the base lane
flat-timing-r15-metal: $(R15_METAL_TOP)/6_final.odb | $(R15_METAL)/jdec_lane
	$(call flat_timing,$(R15_METAL),$(FLAT)/r15_metal,$(ECO_ENV) FLAT_FUNC_SDC=constraints/jdec_r13.func.sdc)

.PHONY: flat-timing-r15-metal
