# the 1.5 revision's own runs of the patched bench, the run that plays them all in one simulation as sign-off does,
# the locked runs, the locked runs on the 1.3 sources and the seeded faults
# Included after flow/r13.mk and flow/r15.mk, whose source folders it reads.

R15_TESTS ?= $(BUILD)/r15_tests
R15_RTL ?= $(R15_SOURCES)
R15_BENCH = $(R15_SOURCES)/tb/jdec_tb.sv --top jdec_tb
R15_BASE_BENCH = $(R13_SOURCES)/tb/jdec_tb.sv --top jdec_tb
R15_LISTS := jdec_lane.f jdec.f
R15_THREADS ?= 1
R15_SECONDS ?= 300
R15_RANDOM_START := +verilator+rand+reset+2 +verilator+seed+7
R15_RUNS ?= r15_extra r15_sequence r15_scan_mode r15_reset_ctrl r15_reset_core r15_version
R15_FUNCTION_RUN := r15_function
R15_LOCKED_RUNS := workload three_comp arith intervals errors sparse_dense slots_full reload reset_core reset_ctrl \
	reset_both error_report

# $(call r15_sim,sources folder,run folder,bench with its plusargs), one shell command: the bench on the sources'
# rtl folder, with the file lists pointed at it, so a fault copy needs no edited list
r15_sim = mkdir -p $(2) && for list in $(R15_LISTS); do cat $(1)/rtl/$$list; done | sed "s\#^.*rtl/\#$(1)/rtl/\#" | awk '!seen[$$0]++' > $(2)/sources.f && { start=$$(date +%s); timeout $(R15_SECONDS) $(SIM) sim -nospecify $(TOP_MODELS) -f $(2)/sources.f $(3) --threads $(R15_THREADS) > $(2)/sim.log 2>&1; echo "r15: exit $$? after $$(( $$(date +%s) - start )) s" >> $(2)/sim.log; }

# $(call r15_runs,sources folder,bench,runs,run folder,name in the summary): one line a run, and a pass only when
# every run ends with BENCH PASS
define r15_runs
	@failed=0; for run in $(3); do \
		extra=; test $$run = reset_both && extra="$(R15_RANDOM_START)"; \
		$(call r15_sim,$(1),$(4)/$$run,$(2) +test=$$run $$extra); \
		echo "$$run: $$(grep -m1 "^BENCH" $(4)/$$run/sim.log || echo no closing line), $$(tail -1 $(4)/$$run/sim.log)"; \
		grep -q "^BENCH PASS" $(4)/$$run/sim.log || failed=$$((failed + 1)); \
	done; \
	echo "$(5): $$failed of $(words $(3)) runs failed"; test $$failed -eq 0
endef

r15-bench: $(R15_SOURCES)/rtl/jdec.f
	$(call r15_runs,$(R15_RTL),$(R15_BENCH),$(R15_RUNS) $(R15_FUNCTION_RUN) $(R15_LOCKED_RUNS),\
		$(R15_TESTS)/revision,r15 bench)

r15-bench-base: $(R13_SOURCES)/rtl/jdec.f
	$(call r15_runs,$(R13_SOURCES),$(R15_BASE_BENCH),$(R15_LOCKED_RUNS),$(R15_TESTS)/base,r15 base bench)

# Each fault of the list, a one-line change to a copy of the revision's sources, must make its run end in a
# BENCH FAIL that holds the named text. The RTL's own assertions are left out, so that the bench alone must see the
# fault. A line that does not apply is counted apart and fails the target as well.
R15_FAULT_LIST ?= tests/r15/faults.txt

r15-faults: $(R15_SOURCES)/rtl/jdec.f
	rm -rf $(R15_TESTS)/faults
	mkdir -p $(R15_TESTS)/faults
	@missed=0; broken=0; total=0; \
	while IFS='|' read -r name run file fault expected; do \
		case "$$name" in ""|\#*) continue;; esac; \
		copy=$(R15_TESTS)/faults/$$name; total=$$((total + 1)); \
		case "$$expected" in ""|*"|"*) \
			echo "$$name: not applied, the line does not hold five fields"; broken=$$((broken + 1)); continue;; \
		esac; \
		if ! report=$$( ( $(call fault_copy,$(R15_SOURCES),$$copy,$$file,$$fault,$$name) ) 2>&1 ); then \
			echo "$$name: not applied, $${report#$$name: }"; broken=$$((broken + 1)); continue; \
		fi; \
		extra=; test $$run = reset_both && extra="$(R15_RANDOM_START)"; \
		$(call r15_sim,$$copy,$$copy,$(R15_BENCH) +test=$$run $$extra --no-assert); \
		$(call fault_verdict,$$copy,$$run); \
	done < $(R15_FAULT_LIST); \
	echo "r15 faults: $$((total - missed - broken)) of $$total caught, $$missed missed, $$broken not applied"; \
	test $$missed -eq 0 -a $$broken -eq 0 -a $$total -gt 0

.PHONY: r15-bench r15-bench-base r15-faults

# the combined run on the revision's routed netlist with the base lane's netlist in all four places
R15_NETLIST_SECONDS ?= 1800

r15-function-netlist: $(R15)/metal/jdec/6_final.v $(R15_LANE)/6_final.v $(R15_SOURCES)/rtl/jdec.f
	mkdir -p $(R15_TESTS)/netlist
	start=$$(date +%s); timeout $(R15_NETLIST_SECONDS) $(SIM) sim -nospecify $(TOP_MODELS) $(R15_LANE)/6_final.v \
		$(R15)/metal/jdec/6_final.v $(R15_BENCH) +test=$(R15_FUNCTION_RUN) --threads $(THREADS) \
		> $(R15_TESTS)/netlist/sim.log 2>&1; echo "r15: exit $$? after $$(( $$(date +%s) - start )) s" >> $(R15_TESTS)/netlist/sim.log
	@echo "$(R15_FUNCTION_RUN) on the routed netlists: $$(grep -m1 "^BENCH" $(R15_TESTS)/netlist/sim.log || echo no closing line), $$(tail -1 $(R15_TESTS)/netlist/sim.log)"
	@grep -q "^BENCH PASS" $(R15_TESTS)/netlist/sim.log

.PHONY: r15-function-netlist
