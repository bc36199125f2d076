# sign-off of both levels and the project's own checks on the final databases

FLAT := $(BUILD)/flat
FINAL_CHECKS := $(BUILD)/final_checks

.PHONY: signoff signoff-lane signoff-top signoff-lane-eco signoff-top-eco own-checks own-checks-eco flat-timing \
	flat-timing-eco targets-final targets-eco scan-check-final scan-check-eco

# release sign-off of each level, a parent after its lane, whose report the levels check reads
# The release sign-off runs go one at a time, for their memory. With make -j2 the later versions' layouts, the own
# checks, the antenna runs and the runs of the extra DRC rules go beside them.
signoff_run = signoff run signoff/$(1).toml --release -j $(THREADS)

signoff: signoff-lane signoff-top signoff-lane-eco signoff-top-eco signoff-top-r11 signoff-top-r12 power-groups-r12 own-checks \
	own-checks-eco own-checks-r11 own-checks-r12 signoff-top-r13 power-groups-r13 own-checks-r13 signoff-top-mono \
	own-checks-mono power-groups-mono signoff-top-r15 own-checks-r15 power-groups-r15 r15-bench r15-faults signoff-top-r15-metal \
	own-checks-r15-metal power-groups-r15-metal r15-masks r15-drc-extra r15-antenna signoff-top-mono-r16 own-checks-r16 \
	own-checks-r16-mono power-groups-r16 r16-bench r16-mono-bench r16-before r16-faults r16-masks r16-antenna released-check

signoff-lane: lane-final
	$(call signoff_run,jdec_lane)

signoff-top: top-final signoff-lane
	$(call signoff_run,jdec)

signoff-lane-eco: eco-lane signoff-top
	$(call signoff_run,jdec_lane_eco)

signoff-top-eco: eco-top signoff-lane-eco
	$(call signoff_run,jdec_eco)

# the project's own checks on the final databases of each version
own-checks: lane-final top-final
	$(MAKE) -j1 flat-timing targets-final scan-check-final xprop-check-lane xprop-check-top xprop-check-top-netlist \
		throughput-check XPROP_LANE_NETLIST=$(BUILD)/jdec_lane/6_final.v XPROP_TOP_NETLIST=$(BUILD)/jdec/6_final.v \
		XPROP_TOP_LANE_NETLIST=$(BUILD)/jdec_lane/6_final.v THROUGHPUT_TOP_NETLIST=$(BUILD)/jdec/6_final.v \
		THROUGHPUT_LANE_NETLIST=$(BUILD)/jdec_lane/6_final.v

own-checks-eco: eco-lane eco-top own-checks
	$(MAKE) -j1 flat-timing-eco targets-eco scan-check-eco
	$(MAKE) -j1 xprop-check-lane xprop-check-top-netlist throughput-check CHECKS=$(BUILD)/checks/eco \
		XPROP_LANE_NETLIST=$(ECO)/jdec_lane/6_final.v XPROP_TOP_NETLIST=$(ECO)/jdec/6_final.v \
		XPROP_TOP_LANE_NETLIST=$(ECO)/jdec_lane/6_final.v THROUGHPUT_TOP_NETLIST=$(ECO)/jdec/6_final.v \
		THROUGHPUT_LANE_NETLIST=$(ECO)/jdec_lane/6_final.v

# flat timing across the levels: both routed netlists and their parasitics, a corner and a mode a session
# $(call flat_timing,levels folder,report folder,environment)
define flat_timing
	mkdir -p $(2)
	failed=0; \
	for mode in func shift; do for corner in slow typ fast; do \
		BUILD=$(1) FLAT_CORNER=$$corner FLAT_MODE=$$mode FLAT_OUT=$(2) THREADS=$(THREADS) $(3) \
		$(PNR) -exit flow/lib/flat_timing.tcl > $(2)/$${mode}_$$corner.log 2>&1 || failed=1; \
		grep "^flat:" $(2)/$${mode}_$$corner.log || { echo "flat: $$mode $$corner did not finish"; failed=1; }; \
	done; done; \
	test $$failed = 0
endef

flat-timing: $(BUILD)/jdec/6_final.odb $(BUILD)/jdec_lane/6_final.odb $(LANE_VIEWS)/jdec_lane_slow.lib
	$(call flat_timing,$(BUILD),$(FLAT),)

flat-timing-eco: $(ECO)/jdec/6_final.odb $(ECO)/jdec_lane/abstract/jdec_lane_slow.lib
	$(call flat_timing,$(ECO),$(FLAT)/eco,$(ECO_ENV))

# floorplan, hold-buffer and scan targets on the final databases, and for the ECO also the banned cells and
# the frozen macro placements
# $(call final_targets,levels folder,report folder,environment)
define final_targets
	mkdir -p $(2)
	failed=0; \
	for block in jdec_lane jdec; do \
		BLOCK=$$block RESULTS=$(1)/$$block THREADS=$(THREADS) TARGETS_DB=$(1)/$$block/6_final.odb $(3) \
		$(PNR) -exit flow/lib/targets.tcl > $(2)/targets_$$block.log 2>&1 || failed=1; \
		grep "targets:" $(2)/targets_$$block.log | sed "s/^/$$block /"; \
	done; \
	test $$failed = 0
endef

targets-final: $(BUILD)/jdec/6_final.odb $(BUILD)/jdec_lane/6_final.odb
	$(call final_targets,$(BUILD),$(FINAL_CHECKS),)

targets-eco: $(ECO)/jdec/6_final.odb $(ECO)/jdec_lane/6_final.odb
	$(call final_targets,$(ECO),$(FINAL_CHECKS)/eco,$(ECO_ENV) TARGETS_FROZEN_DEF=$(BUILD)/$$block/6_final.def)

# scan shift through the routed netlists
scan-check-final: $(BUILD)/jdec/6_final.odb $(BUILD)/jdec_lane/6_final.odb
	$(MAKE) scan-check-lane scan-check-top SCAN_LANE_NETLIST=$(BUILD)/jdec_lane/6_final.v \
		SCAN_TOP_NETLIST=$(BUILD)/jdec/6_final.v SCAN_TOP_LANE_NETLIST=$(BUILD)/jdec_lane/6_final.v

scan-check-eco: $(ECO)/jdec/6_final.odb $(ECO)/jdec_lane/6_final.odb
	$(MAKE) scan-check-lane scan-check-top CHECKS=$(BUILD)/checks/eco SCAN_LANE_NETLIST=$(ECO)/jdec_lane/6_final.v \
		SCAN_TOP_NETLIST=$(ECO)/jdec/6_final.v SCAN_TOP_LANE_NETLIST=$(ECO)/jdec_lane/6_final.v
