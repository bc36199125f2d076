# the clock-gating bench: every port of the 1.2 RTL against a trace of the 1.1 RTL, cycle for cycle

GATING := $(BUILD)/gating
GATING_SOURCES ?= $(BUILD)/r12/src
GATING_REFERENCE_SOURCES ?= $(BUILD)/r11/src
GATING_REFERENCE := $(GATING)/reference/trace.txt
GATING_MUTANTS := $(GATING)/mutants
GATING_MUTANT_LIST ?= tests/gating/mutants.txt
GATING_SECONDS ?= 300
GATING_RANDOM ?= 5

# $(call gating_sim,sources folder,run folder,plusargs and options), one shell command: both file lists are
# pointed at the sources folder, so a copy needs no edited list
gating_sim = mkdir -p $(2) && cat $(1)/rtl/jdec_lane.f $(1)/rtl/jdec.f | sed "s\#^.*rtl/\#$(1)/rtl/\#" | awk '!seen[$$0]++' > $(2)/sources.f && { timeout $(GATING_SECONDS) $(SIM) sim -nospecify $(TOP_MODELS) -f $(2)/sources.f +incdir+tests/common tests/gating/jdec_gating_tb.sv --top jdec_gating_tb $(3) --threads $(THREADS) > $(2)/sim.log 2>&1; echo "gating: exit $$?" >> $(2)/sim.log; }

$(GATING_REFERENCE): tests/gating/jdec_gating_tb.sv $(wildcard tests/common/*.svh) $(GATING_REFERENCE_SOURCES)/rtl/jdec.f
	$(call gating_sim,$(GATING_REFERENCE_SOURCES),$(GATING)/reference,+trace=$@)
	grep -q "^BENCH PASS" $(GATING)/reference/sim.log || (rm -f $@; grep -v "^ *Time:" $(GATING)/reference/sim.log | tail -20; exit 1)

# the 1.2 sources from reset and from a random start of every lane flop
gating-check: $(GATING_REFERENCE) $(GATING_SOURCES)/rtl/jdec.f
	$(call gating_sim,$(GATING_SOURCES),$(GATING)/check,+reference=$(GATING_REFERENCE))
	grep -E "^BENCH" $(GATING)/check/sim.log || true
	grep -q "^BENCH PASS" $(GATING)/check/sim.log || (grep -v "^ *Time:" $(GATING)/check/sim.log | tail -20; exit 1)
	$(call gating_sim,$(GATING_SOURCES),$(GATING)/check_random,+reference=$(GATING_REFERENCE) \
		--two-state=random:$(GATING_RANDOM) --two-state-module jdec_lane)
	grep -E "^BENCH" $(GATING)/check_random/sim.log || true
	grep -q "^BENCH PASS" $(GATING)/check_random/sim.log || (grep -v "^ *Time:" $(GATING)/check_random/sim.log | tail -20; exit 1)

# passes only when the bench fails on every mutant of the list, each a one-line change to a copy of the sources
gating-mutants: $(GATING_REFERENCE) $(GATING_SOURCES)/rtl/jdec.f
	rm -rf $(GATING_MUTANTS)
	mkdir -p $(GATING_MUTANTS)
	@survived=0; total=0; \
	while IFS='|' read -r name file fault; do \
		copy=$(GATING_MUTANTS)/$$name; total=$$((total + 1)); \
		$(call fault_copy,$(GATING_SOURCES),$$copy,$$file,$$fault,$$name) || exit 1; \
		$(call gating_sim,$$copy,$$copy,+reference=$(GATING_REFERENCE)); \
		if grep -q "^BENCH FAIL" $$copy/sim.log; then \
			echo "$$name: caught, $$(grep -m1 '^BENCH FAIL' $$copy/sim.log | cut -c1-160)"; \
		else \
			echo "$$name: survived"; survived=$$((survived + 1)); \
		fi; \
	done < $(GATING_MUTANT_LIST); \
	echo "gating: $$((total - survived)) of $$total mutants caught"; \
	test $$survived -eq 0

.PHONY: gating-check gating-mutants
