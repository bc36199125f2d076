# equivalence of the 1.2 RTL with the 1.1 RTL at each level, clock gates taken as enables

EQUIV_RTL := $(BUILD)/equiv_rtl
EQUIV_RTL_RUN = tools/equiv_rtl.sh
EQUIV_RTL_TOP_LIBS := $(SLOW_CELLS) $(call SRAM_SLOW,1P_512x64) $(call SRAM_SLOW,2P_512x32) \
	$(call SRAM_SLOW,1P_512x32) $(call SRAM_SLOW,2P_512x16)

# the lane is a box at the top, because it is proven on its own, and an empty list flattens it
EQUIV_RTL_TOP_BOXES ?= jdec_lane

# the 1.1 sources write no list of the lane's files
$(EQUIV_RTL)/r11_jdec_lane.f: $(R11_SOURCES)/rtl/jdec.f rtl/jdec_lane.f
	mkdir -p $(EQUIV_RTL)
	sed -e 's#^rtl/#$(R11_SOURCES)/rtl/#' rtl/jdec_lane.f > $@

r12-equiv-lane: r11-sources r12-sources $(EQUIV_RTL)/r11_jdec_lane.f
	THREADS=$(THREADS) $(EQUIV_RTL_RUN) jdec_lane $(EQUIV_RTL)/r11_jdec_lane.f $(R12_SOURCES)/rtl/jdec_lane.f \
		$(EQUIV_RTL)/lane "$(LANE_EQUIV_LIBS)" "HUFF_TABLES=4"

r12-equiv-top: r11-sources r12-sources $(EQUIV_RTL)/r11_jdec_lane.f
	THREADS=$(THREADS) $(EQUIV_RTL_RUN) jdec "$(R11_SOURCES)/rtl/jdec.f $(EQUIV_RTL)/r11_jdec_lane.f" \
		"$(R12_SOURCES)/rtl/jdec.f $(R12_SOURCES)/rtl/jdec_lane.f" $(EQUIV_RTL)/top \
		"$(EQUIV_RTL_TOP_LIBS)" "" "core_clk ctrl_clk" "$(EQUIV_RTL_TOP_BOXES)"

# a slot's gate that no longer opens for the drain, so the clear of a drained slot's mask is missed
EQUIV_RTL_BAD := $(EQUIV_RTL)/lane_bad
EQUIV_RTL_FAULT_FILE ?= rtl/lane/jdec_coef_writer.sv
EQUIV_RTL_FAULT ?= s/ || (drain_loaded && drain_slot == 3'(s))//
EQUIV_RTL_FAULT_NAMES ?= u_coef_writer.slot_mask

# passes only when the check finds the faulty copy not equivalent and names the registers
r12-equiv-lane-bad: r11-sources r12-sources $(EQUIV_RTL)/r11_jdec_lane.f
	$(call fault_copy,$(R12_SOURCES),$(EQUIV_RTL_BAD),$(EQUIV_RTL_FAULT_FILE),$(EQUIV_RTL_FAULT),equiv_rtl)
	sed -i 's#^.*/rtl/#$(EQUIV_RTL_BAD)/rtl/#' $(EQUIV_RTL_BAD)/rtl/jdec_lane.f
	cat $(EQUIV_RTL_BAD)/fault.diff
	! THREADS=$(THREADS) $(EQUIV_RTL_RUN) jdec_lane $(EQUIV_RTL)/r11_jdec_lane.f $(EQUIV_RTL_BAD)/rtl/jdec_lane.f \
		$(EQUIV_RTL_BAD)/equiv "$(LANE_EQUIV_LIBS)" "HUFF_TABLES=4"
	test "$$(cat $(EQUIV_RTL_BAD)/equiv/pair.status)" -eq 1 \
		|| (echo "equiv_rtl: the releases did not end as not equivalent"; tail -5 $(EQUIV_RTL_BAD)/equiv/pair.log; exit 1)
	grep "Found difference for" $(EQUIV_RTL_BAD)/equiv/pair.log | grep -m3 -F "$(EQUIV_RTL_FAULT_NAMES)" \
		|| (echo "equiv_rtl: the failure does not name $(EQUIV_RTL_FAULT_NAMES)"; tail -12 $(EQUIV_RTL_BAD)/equiv/pair.log; exit 1)
	@echo "equiv_rtl: the check fails on the faulty copy, as it must"

.PHONY: r12-equiv-lane r12-equiv-top r12-equiv-lane-bad
