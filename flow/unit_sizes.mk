# each unit synthesized alone, for the specification's size table (make unit-sizes, outside CI)
# The flat netlists name registers after their units but not gates, so a unit's cells are counted from a
# synthesis of the unit by itself. The rest of each level is the level with every listed unit as a black box.

UNIT_SIZES := $(BUILD)/unit_sizes
LANE_UNITS := jdec_lane_intake jdec_bit_window jdec_huff_decoder jdec_qm_decoder jdec_coef_writer jdec_lane_drain jdec_lane_cfg
TOP_UNITS := jdec_axil_regs jdec_ctrl_bridge jdec_marker_scanner jdec_dispatcher jdec_reassembly

$(UNIT_SIZES)/sdc/%.sdc: flow/lib/unit_sdc.sh
	mkdir -p $(dir $@)
	sh flow/lib/unit_sdc.sh $* > $@

$(addprefix $(UNIT_SIZES)/lane/,$(addsuffix /cells.txt,$(LANE_UNITS))): $(UNIT_SIZES)/lane/%/cells.txt: $(UNIT_SIZES)/sdc/%.sdc
	$(call synthesize,$*,rtl/jdec_lane.f,$<,$(UNIT_SIZES)/lane/$*,$(LANE_LIBS),,,)

$(addprefix $(UNIT_SIZES)/top/,$(addsuffix /cells.txt,$(TOP_UNITS))): $(UNIT_SIZES)/top/%/cells.txt: $(UNIT_SIZES)/sdc/%.sdc $(LANE_VIEWS)/jdec_lane_slow.lib
	$(call synthesize,$*,rtl/jdec.f,$<,$(UNIT_SIZES)/top/$*,$(TOP_LIBS),,,)

$(UNIT_SIZES)/lane/rest/cells.txt:
	$(call synthesize,jdec_lane,rtl/jdec_lane.f,constraints/jdec_lane.func.sdc,$(UNIT_SIZES)/lane/rest,$(LANE_LIBS),$(LANE_UNITS),HUFF_TABLES=4,flow/jdec_lane/synth.sdc)

$(UNIT_SIZES)/top/rest/cells.txt: $(LANE_VIEWS)/jdec_lane_slow.lib
	$(call synthesize,jdec,rtl/jdec.f,constraints/jdec.func.sdc,$(UNIT_SIZES)/top/rest,$(TOP_LIBS),$(TOP_UNITS),,)

UNIT_REPORTS := $(foreach unit,$(LANE_UNITS) rest,$(UNIT_SIZES)/lane/$(unit)/cells.txt) \
	$(foreach unit,$(TOP_UNITS) rest,$(UNIT_SIZES)/top/$(unit)/cells.txt)

unit-sizes: $(UNIT_REPORTS)
	sh flow/lib/unit_cells.sh $(UNIT_REPORTS)
.PHONY: unit-sizes
