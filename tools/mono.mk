# the monochrome derivative's own runs: its sign-off runs of the patched bench, the port trace against 1.3 in a
# bench of its own, FEATURES on both products, the locked runs on the derivative and the seeded faults
# Included after flow/r13.mk and flow/mono.mk, whose source folders it reads.

MONO_TESTS ?= $(BUILD)/mono_tests
MONO_REFERENCE_SOURCES ?= $(R13_SOURCES)
MONO_BENCH = $(MONO_SOURCES)/tb/jdec_tb.sv --top jdec_tb
MONO_TRACE_BENCH = +incdir+tests/common tests/mono/jdec_mono_trace_tb.sv --top jdec_mono_trace_tb
MONO_MODELS = $(filter-out $(call SRAM_MODEL,1P_256x32),$(TOP_MODELS)) $(call SRAM_MODEL,1P_256x32)
MONO_LISTS := jdec_lane_mono.f jdec_mono.f
MONO_FULL_LISTS := jdec_lane.f jdec.f
MONO_FULL_DEFINE := +define+JDEC_FULL_BLOCK
MONO_THREADS ?= 1
MONO_SECONDS ?= 300
MONO_TRACE = $(MONO_TESTS)/reference/trace.txt
MONO_FAULT_LIST ?= tests/mono/faults.txt
MONO_RANDOM_START := +verilator+rand+reset+2 +verilator+seed+7

# $(call mono_sim,sources folder,file lists,defines,run folder,bench with its plusargs and options), one shell
# command: the bench on the sources, with the file lists pointed at the sources folder, so a copy needs no edited
# list
mono_sim = mkdir -p $(4) && for list in $(2); do cat $(1)/rtl/$$list; done | sed "s\#^.*rtl/\#$(1)/rtl/\#" | awk '!seen[$$0]++' > $(4)/sources.f && { start=$$(date +%s); timeout $(MONO_SECONDS) $(SIM) sim -nospecify $(MONO_MODELS) $(3) -f $(4)/sources.f $(5) --threads $(MONO_THREADS) > $(4)/sim.log 2>&1; echo "mono: exit $$? after $$(( $$(date +%s) - start )) s" >> $(4)/sim.log; }

# $(call mono_result,run folder): the bench's own lines, and a pass only on its closing line
define mono_result
	grep -E "^(case |part |FIGURE|FEATURES|refused|BENCH|mono:)" $(1)/sim.log || true
	grep -q "^BENCH PASS" $(1)/sim.log || (grep -v "^ *Time:" $(1)/sim.log | tail -20; exit 1)
endef

# the derivative's runs in its sign-off list; a part of mono_function can be given alone, as in
# make mono-bench MONO_RUNS=mono_tables
MONO_RUNS ?= mono_function mono_reset_core mono_reset_both

mono-bench: $(MONO_SOURCES)/rtl/jdec_mono.f
	@failed=0; for run in $(MONO_RUNS); do \
		extra=; test $$run = mono_reset_both && extra="$(MONO_RANDOM_START)"; \
		$(call mono_sim,$(MONO_SOURCES),$(MONO_LISTS),,$(MONO_TESTS)/$$run,$(MONO_BENCH) +test=$$run $$extra); \
		echo "$$run: $$(grep -m1 "^BENCH" $(MONO_TESTS)/$$run/sim.log || echo no closing line), $$(tail -1 $(MONO_TESTS)/$$run/sim.log)"; \
		grep -q "^BENCH PASS" $(MONO_TESTS)/$$run/sim.log || failed=$$((failed + 1)); \
	done; \
	echo "mono bench: $$failed of $(words $(MONO_RUNS)) runs failed"; test $$failed -eq 0

# the same beats, tuser and tlast in the same order as 1.3, each product in a simulation of its own
$(MONO_TRACE): tests/mono/jdec_mono_trace_tb.sv $(wildcard tests/common/*.svh) $(MONO_REFERENCE_SOURCES)/rtl/jdec.f \
	$(wildcard tests/cases/*/meta.mem)
	$(call mono_sim,$(MONO_REFERENCE_SOURCES),$(MONO_FULL_LISTS),$(MONO_FULL_DEFINE),$(MONO_TESTS)/reference,\
		$(MONO_TRACE_BENCH) +trace=$@)
	grep -q "^BENCH PASS" $(MONO_TESTS)/reference/sim.log \
		|| (rm -f $@; grep -v "^ *Time:" $(MONO_TESTS)/reference/sim.log | tail -20; exit 1)

mono-trace: $(MONO_TRACE) $(MONO_SOURCES)/rtl/jdec_mono.f
	$(call mono_sim,$(MONO_SOURCES),$(MONO_LISTS),,$(MONO_TESTS)/trace,$(MONO_TRACE_BENCH) +reference=$(MONO_TRACE))
	$(call mono_result,$(MONO_TESTS)/trace)

# FEATURES reads 1 on the derivative and 0 on the full block
mono-features: $(MONO_SOURCES)/rtl/jdec_mono.f $(MONO_REFERENCE_SOURCES)/rtl/jdec.f
	$(call mono_sim,$(MONO_SOURCES),$(MONO_LISTS),,$(MONO_TESTS)/features_mono,$(MONO_BENCH) +test=mono_features)
	$(call mono_result,$(MONO_TESTS)/features_mono)
	$(call mono_sim,$(MONO_REFERENCE_SOURCES),$(MONO_FULL_LISTS),$(MONO_FULL_DEFINE),$(MONO_TESTS)/features_full,\
		$(MONO_BENCH) +test=mono_features)
	$(call mono_result,$(MONO_TESTS)/features_full)

# The locked runs on the derivative: the first list must pass, and each run of the second must stop at the
# START that the derivative refuses, in the case named after the colon.
MONO_LOCKED_PASS := workload arith intervals errors sparse_dense slots_full reset_ctrl error_report
MONO_LOCKED_REFUSED := three_comp:three_comp reload:reload_a reset_core:three_comp reset_both:three_comp
MONO_REFUSED_LINE := BENCH FAIL: the write of 0x00000001 to 0x010 ended with response 2, expected 0

mono-locked: $(MONO_SOURCES)/rtl/jdec_mono.f
	@failed=0; for run in $(MONO_LOCKED_PASS); do \
		$(call mono_sim,$(MONO_SOURCES),$(MONO_LISTS),,$(MONO_TESTS)/locked/$$run,$(MONO_BENCH) +test=$$run); \
		echo "$$run: $$(grep -m1 "^BENCH" $(MONO_TESTS)/locked/$$run/sim.log || echo no closing line)"; \
		grep -q "^BENCH PASS" $(MONO_TESTS)/locked/$$run/sim.log || failed=$$((failed + 1)); \
	done; \
	for entry in $(MONO_LOCKED_REFUSED); do \
		run=$${entry%%:*}; name=$${entry#*:}; \
		extra=; test $$run = reset_both && extra="$(MONO_RANDOM_START)"; \
		$(call mono_sim,$(MONO_SOURCES),$(MONO_LISTS),,$(MONO_TESTS)/locked/$$run,$(MONO_BENCH) +test=$$run $$extra); \
		line=$$(grep -m1 "^BENCH" $(MONO_TESTS)/locked/$$run/sim.log); \
		case "$$line" in \
			"$(MONO_REFUSED_LINE) (test $$run, case $$name,"*) echo "$$run: refused START of $$name";; \
			*) echo "$$run: $${line:-no closing line}, expected the refused START of $$name"; failed=$$((failed + 1));; \
		esac; \
	done; \
	echo "mono locked runs: $$failed unexpected outcomes"; test $$failed -eq 0

# $(call mono_faults,fault list,run folder): passes only when each fault of the list, a one-line change to a copy
# of the named product's sources, makes its run fail with the named text. The run mono_trace is the trace bench
# against the 1.3 record, every other run one of the patched bench. The RTL's own assertions are left out, so
# that the bench alone must see the fault.
define mono_faults
	rm -rf $(2)
	mkdir -p $(2)
	@missed=0; total=0; \
	while IFS='|' read -r name product run file fault expected; do \
		case "$$name" in ""|\#*) continue;; esac; \
		copy=$(2)/$$name; total=$$((total + 1)); \
		if [ "$$product" = full ]; then \
			sources=$(MONO_REFERENCE_SOURCES); lists="$(MONO_FULL_LISTS)"; define=$(MONO_FULL_DEFINE); \
		else \
			sources=$(MONO_SOURCES); lists="$(MONO_LISTS)"; define=; \
		fi; \
		$(call fault_copy,$$sources,$$copy,$$file,$$fault,$$name) || exit 1; \
		case "$$run" in \
			mono_trace) bench="$(MONO_TRACE_BENCH) +reference=$(MONO_TRACE)";; \
			mono_reset_both) bench="$(MONO_BENCH) +test=$$run $(MONO_RANDOM_START)";; \
			*) bench="$(MONO_BENCH) +test=$$run";; \
		esac; \
		$(call mono_sim,$$copy,$$lists,$$define,$$copy,$$bench --no-assert); \
		$(call fault_verdict,$$copy,$$run); \
	done < $(1); \
	echo "mono: $$((total - missed)) of $$total faults caught"; \
	test $$missed -eq 0 -a $$total -gt 0
endef

mono-faults: $(MONO_TRACE) $(MONO_SOURCES)/rtl/jdec_mono.f $(MONO_REFERENCE_SOURCES)/rtl/jdec.f
	$(call mono_faults,$(MONO_FAULT_LIST),$(MONO_TESTS)/faults)

.PHONY: mono-bench mono-trace mono-features mono-locked mono-faults
