# scan-shift and four-state reset checks in the simulator

CHECKS ?= $(BUILD)/checks
SCAN_SEED ?= 1
SCAN_LANE_NETLIST ?= $(BUILD)/jdec_lane/2_place.v
SCAN_TOP_NETLIST ?= $(BUILD)/jdec/2_place.v
SCAN_TOP_LANE_NETLIST ?= $(BUILD)/jdec_lane/$(LANE_VIEW_STAGE).v
XPROP_LANE_NETLIST ?= $(SCAN_LANE_NETLIST)
XPROP_TOP_NETLIST ?= $(SCAN_TOP_NETLIST)
XPROP_TOP_LANE_NETLIST ?= $(SCAN_TOP_LANE_NETLIST)
THROUGHPUT_TOP_NETLIST ?= $(ECO)/jdec/6_final.v
THROUGHPUT_LANE_NETLIST ?= $(ECO)/jdec_lane/6_final.v

# kit models, the memories in their functional view
SRAM_MODEL = $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_$(1)_c2_bm_bist.v
CELL_MODELS = $(KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v $(KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v
LANE_MODELS = +define+FUNCTIONAL $(CELL_MODELS) \
	$(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	$(KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
	$(call SRAM_MODEL,2P_512x32) $(call SRAM_MODEL,1P_512x32) $(call SRAM_MODEL,1P_256x32) $(call SRAM_MODEL,2P_512x16)
TOP_MODELS = $(LANE_MODELS) $(call SRAM_MODEL,1P_512x64)
DESIGN_FILE ?= design.json
TOP_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_FILE)"))["files"]))')
TOP_BENCH = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_FILE)"))["bench"]["files"]))')

.PHONY: scan-check-lane scan-check-top xprop-check-lane xprop-check-top xprop-check-top-netlist throughput-check

# a derivative names its modules, which the benches take as defines
CHECK_LANE_MODULE ?= jdec_lane
CHECK_TOP_MODULE ?= jdec
CHECK_DEFINES = +define+JDEC_LANE=$(CHECK_LANE_MODULE) +define+JDEC_TOP=$(CHECK_TOP_MODULE)

# $(call scan_check,name,testbench,netlist,models,block netlists,module)
define scan_check
	@test -f $(3) || (echo "scan check: $(3) is missing"; exit 1)
	mkdir -p $(CHECKS)/$(1)
	python3 tests/scan/scan_chains.py $(3) --top $(6) $(addprefix --block ,$(5)) \
		--args $(CHECKS)/$(1)/chains.args > $(CHECKS)/$(1)/chains.log \
		|| (cat $(CHECKS)/$(1)/chains.log; exit 1)
	cat $(CHECKS)/$(1)/chains.log
	$(SIM) sim -nospecify $(CHECK_DEFINES) $(4) $(5) $(3) tests/scan/scan_shift.sv tests/scan/$(2).sv -f $(CHECKS)/$(1)/chains.args \
		--top $(2) +seed=$(SCAN_SEED) --threads $(THREADS) \
		> $(CHECKS)/$(1)/scan.log 2>&1 || (grep -v "^ *Time:" $(CHECKS)/$(1)/scan.log | tail -30; exit 1)
	grep -E "^(chain|SCAN)" $(CHECKS)/$(1)/scan.log
	grep -q "^SCAN PASS" $(CHECKS)/$(1)/scan.log
endef

# $(call xprop_check,run name,testbench,sources)
define xprop_check
	mkdir -p $(CHECKS)/xprop
	$(SIM) sim -nospecify $(CHECK_DEFINES) $(3) tests/xprop/$(2).sv --top $(2) --threads $(THREADS) \
		> $(CHECKS)/xprop/$(1).log 2>&1 || (grep -v "^ *Time:" $(CHECKS)/xprop/$(1).log | sort | uniq -c | sort -rn | head -30; exit 1)
	grep -E "XPROP|unknown" $(CHECKS)/xprop/$(1).log | sed "s/^/$(1): /"
	grep -q "^XPROP PASS" $(CHECKS)/xprop/$(1).log
endef

scan-check-lane:
	$(call scan_check,jdec_lane,jdec_lane_scan_tb,$(SCAN_LANE_NETLIST),$(LANE_MODELS),,$(CHECK_LANE_MODULE))

scan-check-top:
	@test -f $(SCAN_TOP_LANE_NETLIST) || (echo "scan check: $(SCAN_TOP_LANE_NETLIST) is missing"; exit 1)
	$(call scan_check,jdec,jdec_scan_tb,$(SCAN_TOP_NETLIST),$(TOP_MODELS),$(SCAN_TOP_LANE_NETLIST),$(CHECK_TOP_MODULE))

xprop-check-lane:
	$(call xprop_check,jdec_lane_rtl,jdec_lane_xprop_tb,$(LANE_MODELS) $(LANE_SOURCES))
	@test -f $(XPROP_LANE_NETLIST) || (echo "four-state check: $(XPROP_LANE_NETLIST) is missing"; exit 1)
	$(call xprop_check,jdec_lane_netlist,jdec_lane_xprop_tb,$(LANE_MODELS) $(XPROP_LANE_NETLIST))

xprop-check-top:
	$(call xprop_check,jdec_rtl,jdec_xprop_tb,$(TOP_MODELS) $(TOP_RTL))

xprop-check-top-netlist:
	@test -f $(XPROP_TOP_NETLIST) || (echo "four-state check: $(XPROP_TOP_NETLIST) is missing"; exit 1)
	@test -f $(XPROP_TOP_LANE_NETLIST) || (echo "four-state check: $(XPROP_TOP_LANE_NETLIST) is missing"; exit 1)
	$(call xprop_check,jdec_netlist,jdec_xprop_tb,$(TOP_MODELS) $(XPROP_TOP_LANE_NETLIST) $(XPROP_TOP_NETLIST))

# the bench's workload on the top's netlist with the lane's netlist in all four places
# A hung run is stopped after THROUGHPUT_SECONDS and fails.
THROUGHPUT_SECONDS ?= 600
throughput-check:
	@test -f $(THROUGHPUT_TOP_NETLIST) || (echo "throughput check: $(THROUGHPUT_TOP_NETLIST) is missing"; exit 1)
	@test -f $(THROUGHPUT_LANE_NETLIST) || (echo "throughput check: $(THROUGHPUT_LANE_NETLIST) is missing"; exit 1)
	mkdir -p $(CHECKS)/throughput
	timeout $(THROUGHPUT_SECONDS) $(SIM) sim -nospecify $(TOP_MODELS) $(THROUGHPUT_LANE_NETLIST) $(THROUGHPUT_TOP_NETLIST) $(TOP_BENCH) \
		--top jdec_tb +test=workload --threads $(THREADS) \
		> $(CHECKS)/throughput/workload.log 2>&1 || (grep -v "^ *Time:" $(CHECKS)/throughput/workload.log | tail -30; echo "throughput check: the simulation did not finish"; exit 1)
	python3 tests/throughput/workload_ratio.py $(CHECKS)/throughput/workload.log
