# the 1.3 speed grade's own benches: the port trace against 1.2, the release of single-coefficient blocks, and a
# write that meets a control reset

SPEED_GRADE := $(BUILD)/speed_grade
SPEED_GRADE_SOURCES ?= $(BUILD)/r13/src
SPEED_GRADE_REFERENCE_SOURCES ?= $(BUILD)/r12/src
SPEED_GRADE_FAULT_SOURCES ?= $(SPEED_GRADE_REFERENCE_SOURCES)
SPEED_GRADE_FAULT_LIST ?= tests/speed_grade/faults.txt
SPEED_GRADE_TRACE := $(SPEED_GRADE)/reference/trace.txt
SPEED_GRADE_SCAN := $(SPEED_GRADE)/single_coefficient
SPEED_GRADE_SECONDS ?= 300
SPEED_GRADE_RANDOM ?= 5
SPEED_GRADE_PLUSARGS ?=

# the release check bound into the 1.3 reassembly (tests/common/jdec_release_check.sv); empty for 1.2 sources
SPEED_GRADE_RELEASE_CHECK ?= +define+JDEC_RELEASE_CHECK

# $(call speed_grade_sim,sources folder,run folder,bench,plusargs and options), one shell command: both file
# lists are pointed at the sources folder, so a copy needs no edited list
speed_grade_sim = mkdir -p $(2) && cat $(1)/rtl/jdec_lane.f $(1)/rtl/jdec.f | sed "s\#^.*rtl/\#$(1)/rtl/\#" | awk '!seen[$$0]++' > $(2)/sources.f && { start=$$(date +%s); timeout $(SPEED_GRADE_SECONDS) $(SIM) sim -nospecify $(TOP_MODELS) -f $(2)/sources.f +incdir+tests/common tests/speed_grade/$(3).sv --top $(3) $(4) $(SPEED_GRADE_PLUSARGS) --threads $(THREADS) > $(2)/sim.log 2>&1; echo "speed grade: exit $$? after $$(( $$(date +%s) - start )) s" >> $(2)/sim.log; }

# $(call speed_grade_result,run folder): the bench's own lines, and a pass only on its closing line with exit 0,
# which a failed assertion of the RTL takes away
define speed_grade_result
	grep -E "^(scan |FIGURE|alignment|BENCH|speed grade:)" $(1)/sim.log || true
	grep -q "^BENCH PASS" $(1)/sim.log || (grep -v "^ *Time:" $(1)/sim.log | tail -20; exit 1)
	grep -q "^speed grade: exit 0 " $(1)/sim.log || (grep -m10 "ERROR" $(1)/sim.log; exit 1)
endef

$(SPEED_GRADE_TRACE): tests/speed_grade/jdec_trace_tb.sv $(wildcard tests/common/*.svh) $(SPEED_GRADE_REFERENCE_SOURCES)/rtl/jdec.f
	$(call speed_grade_sim,$(SPEED_GRADE_REFERENCE_SOURCES),$(SPEED_GRADE)/reference,jdec_trace_tb,+trace=$@)
	grep -q "^BENCH PASS" $(SPEED_GRADE)/reference/sim.log \
		|| (rm -f $@; grep -v "^ *Time:" $(SPEED_GRADE)/reference/sim.log | tail -20; exit 1)

$(SPEED_GRADE_SCAN)/meta.mem: tests/speed_grade/gen_single_coefficient.py $(wildcard model/*.py)
	mkdir -p $(SPEED_GRADE)
	python3 tests/speed_grade/gen_single_coefficient.py $(SPEED_GRADE_SCAN) > $(SPEED_GRADE)/generate.log 2>&1 \
		|| (cat $(SPEED_GRADE)/generate.log; exit 1)
	cat $(SPEED_GRADE)/generate.log

# the same beats, tuser and tlast in the same order as 1.2, from reset and from a random start of every lane flop,
# with the release check
speed-grade-trace: $(SPEED_GRADE_TRACE) $(SPEED_GRADE_SOURCES)/rtl/jdec.f
	$(call speed_grade_sim,$(SPEED_GRADE_SOURCES),$(SPEED_GRADE)/trace,jdec_trace_tb,\
		+reference=$(SPEED_GRADE_TRACE) $(SPEED_GRADE_RELEASE_CHECK))
	$(call speed_grade_result,$(SPEED_GRADE)/trace)
	$(call speed_grade_sim,$(SPEED_GRADE_SOURCES),$(SPEED_GRADE)/trace_random,jdec_trace_tb,\
		+reference=$(SPEED_GRADE_TRACE) --two-state=random:$(SPEED_GRADE_RANDOM) --two-state-module jdec_lane \
		$(SPEED_GRADE_RELEASE_CHECK))
	$(call speed_grade_result,$(SPEED_GRADE)/trace_random)

# single-coefficient blocks released within 6 cycles, at full rate and under back-pressure, also behind beats in
# flight
speed-grade-release: $(SPEED_GRADE_SCAN)/meta.mem $(SPEED_GRADE_SOURCES)/rtl/jdec.f
	$(call speed_grade_sim,$(SPEED_GRADE_SOURCES),$(SPEED_GRADE)/release,jdec_release_tb,\
		+scan=$(SPEED_GRADE_SCAN)/ $(SPEED_GRADE_RELEASE_CHECK))
	$(call speed_grade_result,$(SPEED_GRADE)/release)

# a START and a register write at every alignment of a control reset, each performed exactly once
speed-grade-reset: $(SPEED_GRADE_SOURCES)/rtl/jdec.f
	$(call speed_grade_sim,$(SPEED_GRADE_SOURCES),$(SPEED_GRADE)/reset,jdec_reset_tb,)
	$(call speed_grade_result,$(SPEED_GRADE)/reset)

speed-grade: speed-grade-trace speed-grade-release speed-grade-reset

# $(call speed_grade_faults,sources folder,fault list,run folder,options): passes only when each fault of the
# list, a one-line change to a copy of the sources, makes its bench fail with the named text. The RTL's own
# assertions are left out of these runs, so that the bench alone must see the fault.
define speed_grade_faults
	rm -rf $(3)
	mkdir -p $(3)
	@missed=0; total=0; \
	while IFS='|' read -r name bench file fault expected; do \
		case "$$name" in ""|\#*) continue;; esac; \
		copy=$(3)/$$name; total=$$((total + 1)); \
		$(call fault_copy,$(1),$$copy,$$file,$$fault,$$name) || exit 1; \
		$(call speed_grade_sim,$$copy,$$copy,jdec_$${bench}_tb,+reference=$(SPEED_GRADE_TRACE) \
			+scan=$(SPEED_GRADE_SCAN)/ --no-assert $(4)); \
		$(call fault_verdict,$$copy,$$bench); \
	done < $(2); \
	echo "speed grade: $$((total - missed)) of $$total faults caught"; \
	test $$missed -eq 0 -a $$total -gt 0
endef

# faults in copies of the 1.2 sources
speed-grade-faults: $(SPEED_GRADE_TRACE) $(SPEED_GRADE_SCAN)/meta.mem $(SPEED_GRADE_FAULT_SOURCES)/rtl/jdec.f
	$(call speed_grade_faults,$(SPEED_GRADE_FAULT_SOURCES),$(SPEED_GRADE_FAULT_LIST),$(SPEED_GRADE)/faults)

# faults in the parts that 1.3 changes, in copies of its own sources
SPEED_GRADE_FAULT_LIST_R13 ?= tests/speed_grade/faults_r13.txt

speed-grade-faults-r13: $(SPEED_GRADE_TRACE) $(SPEED_GRADE_SCAN)/meta.mem $(SPEED_GRADE_SOURCES)/rtl/jdec.f
	$(call speed_grade_faults,$(SPEED_GRADE_SOURCES),$(SPEED_GRADE_FAULT_LIST_R13),$(SPEED_GRADE)/faults_r13,\
		$(SPEED_GRADE_RELEASE_CHECK))

.PHONY: speed-grade speed-grade-trace speed-grade-release speed-grade-reset speed-grade-faults \
	speed-grade-faults-r13
