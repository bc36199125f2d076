# hand-off views of release 1.0 (the frozen design and the ECO) and of the 1.1 top

HANDOFF := $(BUILD)/handoff
HANDOFF_LOGS := $(BUILD)/handoff_logs
SDC_HELPER := /opt/signoff/sdc.tcl

# the 1.1 build folder, which flow/r11.mk names R11 but is read after this file
R11_LEVELS := $(BUILD)/r11

# the 1.2 build folder, which flow/r12.mk names R12
R12_LEVELS := $(BUILD)/r12

# worst slacks with a hand-off SDC and with the project's constraints may differ by this much (ns)
SDC_TOLERANCE := 0.001

.PHONY: handoff handoff-r10 handoff-r11 handoff-r12

# hand-off SDCs: each mode's constraints with the clock arrivals that the helper measures written out from the
# final database and its parasitics
# $(call handoff_sdc,level folder,level,mode,environment[,constraints])
define handoff_sdc
	BLOCK=$(2) SDC_DATABASE=$(1)/6_final.odb SDC_CONSTRAINTS=$(or $(5),constraints/$(2).$(3).sdc) SDC_OUT=$@ THREADS=$(THREADS) $(4) \
	$(PNR) -exit flow/lib/handoff_sdc.tcl > $(1)/handoff_sdc_$(3).log 2>&1 || (rm -f $@; tail -20 $(1)/handoff_sdc_$(3).log; exit 1)
	grep "^handoff sdc:" $(1)/handoff_sdc_$(3).log
endef

$(BUILD)/jdec_lane/6_final.%.sdc: $(BUILD)/jdec_lane/6_final.odb constraints/jdec_lane.%.sdc flow/lib/handoff_sdc.tcl $(SDC_HELPER)
	$(call handoff_sdc,$(BUILD)/jdec_lane,jdec_lane,$*,)

$(BUILD)/jdec/6_final.%.sdc: $(BUILD)/jdec/6_final.odb $(LANE_VIEWS)/jdec_lane_slow.lib constraints/jdec.%.sdc \
	flow/lib/handoff_sdc.tcl $(SDC_HELPER)
	$(call handoff_sdc,$(BUILD)/jdec,jdec,$*,SDC_LANE_VIEWS=$(LANE_VIEWS))

$(ECO)/jdec_lane/6_final.%.sdc: $(ECO)/jdec_lane/6_final.odb constraints/jdec_lane.%.sdc flow/lib/handoff_sdc.tcl $(SDC_HELPER)
	$(call handoff_sdc,$(ECO)/jdec_lane,jdec_lane,$*,$(ECO_ENV))

$(ECO)/jdec/6_final.%.sdc: $(ECO)/jdec/6_final.odb $(ECO)/jdec_lane/abstract/jdec_lane_slow.lib constraints/jdec.%.sdc \
	flow/lib/handoff_sdc.tcl $(SDC_HELPER)
	$(call handoff_sdc,$(ECO)/jdec,jdec,$*,$(ECO_ENV) SDC_LANE_VIEWS=$(ECO)/jdec_lane/abstract)

$(R11_LEVELS)/jdec/6_final.%.sdc: $(R11_LEVELS)/jdec/6_final.odb $(ECO)/jdec_lane/abstract/jdec_lane_slow.lib constraints/jdec.%.sdc \
	flow/lib/handoff_sdc.tcl $(SDC_HELPER)
	$(call handoff_sdc,$(R11_LEVELS)/jdec,jdec,$*,$(ECO_ENV) SDC_LANE_VIEWS=$(ECO)/jdec_lane/abstract)

$(R12_LEVELS)/jdec_lane/6_final.%.sdc: $(R12_LEVELS)/jdec_lane/6_final.odb constraints/jdec_lane.%.sdc flow/lib/handoff_sdc.tcl \
	$(SDC_HELPER)
	$(call handoff_sdc,$(R12_LEVELS)/jdec_lane,jdec_lane,$*,$(ECO_ENV))

$(R12_LEVELS)/jdec/6_final.%.sdc: $(R12_LEVELS)/jdec/6_final.odb $(R12_LEVELS)/jdec_lane/abstract/jdec_lane_slow.lib \
	constraints/jdec.%.sdc flow/lib/handoff_sdc.tcl $(SDC_HELPER)
	$(call handoff_sdc,$(R12_LEVELS)/jdec,jdec,$*,$(ECO_ENV) SDC_LANE_VIEWS=$(R12_LEVELS)/jdec_lane/abstract)

# one level's layout, netlist, parasitics of each corner and hand-off SDCs, in a folder of the module's name
# $(call handoff_level,levels folder,hand-off folder,level[,module])
define handoff_level
	mkdir -p $(2)/$(or $(4),$(3))
	cp $(1)/$(3)/6_final.gds $(1)/$(3)/6_final.v $(1)/$(3)/6_final_slow.spef $(1)/$(3)/6_final_typ.spef \
		$(1)/$(3)/6_final_fast.spef $(2)/$(or $(4),$(3))
	cp $(1)/$(3)/6_final.func.sdc $(2)/$(or $(4),$(3))/$(or $(4),$(3)).func.sdc
	cp $(1)/$(3)/6_final.shift.sdc $(2)/$(or $(4),$(3))/$(or $(4),$(3)).shift.sdc
endef

# both levels, and the lane's abstract for integration, under the full block's module names or a derivative's
# $(call handoff_views,levels folder,hand-off folder[,design suffix])
define handoff_views
	rm -rf $(2)
	$(call handoff_level,$(1),$(2),jdec_lane,jdec_lane$(3))
	cp $(1)/jdec_lane/abstract/jdec_lane$(3).lef $(1)/jdec_lane/abstract/jdec_lane$(3)_slow.lib \
		$(1)/jdec_lane/abstract/jdec_lane$(3)_typ.lib $(1)/jdec_lane/abstract/jdec_lane$(3)_fast.lib $(2)/jdec_lane$(3)
	$(call handoff_level,$(1),$(2),jdec,jdec$(3))
endef

# every view read back once: LEF and Liberty by the timer, each netlist linked with the parasitics of every
# corner and a mode's hand-off SDC, with no helper present, and each GDS opened with the macros that it must
# place
# Each mode is first timed with the project's own constraints and the helper on the same netlist and
# parasitics, and the hand-off SDC must give the same worst slacks at every corner.
# The levels are module names. A DESIGN_SUFFIX in the environment names a derivative, whose shift
# constraints are the full block's.
# $(call read_views,hand-off folder,log folder,levels,environment[,speed grade of the functional constraints
#	[,lane macros,top macros]])
LANE_MACROS := RM_IHPSG13_2P_512x32_c2_bm_bist:1,RM_IHPSG13_1P_512x32_c2_bm_bist:1,RM_IHPSG13_2P_512x16_c2_bm_bist:1
TOP_MACROS := jdec_lane:4,RM_IHPSG13_1P_512x64_c2_bm_bist:4
design_suffix = $(patsubst DESIGN_SUFFIX=%,%,$(filter DESIGN_SUFFIX=%,$(1)))
define read_views
	rm -rf $(2)
	mkdir -p $(2)
	failed=0; \
	for level in $(3); do for mode in func shift; do \
		block=$${level%$(call design_suffix,$(4))}; \
		constraints=constraints/$$block.$$mode.sdc; \
		test -z "$(5)" -o $$mode != func || constraints=constraints/$${block}_$(5).func.sdc; \
		VIEWS=$(1) VIEW_LEVEL=$$level VIEW_MODE=$$mode VIEW_CONSTRAINTS=$$constraints \
		THREADS=$(THREADS) $(4) $(PNR) -exit flow/lib/read_views.tcl > $(2)/$${level}_$${mode}_constraints.log 2>&1 || \
		{ echo "views: $$level $$mode with the project's constraints did not finish"; failed=1; }; \
		VIEWS=$(1) VIEW_LEVEL=$$level VIEW_MODE=$$mode VIEW_AGAINST=$(2)/$${level}_$${mode}_constraints.log \
		VIEW_TOLERANCE=$(SDC_TOLERANCE) THREADS=$(THREADS) $(4) \
		$(PNR) -exit flow/lib/read_views.tcl > $(2)/$${level}_$$mode.log 2>&1 || failed=1; \
		grep "^views:" $(2)/$${level}_$$mode.log || { echo "views: $$level $$mode did not finish"; failed=1; }; \
		grep -q "^views: PASS" $(2)/$${level}_$$mode.log || tail -3 $(2)/$${level}_$$mode.log; \
		! grep -H "STA-[0-9]*.*not found" $(2)/$${level}_$$mode.log || failed=1; \
	done; done; \
	$(foreach level,$(3),klayout -zz -rd gds=$(1)/$(level)/6_final.gds -rd top=$(level) \
		-rd placed=$(if $(filter jdec$(call design_suffix,$(4)),$(level)),$(or $(7),$(TOP_MACROS)),$(or $(6),$(LANE_MACROS))) \
		-r flow/lib/read_gds.py || failed=1;) \
	test $$failed = 0
endef

# release 1.0, the 1.1 top, whose lane is the ECO's, both levels of releases 1.2 and 1.3, the derivative, and the
# 1.5 base with its revision
handoff: handoff-r10 handoff-r11 handoff-r12 handoff-r13 handoff-mono handoff-r15 handoff-r16

R10_SDCS := $(foreach levels,$(BUILD) $(ECO),$(foreach level,jdec_lane jdec,$(foreach mode,func shift, \
	$(levels)/$(level)/6_final.$(mode).sdc)))

handoff-r10: lane-final top-final eco-lane eco-top $(R10_SDCS)
	$(call handoff_views,$(BUILD),$(HANDOFF)/frozen)
	$(call handoff_views,$(ECO),$(HANDOFF)/eco)
	$(call read_views,$(HANDOFF)/frozen,$(HANDOFF_LOGS)/frozen,jdec_lane jdec,)
	$(call read_views,$(HANDOFF)/eco,$(HANDOFF_LOGS)/eco,jdec_lane jdec,$(ECO_ENV))
	ls -l $(HANDOFF)/frozen/* $(HANDOFF)/eco/*

handoff-r11: handoff-r10 $(R11_LEVELS)/jdec/6_final.gds $(R11_LEVELS)/jdec/6_final.func.sdc $(R11_LEVELS)/jdec/6_final.shift.sdc
	rm -rf $(HANDOFF)/r11
	$(call handoff_level,$(R11_LEVELS),$(HANDOFF)/r11,jdec)
	$(call read_views,$(HANDOFF)/r11,$(HANDOFF_LOGS)/r11,jdec,$(ECO_ENV) VIEW_LANE=$(HANDOFF)/eco/jdec_lane)
	ls -l $(HANDOFF)/r11/*

R12_SDCS := $(foreach level,jdec_lane jdec,$(foreach mode,func shift,$(R12_LEVELS)/$(level)/6_final.$(mode).sdc))

handoff-r12: handoff-r11 r12-lane r12-top $(R12_SDCS)
	$(call handoff_views,$(R12_LEVELS),$(HANDOFF)/r12)
	$(call read_views,$(HANDOFF)/r12,$(HANDOFF_LOGS)/r12,jdec_lane jdec,$(ECO_ENV))
	ls -l $(HANDOFF)/r12/*
