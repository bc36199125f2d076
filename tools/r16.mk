# release 1.6: huff_short and the combined run on the mended sources of both products, huff_short on the
# unmended ones and the seeded faults
# Included after flow/r16.mk and tools/r15.mk. The derivative's runs use the simulation of tools/mono.mk, which is
# included later, so its variables are read in recipes only.

R16_TESTS ?= $(BUILD)/r16_tests
R16_BUILD_THREADS ?= 1
R16_BENCH = $(R16_SOURCES)/tb/jdec_tb.sv --top jdec_tb --build-threads $(R16_BUILD_THREADS)
R16_MONO_BENCH = $(R16_MONO_SOURCES)/tb/jdec_tb.sv --top jdec_tb --build-threads $(R16_BUILD_THREADS)
R16_RUNS ?= huff_short r16_function
R16_MONO_RUNS ?= huff_short mono_function mono_reset_core mono_reset_both

r16-bench: $(R16_SOURCES)/rtl/jdec.f
	$(call r15_runs,$(R16_SOURCES),$(R16_BENCH),$(R16_RUNS) $(R15_RUNS) $(R15_FUNCTION_RUN) $(R15_LOCKED_RUNS),\
		$(R16_TESTS)/revision,r16 bench)

# $(call r16_mono_runs,sources folder,bench,runs,run folder,name in the summary)
define r16_mono_runs
	@failed=0; for run in $(3); do \
		extra=; test $$run = mono_reset_both && extra="$(MONO_RANDOM_START)"; \
		$(call mono_sim,$(1),$(MONO_LISTS),,$(4)/$$run,$(2) +test=$$run $$extra); \
		echo "$$run: $$(grep -m1 "^BENCH" $(4)/$$run/sim.log || echo no closing line), $$(tail -1 $(4)/$$run/sim.log)"; \
		grep -q "^BENCH PASS" $(4)/$$run/sim.log || failed=$$((failed + 1)); \
	done; \
	echo "$(5): $$failed of $(words $(3)) runs failed"; test $$failed -eq 0
endef

r16-mono-bench: $(R16_MONO_SOURCES)/rtl/jdec_mono.f
	$(call r16_mono_runs,$(R16_MONO_SOURCES),$(R16_MONO_BENCH),$(R16_MONO_RUNS) $(MONO_LOCKED_PASS),\
		$(R16_TESTS)/mono,r16 mono bench)

# huff_short with the 1.6 benches on the sources without the RTL patch, where the first case must read CODE
R16_BEFORE := $(R16_TESTS)/before
R16_BEFORE_LINE := BENCH FAIL: 0x040 reads 0x00000001, expected 0x00000002

# $(call r16_unmended,from,to,bench patch)
define r16_unmended
	rm -rf $(2)
	mkdir -p $(2)
	cp -r $(1)/rtl $(1)/tb $(2)
	patch -d $(2) -p1 --no-backup-if-mismatch -s < $(3)
endef

r16-before: $(R15_SOURCES)/rtl/jdec.f $(MONO_SOURCES)/rtl/jdec_mono.f $(R16_BENCH_PATCH) $(R16_MONO_BENCH_PATCH)
	rm -rf $(R16_BEFORE)
	$(call r16_unmended,$(R15_SOURCES),$(R16_BEFORE)/full,$(R16_BENCH_PATCH))
	$(call r16_unmended,$(MONO_SOURCES),$(R16_BEFORE)/mono,$(R16_MONO_BENCH_PATCH))
	@$(call r15_sim,$(R16_BEFORE)/full,$(R16_BEFORE)/full/run,$(R16_BEFORE)/full/tb/jdec_tb.sv --top jdec_tb \
		--build-threads $(R16_BUILD_THREADS) +test=huff_short)
	@$(call mono_sim,$(R16_BEFORE)/mono,$(MONO_LISTS),,$(R16_BEFORE)/mono/run,$(R16_BEFORE)/mono/tb/jdec_tb.sv \
		--top jdec_tb --build-threads $(R16_BUILD_THREADS) +test=huff_short)
	@failed=0; for product in full mono; do \
		line=$$(grep -m1 "^BENCH" $(R16_BEFORE)/$$product/run/sim.log); \
		case "$$line" in \
			"$(R16_BEFORE_LINE)"*) echo "huff_short on the unmended $$product sources: $$(echo "$$line" | cut -c1-160)";; \
			*) echo "huff_short on the unmended $$product sources: $${line:-no closing line}, expected $(R16_BEFORE_LINE)"; \
				failed=$$((failed + 1));; \
		esac; \
	done; \
	echo "r16 before: $$((2 - failed)) of 2 unmended copies failed as expected"; test $$failed -eq 0

# Each fault of the list, a one-line change to a copy of the mended full block, must make its run end in a
# BENCH FAIL that holds the named text. The RTL's own assertions are left out, so that the bench alone must see the
# fault. A line that does not apply is counted apart and fails the target as well.
R16_FAULT_LIST ?= tests/r16/faults.txt

r16-faults: $(R16_SOURCES)/rtl/jdec.f
	rm -rf $(R16_TESTS)/faults
	mkdir -p $(R16_TESTS)/faults
	@missed=0; broken=0; total=0; \
	while IFS='|' read -r name run file fault expected; do \
		case "$$name" in ""|\#*) continue;; esac; \
		copy=$(R16_TESTS)/faults/$$name; total=$$((total + 1)); \
		case "$$expected" in ""|*"|"*) \
			echo "$$name: not applied, the line does not hold five fields"; broken=$$((broken + 1)); continue;; \
		esac; \
		if ! report=$$( ( $(call fault_copy,$(R16_SOURCES),$$copy,$$file,$$fault,$$name) ) 2>&1 ); then \
			echo "$$name: not applied, $${report#$$name: }"; broken=$$((broken + 1)); continue; \
		fi; \
		$(call r15_sim,$$copy,$$copy,$(R16_BENCH) +test=$$run --no-assert); \
		$(call fault_verdict,$$copy,$$run); \
	done < $(R16_FAULT_LIST); \
	echo "r16 faults: $$((total - missed - broken)) of $$total caught, $$missed missed, $$broken not applied"; \
	test $$missed -eq 0 -a $$broken -eq 0 -a $$total -gt 0

.PHONY: r16-bench r16-mono-bench r16-before r16-faults

# the 1.6 runs on each product's routed netlists, the top's with its lane's in all four places
R16_NETLIST_SECONDS ?= 1800

# $(call r16_netlist_run,models,lane netlist,top netlist,bench,run,run folder)
define r16_netlist_run
	mkdir -p $(6)
	start=$$(date +%s); timeout $(R16_NETLIST_SECONDS) $(SIM) sim -nospecify $(1) $(2) $(3) $(4) +test=$(strip $(5)) \
		--threads $(THREADS) > $(6)/sim.log 2>&1; echo "r16: exit $$? after $$(( $$(date +%s) - start )) s" >> $(6)/sim.log
	@echo "$(strip $(5)) on the routed netlists: $$(grep -m1 "^BENCH" $(6)/sim.log || echo no closing line), $$(tail -1 $(6)/sim.log)"
	@grep -q "^BENCH PASS" $(6)/sim.log
endef

r16-function-netlist: $(R16_TOP)/6_final.v $(R16_LANE)/6_final.v $(R16_SOURCES)/rtl/jdec.f
	$(call r16_netlist_run,$(TOP_MODELS),$(R16_LANE)/6_final.v,$(R16_TOP)/6_final.v,$(R16_BENCH),r16_function,\
		$(R16_TESTS)/netlist)

r16-mono-function-netlist: $(R16_MONO_TOP)/6_final.v $(R16_MONO_LANE)/6_final.v $(R16_MONO_SOURCES)/rtl/jdec_mono.f
	$(call r16_netlist_run,$(MONO_MODELS),$(R16_MONO_LANE)/6_final.v,$(R16_MONO_TOP)/6_final.v,$(R16_MONO_BENCH),\
		huff_short,$(R16_TESTS)/mono_netlist)

.PHONY: r16-function-netlist r16-mono-function-netlist
