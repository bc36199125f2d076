# release 1.1: error report registers, a functional ECO on the kit-update top
# The 1.0 sources stay as released. The patch in eco/ is applied to a copy of rtl/ and tb/, which the 1.1
# design file and synthesis read.

R11 := $(BUILD)/r11
R11_SOURCES := $(R11)/src
R11_PATCH := eco/release_1_1.patch

$(R11_SOURCES)/sources.stamp: $(R11_PATCH) $(shell cat rtl/jdec_lane.f rtl/jdec.f) tb/jdec_tb.sv FORCE
	$(stamp)
$(R11_SOURCES)/rtl/jdec.f: $(R11_SOURCES)/sources.stamp
	rm -rf $(R11_SOURCES)/rtl $(R11_SOURCES)/tb
	mkdir -p $(R11_SOURCES)
	cp -r rtl tb $(R11_SOURCES)
	patch -d $(R11_SOURCES) -p1 --no-backup-if-mismatch -s < $(R11_PATCH)
	sed -e 's#^rtl/#$(R11_SOURCES)/rtl/#' rtl/jdec.f > $@

r11-sources: $(R11_SOURCES)/rtl/jdec.f
.PHONY: r11-sources

# synthesis of the 1.1 top on the updated kit and the ECO lane's views, with the cells that the top's layout
# keeps out
R11_LIBS := $(KIT_UPDATE)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(call SRAM_SLOW,1P_512x64) \
	$(ECO)/jdec_lane/abstract/jdec_lane_slow.lib

$(R11)/jdec/synth.stamp: $(R11_SOURCES)/rtl/jdec.f $(KIT_UPDATE)/banned_twins.txt $(ECO)/jdec_lane/abstract/jdec_lane_slow.lib \
	constraints/jdec.func.sdc tools/synth.tcl FORCE
	$(stamp)
$(R11)/jdec/synth/jdec.v: $(R11)/jdec/synth.stamp
	$(call synthesize,jdec,$(R11_SOURCES)/rtl/jdec.f,constraints/jdec.func.sdc,$(R11)/jdec/synth,$(R11_LIBS),,,,sg13g2_a21oi_2)

r11-synth: $(R11)/jdec/synth/jdec.v
.PHONY: r11-synth

# the functional ECO on the kit-update top: the edits planned from the new netlist, placement and routing of
# what changed, repair on extracted wires and the final stage, on the ECO lane
R11_TOP := $(R11)/jdec
R11_ENV := $(ECO_ENV) ECO_START=$(ECO)/jdec/6_final.odb ECO_EDITS=$(R11_TOP)/eco_edits.tcl

$(R11)/jdec_lane: | $(ECO)/jdec_lane/abstract/jdec_lane_slow.lib
	mkdir -p $(R11)
	ln -sfn ../eco/jdec_lane $@

# the lane's abstract and layout, which the top's GDS merge reads through the link
$(R11)/jdec_lane/abstract/jdec_lane.lef $(R11)/jdec_lane/6_final.gds: $(ECO)/jdec_lane/abstract/jdec_lane_slow.lib \
	$(ECO)/jdec_lane/6_final.gds | $(R11)/jdec_lane
	@test -f $@

$(R11_TOP)/edits.stamp: $(R11_TOP)/synth/jdec.v $(ECO)/jdec/6_final.odb flow/lib/eco_cones.py tools/eco_compare.py FORCE
	$(stamp)
# $(call eco_plan,new netlist,start folder,prefix): the functional ECO's edits as the target, and its plan beside them
define eco_plan
	python3 flow/lib/eco_cones.py $(1) $(2)/6_final.v $(2)/6_final.def $(KIT_UPDATE)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
		$@ $(dir $@)eco_plan.txt --prefix $(3) --inserted 'scan_in*,scan_out*'
endef

$(R11_TOP)/eco_edits.tcl: $(R11_TOP)/edits.stamp | $(R11)/jdec_lane
	$(call eco_plan,$(R11_TOP)/synth/jdec.v,$(ECO)/jdec,eco11)

$(R11_TOP)/eco.stamp: $(R11_TOP)/eco_edits.tcl flow/lib/eco_function.tcl flow/lib/eco_edit.tcl flow/lib/routing.tcl \
	$(TOP_FLOW) FORCE
	$(stamp)
$(R11_TOP)/5_2_route.odb: $(R11_TOP)/eco.stamp
	$(call layout_in,jdec,eco_function,$(R11_TOP),$(R11_ENV))

$(R11_TOP)/fix.stamp: $(R11_TOP)/5_2_route.odb flow/lib/eco_repair.tcl flow/lib/eco_edit.tcl flow/lib/routing.tcl \
	$(TOP_FLOW) FORCE
	$(stamp)
$(R11_TOP)/5_3_fix.odb: $(R11_TOP)/fix.stamp
	$(call layout_in,jdec,eco_repair,$(R11_TOP),$(ECO_ENV))

$(R11_TOP)/final.stamp: $(R11_TOP)/5_3_fix.odb flow/lib/finish.tcl $(TOP_FLOW) FORCE
	$(stamp)
$(R11_TOP)/6_final.odb: $(R11_TOP)/final.stamp
	$(call layout_in,jdec,finish,$(R11_TOP),$(ECO_ENV))

r11-top: $(R11_TOP)/6_final.gds $(R11_TOP)/6_final.png $(R11_TOP)/6_final_marked.png
.PHONY: r11-top

# sign-off and the own checks of the 1.1 top, on the ECO lane
signoff-top-r11: r11-top eco-lane signoff-top-eco
	$(call signoff_run,jdec_r11)

R11_CHECKS := $(BUILD)/checks/r11

own-checks-r11: r11-top eco-lane own-checks-eco r11-except-check
	$(call flat_timing,$(R11),$(FLAT)/r11,$(ECO_ENV))
	$(call final_targets,$(R11),$(FINAL_CHECKS)/r11,$(ECO_ENV) TARGETS_FROZEN_DEF=$(ECO)/$$block/6_final.def)
	$(MAKE) -j1 scan-check-top CHECKS=$(R11_CHECKS) SCAN_TOP_NETLIST=$(R11_TOP)/6_final.v \
		SCAN_TOP_LANE_NETLIST=$(ECO)/jdec_lane/6_final.v
	$(MAKE) -j1 xprop-check-top xprop-check-top-netlist throughput-check CHECKS=$(R11_CHECKS) \
		DESIGN_FILE=designs/jdec_r11.json XPROP_TOP_NETLIST=$(R11_TOP)/6_final.v \
		XPROP_TOP_LANE_NETLIST=$(ECO)/jdec_lane/6_final.v THROUGHPUT_TOP_NETLIST=$(R11_TOP)/6_final.v \
		THROUGHPUT_LANE_NETLIST=$(ECO)/jdec_lane/6_final.v

.PHONY: signoff-top-r11 own-checks-r11

# the routed 1.1 top with the cells that the kit-update top lacks marked
$(R11_TOP)/6_final_marked.png: $(R11_TOP)/6_final.gds flow/lib/eco_picture.py
	klayout -zz -rd gds=$(R11_TOP)/6_final.gds -rd final_def=$(R11_TOP)/6_final.def -rd start_def=$(ECO)/jdec/6_final.def \
		-rd png=$@ -r flow/lib/eco_picture.py > $(R11_TOP)/picture_marked.log 2>&1 || (tail -5 $(R11_TOP)/picture_marked.log; exit 1)
	grep "^picture:" $(R11_TOP)/picture_marked.log

# the [frozen] table's list of removed and moved cells, written from the layout and checked against it
r11-except: $(R11_TOP)/6_final.odb
	python3 flow/lib/eco_except.py $(ECO)/jdec/6_final.def $(R11_TOP)/6_final.def signoff/jdec_r11.toml --write

r11-except-check: $(R11_TOP)/6_final.odb
	python3 flow/lib/eco_except.py $(ECO)/jdec/6_final.def $(R11_TOP)/6_final.def signoff/jdec_r11.toml

.PHONY: r11-except r11-except-check
