# the error report's high bits, which the 1.1 bench cannot reach, in two long scans

ERROR_BITS_SOURCES ?= $(BUILD)/r11/src
ERROR_BITS := $(BUILD)/error_bits
ERROR_BITS_SCANS := $(ERROR_BITS)/scans
ERROR_BITS_STUCK ?= $(ERROR_BITS)/stuck
ERROR_BITS_SECONDS ?= 1800
ERROR_BITS_PLUSARGS ?=

# the fault of error-bits-stuck, bit 17 of LAST_ERROR held at 0, and the register its failure must name
ERROR_BITS_FAULT_FILE ?= rtl/top/jdec_core_regs.sv
ERROR_BITS_FAULT ?= s/last_error <= blocks_out\[19:0\];/last_error <= blocks_out[19:0] \& 20'hDFFFF;/
ERROR_BITS_FAULT_NAMES ?= LAST_ERROR

$(ERROR_BITS)/scans.stamp: tests/error_bits/gen_error_bits.py $(wildcard model/*.py) FORCE
	$(stamp)
$(ERROR_BITS_SCANS)/scans.txt: $(ERROR_BITS)/scans.stamp
	rm -rf $(ERROR_BITS_SCANS)
	python3 tests/error_bits/gen_error_bits.py $(ERROR_BITS_SCANS) > $(ERROR_BITS)/generate.log 2>&1 \
		|| (cat $(ERROR_BITS)/generate.log; exit 1)
	grep -E "^(code_error|lost_marker|generated)" $(ERROR_BITS)/generate.log

# $(call error_bits_sim,sources folder,run folder): the lane's list may name its files from the repository root
define error_bits_sim
	@test -f $(1)/rtl/jdec.f || (echo "error bits: $(1)/rtl/jdec.f is missing"; exit 1)
	mkdir -p $(2)
	{ sed 's#^rtl/#$(1)/rtl/#' $(1)/rtl/jdec_lane.f; cat $(1)/rtl/jdec.f; } | awk '!seen[$$0]++' > $(2)/sources.f
	start=$$(date +%s); \
	timeout $(ERROR_BITS_SECONDS) $(SIM) sim -nospecify $(TOP_MODELS) -f $(2)/sources.f +incdir+tests/common \
		tests/error_bits/jdec_error_bits_tb.sv --top jdec_error_bits_tb +scans=$(ERROR_BITS_SCANS) $(ERROR_BITS_PLUSARGS) \
		--threads $(THREADS) > $(2)/sim.log 2>&1; \
	echo "error bits: exit $$? after $$(( $$(date +%s) - start )) s" | tee -a $(2)/sim.log
endef

error-bits-check: $(ERROR_BITS_SOURCES)/rtl/jdec.f $(ERROR_BITS_SCANS)/scans.txt
	$(call error_bits_sim,$(ERROR_BITS_SOURCES),$(ERROR_BITS)/check)
	grep -E "^(scan |bits |BENCH)" $(ERROR_BITS)/check/sim.log || true
	grep -q "^BENCH PASS" $(ERROR_BITS)/check/sim.log || (grep -v "^ *Time:" $(ERROR_BITS)/check/sim.log | tail -30; exit 1)

# passes only when the bench itself fails on the faulty copy and names the register
error-bits-stuck: $(ERROR_BITS_SOURCES)/rtl/jdec.f $(ERROR_BITS_SCANS)/scans.txt
	$(call fault_copy,$(ERROR_BITS_SOURCES),$(ERROR_BITS_STUCK),$(ERROR_BITS_FAULT_FILE),$(ERROR_BITS_FAULT),error bits)
	sed -i 's#^.*/rtl/#$(ERROR_BITS_STUCK)/rtl/#' $(ERROR_BITS_STUCK)/rtl/jdec.f
	cat $(ERROR_BITS_STUCK)/fault.diff
	$(call error_bits_sim,$(ERROR_BITS_STUCK),$(ERROR_BITS_STUCK))
	! grep -q "^BENCH PASS" $(ERROR_BITS_STUCK)/sim.log || (echo "error bits: the bench passed on the faulty copy"; exit 1)
	grep "^BENCH FAIL" $(ERROR_BITS_STUCK)/sim.log | grep -E "$(ERROR_BITS_FAULT_NAMES)" \
		|| (echo "error bits: the run did not end in a bench failure on $(ERROR_BITS_FAULT_NAMES)"; \
		grep -v "^ *Time:" $(ERROR_BITS_STUCK)/sim.log | tail -20; exit 1)
	@echo "error bits: the bench fails on the faulty copy, as it must"

.PHONY: error-bits-check error-bits-stuck
