# the clock-gating bench: every port of the 1.2 RTL, and the registers behind the gates whose mutants keep the
# ports, against traces of the 1.1 RTL, cycle for cycle

GATING := $(BUILD)/gating
GATING_SOURCES ?= $(BUILD)/r12/src
GATING_REFERENCE_SOURCES ?= $(BUILD)/r11/src
GATING_REFERENCE := $(GATING)/reference/trace.txt
GATING_REGISTERS := $(GATING)/reference/registers.txt
GATING_COMPARE = +reference=$(GATING_REFERENCE) +register_reference=$(GATING_REGISTERS)
GATING_MUTANTS := $(GATING)/mutants
GATING_MUTANT_LIST ?= tests/gating/mutants.txt
GATING_SECONDS ?= 300
GATING_RANDOM ?= 5

# $(call gating_sim,sources folder,run folder,plusargs and options), one shell command: both file lists are
# pointed at the sources folder, so a copy needs no edited list
gating_sim = mkdir -p $(2) && cat $(1)/rtl/jdec_lane.f $(1)/rtl/jdec.f | sed "s\#^.*rtl/\#$(1)/rtl/\#" | awk '!seen[$$0]++' > $(2)/sources.f && { timeout $(GATING_SECONDS) $(SIM) sim -nospecify $(TOP_MODELS) -f $(2)/sources.f +incdir+tests/common tests/gating/jdec_gating_tb.sv --top jdec_gating_tb $(3) --threads $(THREADS) > $(2)/sim.log 2>&1; echo "gating: exit $$?" >> $(2)/sim.log; }

# $(call gating_result,run folder): a pass only on the closing line with exit 0, which a failed assertion of the
# RTL takes away
define gating_result
	grep -E "^BENCH" $(1)/sim.log || true
	grep -q "^BENCH PASS" $(1)/sim.log || (grep -v "^ *Time:" $(1)/sim.log | tail -20; exit 1)
	grep -q "^gating: exit 0$$" $(1)/sim.log || (grep -m10 "ERROR" $(1)/sim.log; exit 1)
endef

$(GATING_REFERENCE): tests/gating/jdec_gating_tb.sv $(wildcard tests/common/*.svh) $(GATING_REFERENCE_SOURCES)/rtl/jdec.f
	$(call gating_sim,$(GATING_REFERENCE_SOURCES),$(GATING)/reference,+trace=$@ +registers=$(GATING_REGISTERS))
	grep -q "^BENCH PASS" $(GATING)/reference/sim.log && grep -q "^gating: exit 0$$" $(GATING)/reference/sim.log \
		|| (rm -f $@ $(GATING_REGISTERS); grep -v "^ *Time:" $(GATING)/reference/sim.log | tail -20; exit 1)

$(GATING_REGISTERS): $(GATING_REFERENCE)
	@test -f $@

# the 1.2 sources from reset and from a random start of every lane flop
gating-check: $(GATING_REGISTERS) $(GATING_SOURCES)/rtl/jdec.f
	$(call gating_sim,$(GATING_SOURCES),$(GATING)/check,$(GATING_COMPARE))
	$(call gating_result,$(GATING)/check)
	$(call gating_sim,$(GATING_SOURCES),$(GATING)/check_random,$(GATING_COMPARE) \
		--two-state=random:$(GATING_RANDOM) --two-state-module jdec_lane)
	$(call gating_result,$(GATING)/check_random)

# passes only when the bench fails on every mutant of the list, each a one-line change to a copy of the sources
gating-mutants: $(GATING_REGISTERS) $(GATING_SOURCES)/rtl/jdec.f
	rm -rf $(GATING_MUTANTS)
	mkdir -p $(GATING_MUTANTS)
	@survived=0; total=0; \
	while IFS='|' read -r name file fault; do \
		copy=$(GATING_MUTANTS)/$$name; total=$$((total + 1)); \
		$(call fault_copy,$(GATING_SOURCES),$$copy,$$file,$$fault,$$name) || exit 1; \
		$(call gating_sim,$$copy,$$copy,$(GATING_COMPARE)); \
		if grep -q "^BENCH FAIL" $$copy/sim.log; then \
			echo "$$name: caught, $$(grep -m1 '^BENCH FAIL' $$copy/sim.log | cut -c1-160)"; \
		else \
			echo "$$name: survived"; survived=$$((survived + 1)); \
		fi; \
	done < $(GATING_MUTANT_LIST); \
	echo "gating: $$((total - survived)) of $$total mutants caught"; \
	test $$survived -eq 0

.PHONY: gating-check gating-mutants

# Mutants of the AXI4-Lite registers and the bridge, proven from reset against the 1.2 RTL on the two units
# alone (tests/gating/jdec_control_end.sv), whose inputs from the rest of the top are free
GATING_CONTROL := $(GATING)/control_end
GATING_CONTROL_LIST ?= tests/gating/control_proofs.txt
GATING_CONTROL_UNITS := rtl/top/jdec_axil_regs.sv rtl/top/jdec_ctrl_bridge.sv
GATING_CONTROL_FILES := rtl/common/jdec_clock_gate.sv $(GATING_CONTROL_UNITS)
GATING_CONTROL_SECONDS ?= 600

gating-control-proofs: $(GATING_SOURCES)/rtl/jdec.f
	rm -rf $(GATING_CONTROL)
	mkdir -p $(GATING_CONTROL)
	@unproven=0; total=0; wrapper=$$(realpath tests/gating/jdec_control_end.sv); \
	while IFS='|' read -r name file fault; do \
		copy=$(GATING_CONTROL)/$$name; total=$$((total + 1)); begin=$$(date +%s); \
		case " $(GATING_CONTROL_UNITS) " in *" $$file "*) ;; *) echo "$$name: $$file is not one of the two units"; exit 1;; esac; \
		$(call fault_copy,$(GATING_SOURCES),$$copy,$$file,$$fault,$$name) || exit 1; \
		for part in $(GATING_CONTROL_FILES); do realpath $(GATING_SOURCES)/$$part; done > $$copy/golden.f; \
		for part in $(GATING_CONTROL_FILES); do realpath $$copy/$$part; done > $$copy/mutant.f; \
		echo $$wrapper | tee -a $$copy/golden.f >> $$copy/mutant.f; \
		if THREADS=$(THREADS) BUDGET=$(GATING_CONTROL_SECONDS) FROM_RESET="core_rst_n ctrl_rst_n" $(EQUIV_RTL_RUN) \
			jdec_control_end $$copy/golden.f $$copy/mutant.f $$copy/equiv "$(SLOW_CELLS)" "" core_clk "" \
			> $$copy/equiv.log 2>&1; then result=proven; else result="not proven"; unproven=$$((unproven + 1)); fi; \
		status=$$(cat $$copy/equiv/reset.status 2>/dev/null || echo none); seconds=$$(( $$(date +%s) - begin )); \
		echo "$$name: $$result, exit $$status, $$seconds s, $$(tail -1 $$copy/equiv.log | cut -c1-200)"; \
	done < $(GATING_CONTROL_LIST); \
	echo "gating: $$((total - unproven)) of $$total control-end mutants proven equivalent"; \
	test $$unproven -eq 0 -a $$total -gt 0

# passes only when the proof ends as not equivalent on a mutant of the same units that the bench catches
GATING_CONTROL_BAD ?= axil_write_data

gating-control-proofs-bad: $(GATING_SOURCES)/rtl/jdec.f
	rm -rf $(GATING_CONTROL)_bad
	mkdir -p $(GATING_CONTROL)_bad
	grep "^$(GATING_CONTROL_BAD)|" $(GATING_MUTANT_LIST) > $(GATING_CONTROL)_bad/list.txt
	! $(MAKE) --no-print-directory gating-control-proofs GATING_CONTROL_LIST=$(GATING_CONTROL)_bad/list.txt \
		GATING_CONTROL=$(GATING_CONTROL)_bad/run
	test "$$(cat $(GATING_CONTROL)_bad/run/$(GATING_CONTROL_BAD)/equiv/reset.status)" -eq 1 \
		|| (echo "gating: the proof did not end as not equivalent"; exit 1)
	@echo "gating: the control-end proof fails on $(GATING_CONTROL_BAD), as it must"

.PHONY: gating-control-proofs gating-control-proofs-bad
