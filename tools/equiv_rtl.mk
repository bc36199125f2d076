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

# the gating bench's survivors against the unmutated 1.2 RTL: register by register at the unit that holds the
# mutant, else from reset at that unit, else from reset at its level
GATING_PROOFS := $(BUILD)/gating/proofs
GATING_PROOF_LIST ?= tests/gating/proofs.txt
GATING_PROOF_SECONDS ?= 1200

# $(call equiv_step,words,folder,top,parameters,clocks,resets,libraries,boxes,sources), one shell command: one run
# of the check on the mutant copy in $$copy against the sources, which sets proven on a pass and prints the step, the
# tool's exit and the time
equiv_step = begin=$$(date +%s); job=pair; [ -z "$(6)" ] || job=reset; \
	if THREADS=$(THREADS) BUDGET=$(GATING_PROOF_SECONDS) FROM_RESET="$(6)" $(EQUIV_RTL_RUN) $(3) \
		"$(9)/rtl/jdec_lane.f $(9)/rtl/jdec.f" "$$copy/rtl/jdec_lane.f $$copy/rtl/jdec.f" \
		$$copy/$(2) "$(7)" "$(4)" "$(5)" "$(8)" > $$copy/$(2).log 2>&1; then proven=1; fi; \
	result=$$(grep -hE '^[a-z]+: FAIL' $$copy/$(2)/summary.txt 2>/dev/null | head -1); \
	[ -n "$$result" ] || result=$$(tail -1 $$copy/$(2)/summary.txt 2>/dev/null || tail -1 $$copy/$(2).log); \
	echo "$$name: $(1) $(3), exit $$(cat $$copy/$(2)/$$job.status 2>/dev/null || echo none), \
		$$(( $$(date +%s) - begin )) s, $$(echo "$$result" | cut -c1-240)"

# $(call mutant_proofs,sources,list,folder,name in the summary), one shell command: every mutant of the list on its
# own copy of the sources, proven against the unmutated sources in the steps above
define mutant_proofs
unproven=0; total=0; \
	while IFS='|' read -r name file clocks resets params fault; do \
		copy=$(3)/$$name; unit=$$(basename $$file .sv); total=$$((total + 1)); proven=0; \
		$(call fault_copy,$(1),$$copy,$$file,$$fault,$$name) || exit 1; \
		sed -i "s#^.*/rtl/#$$copy/rtl/#" $$copy/rtl/jdec_lane.f $$copy/rtl/jdec.f; \
		$(call equiv_step,register by register at,unit,$$unit,$$params,$$clocks,,$(EQUIV_RTL_TOP_LIBS),,$(1)); \
		if [ $$proven = 0 ]; then \
			$(call equiv_step,from reset at,unit_reset,$$unit,$$params,$$clocks,$$resets,$(EQUIV_RTL_TOP_LIBS),,$(1)); \
		fi; \
		if [ $$proven = 0 ] && [ $${file#rtl/lane/} != $$file ]; then \
			$(call equiv_step,from reset at,level_reset,jdec_lane,HUFF_TABLES=4,core_clk,core_rst_n,$(LANE_EQUIV_LIBS),,$(1)); \
		elif [ $$proven = 0 ]; then \
			$(call equiv_step,from reset at,level_reset,jdec,,core_clk ctrl_clk,core_rst_n ctrl_rst_n,$(EQUIV_RTL_TOP_LIBS),$(EQUIV_RTL_TOP_BOXES),$(1)); \
		fi; \
		if [ $$proven = 0 ]; then echo "$$name: not proven"; unproven=$$((unproven + 1)); fi; \
	done < $(2); \
	echo "$(4): $$((total - unproven)) of $$total mutants proven equivalent"; \
	test $$unproven -eq 0
endef

gating-mutant-proofs: r12-sources
	rm -rf $(GATING_PROOFS)
	mkdir -p $(GATING_PROOFS)
	@$(call mutant_proofs,$(R12_SOURCES),$(GATING_PROOF_LIST),$(GATING_PROOFS),gating)

# passes only when the proofs end as not equivalent at every step on a mutant that the bench catches
GATING_PROOF_BAD ?= slot_drain
GATING_PROOF_BAD_FIELDS ?= clk|rst_n|

gating-mutant-proofs-bad:
	mkdir -p $(GATING_PROOFS)_bad
	grep "^$(GATING_PROOF_BAD)|" $(GATING_MUTANT_LIST) | sed 's/^\([^|]*|[^|]*\)|/\1|$(GATING_PROOF_BAD_FIELDS)|/' \
		> $(GATING_PROOFS)_bad/list.txt
	cat $(GATING_PROOFS)_bad/list.txt
	! $(MAKE) --no-print-directory gating-mutant-proofs GATING_PROOF_LIST=$(GATING_PROOFS)_bad/list.txt \
		GATING_PROOFS=$(GATING_PROOFS)_bad/run
	for step in unit/pair unit_reset/reset level_reset/reset; do \
		test "$$(cat $(GATING_PROOFS)_bad/run/$(GATING_PROOF_BAD)/$$step.status)" -eq 1 \
			|| { echo "equiv_rtl: $$step did not end as not equivalent"; exit 1; }; \
	done
	@echo "equiv_rtl: every proof fails on $(GATING_PROOF_BAD), as it must"

.PHONY: gating-mutant-proofs gating-mutant-proofs-bad

# release 1.3 against 1.2, unit by unit: every unit on its own, and the top with the lanes and the changed units as
# boxes, which proves the kept units as the 1.3 top connects them; only a unit of the changed list whose file differs
# is left to the benches, so any other change has to be proven
EQUIV_R13_SOURCES ?= $(R13_SOURCES)
EQUIV_R13 := $(EQUIV_RTL)/r13
EQUIV_R13_CHANGED ?= jdec_reassembly jdec_beat_buffer jdec_word_queue

# unit:clocks:parameters, with commas between clocks; a unit's parameters must be the defaults of its 1.3 file, and
# no 1.3 instance may set them
EQUIV_R13_UNITS ?= jdec_reset_ctrl:core_clk,ctrl_clk: jdec_axil_regs:ctrl_clk: jdec_ctrl_bridge:core_clk,ctrl_clk: \
	jdec_core_regs:core_clk: jdec_marker_scanner:core_clk: jdec_dispatcher:core_clk: jdec_lane_port:core_clk: \
	jdec_drain_gather:core_clk: jdec_word_queue:core_clk: jdec_beat_buffer:core_clk: jdec_reassembly:core_clk: \
	jdec_lane:core_clk:HUFF_TABLES=4 jdec:core_clk,ctrl_clk:

r13-equiv-units: r12-sources $(EQUIV_R13_SOURCES)/rtl/jdec.f
	rm -rf $(EQUIV_R13)
	mkdir -p $(EQUIV_R13)
	@echo "files that differ: $$(diff -rq -x '*.f' $(R12_SOURCES)/rtl $(EQUIV_R13_SOURCES)/rtl | sed 's#^.*$(EQUIV_R13_SOURCES)/##; s# differ$$##' \
		| tr '\n' ' ')"
	@failed=0; proven=0; changed=""; \
	for unit in $(EQUIV_R13_CHANGED); do \
		file=$$(cd $(R12_SOURCES) && ls rtl/*/$$unit.sv 2>/dev/null | head -1); \
		if [ -z "$$file" ] || ! cmp -s $(R12_SOURCES)/$$file $(EQUIV_R13_SOURCES)/$$file; then changed="$$changed $$unit"; fi; \
	done; \
	echo "changed units, left to the benches:$${changed:- none}"; \
	for entry in $(EQUIV_R13_UNITS); do \
		unit=$${entry%%:*}; rest=$${entry#*:}; clocks=$$(echo $${rest%%:*} | tr , ' '); params=$${rest#*:}; \
		case " $$changed " in *" $$unit "*) continue ;; esac; \
		file=$$(ls $(EQUIV_R13_SOURCES)/rtl/*/$$unit.sv 2>/dev/null | head -1); boxes=""; \
		if [ -z "$$file" ]; then echo "$$unit: FAIL, no file in the 1.3 sources"; failed=$$((failed + 1)); continue; fi; \
		[ $$unit != jdec ] || boxes="jdec_lane$$changed"; \
		declared=$$(grep -oE '^\s*parameter\s+(int\s+)?\w+\s*=\s*\w+' $$file | sed -E 's/^\s*parameter\s+(int\s+)?//; s/\s//g' \
			| sort | tr '\n' ' '); \
		if [ "$$declared" != "$$(printf '%s' "$$params" | tr , '\n' | sort | tr '\n' ' ')" ]; then \
			echo "$$unit: FAIL, the 1.3 file declares '$$declared', the list gives '$$params'"; failed=$$((failed + 1)); \
		elif grep -qE "^\s*$$unit\s*#" $(EQUIV_R13_SOURCES)/rtl/*/*.sv; then \
			echo "$$unit: FAIL, an instance in the 1.3 sources sets its parameters"; failed=$$((failed + 1)); \
		else \
			THREADS=$(THREADS) $(EQUIV_RTL_RUN) $$unit "$(R12_SOURCES)/rtl/jdec_lane.f $(R12_SOURCES)/rtl/jdec.f" \
				"$(EQUIV_R13_SOURCES)/rtl/jdec_lane.f $(EQUIV_R13_SOURCES)/rtl/jdec.f" $(EQUIV_R13)/$$unit "$(EQUIV_RTL_TOP_LIBS)" \
				"$$(echo $$params | tr , ' ')" "$$clocks" "$$boxes" > $(EQUIV_R13)/$$unit.log 2>&1 \
				&& proven=$$((proven + 1)) || failed=$$((failed + 1)); \
			grep -hE '^[a-z]+: FAIL' $(EQUIV_R13)/$$unit/summary.txt 2>/dev/null || true; \
			tail -1 $(EQUIV_R13)/$$unit.log; \
		fi; \
	done; \
	echo "equiv_rtl: $$proven units of 1.3 proven, $$failed not proven"; \
	test $$failed -eq 0

# passes only when the unit proofs fail on a copy of the 1.3 sources in which a kept unit's gate misses a load
EQUIV_R13_BAD := $(EQUIV_RTL)/r13_bad
EQUIV_R13_FAULT_FILE ?= rtl/top/jdec_core_regs.sv
EQUIV_R13_FAULT ?= s/(access_valid | block_out | port_block)/(access_valid | port_block)/

r13-equiv-units-bad: r12-sources $(EQUIV_R13_SOURCES)/rtl/jdec.f
	$(call fault_copy,$(EQUIV_R13_SOURCES),$(EQUIV_R13_BAD)/src,$(EQUIV_R13_FAULT_FILE),$(EQUIV_R13_FAULT),equiv_rtl)
	sed -i 's#^.*/rtl/#$(EQUIV_R13_BAD)/src/rtl/#' $(EQUIV_R13_BAD)/src/rtl/jdec.f $(EQUIV_R13_BAD)/src/rtl/jdec_lane.f
	cat $(EQUIV_R13_BAD)/src/fault.diff
	! $(MAKE) --no-print-directory r13-equiv-units EQUIV_R13_SOURCES=$(EQUIV_R13_BAD)/src EQUIV_R13=$(EQUIV_R13_BAD)/run
	unit=$$(basename $(EQUIV_R13_FAULT_FILE) .sv); test "$$(cat $(EQUIV_R13_BAD)/run/$$unit/pair.status)" -eq 1 \
		|| (echo "equiv_rtl: $$unit did not end as not equivalent"; exit 1)
	@echo "equiv_rtl: the unit proofs fail on the faulty copy, as they must"

.PHONY: r13-equiv-units r13-equiv-units-bad

# the monochrome derivative against release 1.3, unit by unit, each as the two releases' file lists elaborate it;
# a file that differs from its 1.3 partner fails the target unless its unit is on the changed list, and the top
# is proven last with the lanes and the changed units as boxes
EQUIV_MONO_REFERENCE ?= $(R13_SOURCES)
EQUIV_MONO_SOURCES ?= $(MONO_SOURCES)
EQUIV_MONO := $(EQUIV_RTL)/mono
EQUIV_MONO_THREADS := 4
EQUIV_MONO_LIBS := $(EQUIV_RTL_TOP_LIBS) $(call SRAM_SLOW,1P_256x32)
EQUIV_MONO_OLD = $(EQUIV_MONO_REFERENCE)/rtl/jdec_lane.f $(EQUIV_MONO_REFERENCE)/rtl/jdec.f
EQUIV_MONO_NEW = $(EQUIV_MONO_SOURCES)/rtl/jdec_lane_mono.f $(EQUIV_MONO_SOURCES)/rtl/jdec_mono.f

# 1.3 module names against the derivative's, and the changed units by their 1.3 names
EQUIV_MONO_NAMES ?= jdec=jdec_mono jdec_lane=jdec_lane_mono jdec_sram_1p_512x32=jdec_sram_1p_256x32
EQUIV_MONO_CHANGED ?= jdec_axil_regs jdec_core_regs jdec_lane_cfg jdec_huff_decoder jdec_sram_1p_512x32 jdec_lane jdec

# unit:clocks:parameters as for 1.3; the lane is not proven at its level, because the derivative's table RAM has
# one address pin fewer and eqcheck pairs boxes only with equal pins
EQUIV_MONO_UNITS ?= jdec_reset_ctrl:core_clk,ctrl_clk: jdec_axil_regs:ctrl_clk: jdec_ctrl_bridge:core_clk,ctrl_clk: \
	jdec_core_regs:core_clk: jdec_marker_scanner:core_clk: jdec_dispatcher:core_clk: jdec_lane_port:core_clk: \
	jdec_drain_gather:core_clk: jdec_word_queue:core_clk: jdec_beat_buffer:core_clk: jdec_reassembly:core_clk: \
	jdec_lane_intake:clk: jdec_bit_window:clk: jdec_huff_predecode:: jdec_qm_state_table:: jdec_qm_decoder:clk: \
	jdec_lane_cfg:clk:HUFF_TABLES=4 jdec_huff_decoder:clk:HUFF_TABLES=4 jdec_coef_writer:clk: jdec_lane_drain:clk:

mono-equiv-units: r13-sources $(EQUIV_MONO_SOURCES)/rtl/jdec_mono.f
	rm -rf $(EQUIV_MONO)
	mkdir -p $(EQUIV_MONO)
	@failed=0; proven=0; changed=""; \
	old_files=$$(grep -hv '^#' $(EQUIV_MONO_OLD) | sort -u); new_files=$$(grep -hv '^#' $(EQUIV_MONO_NEW) | sort -u); \
	for file in $$new_files; do \
		unit=$$(basename $$file .sv); \
		for pair in $(EQUIV_MONO_NAMES); do [ $$unit != $${pair#*=} ] || unit=$${pair%%=*}; done; \
		partner=$$(printf '%s\n' $$old_files | grep -m1 "/$$unit\.sv$$" || true); \
		if [ -n "$$partner" ] && cmp -s $$partner $$file; then continue; fi; \
		difference="differs from 1.3"; [ -n "$$partner" ] || difference="has no partner in the 1.3 file lists"; \
		case " $(EQUIV_MONO_CHANGED) " in \
			*" $$unit "*) changed="$$changed $$unit" ;; \
			*) echo "$$unit: FAIL, $${file#$(EQUIV_MONO_SOURCES)/} $$difference and is not on the changed list"; \
				failed=$$((failed + 1)) ;; \
		esac; \
	done; \
	for file in $$old_files; do \
		unit=$$(basename $$file .sv); name=$$unit; \
		for pair in $(EQUIV_MONO_NAMES); do [ $$unit != $${pair%%=*} ] || name=$${pair#*=}; done; \
		if printf '%s\n' $$new_files | grep -q "/$$name\.sv$$"; then continue; fi; \
		case " $(EQUIV_MONO_CHANGED) " in \
			*" $$unit "*) changed="$$changed $$unit" ;; \
			*) echo "$$unit: FAIL, the derivative's file lists have no $$name"; failed=$$((failed + 1)) ;; \
		esac; \
	done; \
	changed=$$(echo $$(for unit in $(EQUIV_MONO_CHANGED); do case " $$changed " in *" $$unit "*) echo $$unit ;; esac; done)); \
	echo "changed units, left to the benches: $${changed:-none}"; \
	for entry in $(EQUIV_MONO_UNITS); do \
		unit=$${entry%%:*}; rest=$${entry#*:}; clocks=$$(echo $${rest%%:*} | tr , ' '); params=$${rest#*:}; \
		case " $$changed " in *" $$unit "*) continue ;; esac; \
		file=$$(printf '%s\n' $$new_files | grep -m1 "/$$unit\.sv$$" || true); \
		if [ -z "$$file" ]; then echo "$$unit: FAIL, no file in the derivative's sources"; failed=$$((failed + 1)); continue; fi; \
		declared=$$(grep -oE '^\s*parameter\s+(int\s+)?\w+\s*=\s*\w+' $$file | sed -E 's/^\s*parameter\s+(int\s+)?//; s/\s//g' \
			| sort | tr '\n' ' '); \
		if [ "$$declared" != "$$(printf '%s' "$$params" | tr , '\n' | sort | tr '\n' ' ')" ]; then \
			echo "$$unit: FAIL, the derivative's file declares '$$declared', the list gives '$$params'"; failed=$$((failed + 1)); \
		elif grep -qE "^\s*$$unit\s*#" $$old_files $$new_files; then \
			echo "$$unit: FAIL, an instance in the 1.3 or the derivative's sources sets its parameters"; failed=$$((failed + 1)); \
		else \
			THREADS=$(EQUIV_MONO_THREADS) $(EQUIV_RTL_RUN) $$unit "$(EQUIV_MONO_OLD)" "$(EQUIV_MONO_NEW)" $(EQUIV_MONO)/$$unit \
				"$(EQUIV_MONO_LIBS)" "$$(echo $$params | tr , ' ')" "$$clocks" "" > $(EQUIV_MONO)/$$unit.log 2>&1 \
				&& proven=$$((proven + 1)) || failed=$$((failed + 1)); \
			grep -hE '^[a-z]+: FAIL' $(EQUIV_MONO)/$$unit/summary.txt 2>/dev/null || true; \
			tail -1 $(EQUIV_MONO)/$$unit.log; \
		fi; \
	done; \
	boxes=""; renames=""; \
	for unit in $$changed; do \
		[ $$unit != jdec ] || continue; name=$$unit; \
		for pair in $(EQUIV_MONO_NAMES); do [ $$unit != $${pair%%=*} ] || name=$${pair#*=}; done; \
		boxes="$$boxes $$unit"; [ $$name = $$unit ] || { boxes="$$boxes $$name"; renames="$$renames $$name=$$unit"; }; \
	done; \
	NEW_TOP=jdec_mono BOX_NAMES="$$renames" THREADS=$(EQUIV_MONO_THREADS) $(EQUIV_RTL_RUN) jdec "$(EQUIV_MONO_OLD)" \
		"$(EQUIV_MONO_NEW)" $(EQUIV_MONO)/jdec_mono "$(EQUIV_MONO_LIBS)" "" "core_clk ctrl_clk" "$$boxes" \
		> $(EQUIV_MONO)/jdec_mono.log 2>&1 && proven=$$((proven + 1)) || failed=$$((failed + 1)); \
	grep -hE '^[a-z]+: FAIL' $(EQUIV_MONO)/jdec_mono/summary.txt 2>/dev/null || true; \
	echo "$$(tail -1 $(EQUIV_MONO)/jdec_mono.log), boxes" $$(sed -n 's/^module \([a-z0-9_]*\)(.*/\1/p' \
		$(EQUIV_MONO)/jdec_mono/new/ref.v.boxes 2>/dev/null); \
	echo "equiv_rtl: $$proven units of the derivative proven, $$failed failed"; \
	test $$failed -eq 0

# passes only when the unit proofs and the top's fail on a copy of the derivative's sources whose lane port holds
# back every write to CONTROL, so that no lane sees an arithmetic START
EQUIV_MONO_BAD := $(EQUIV_RTL)/mono_bad
EQUIV_MONO_FAULT_FILE ?= rtl/top/jdec_lane_port.sv
EQUIV_MONO_FAULT ?= s/lane_cfg_we <= cfg_we;/lane_cfg_we <= cfg_we \&\& cfg_addr != 10'h004;/

mono-equiv-units-bad: r13-sources $(MONO_SOURCES)/rtl/jdec_mono.f
	$(call fault_copy,$(MONO_SOURCES),$(EQUIV_MONO_BAD)/src,$(EQUIV_MONO_FAULT_FILE),$(EQUIV_MONO_FAULT),equiv_rtl)
	sed -i 's#^.*/rtl/#$(EQUIV_MONO_BAD)/src/rtl/#' $(EQUIV_MONO_BAD)/src/rtl/jdec_mono.f $(EQUIV_MONO_BAD)/src/rtl/jdec_lane_mono.f
	cat $(EQUIV_MONO_BAD)/src/fault.diff
	unit=$$(basename $(EQUIV_MONO_FAULT_FILE) .sv); \
	if $(MAKE) --no-print-directory mono-equiv-units EQUIV_MONO_SOURCES=$(EQUIV_MONO_BAD)/src EQUIV_MONO=$(EQUIV_MONO_BAD)/run \
		> $(EQUIV_MONO_BAD)/run.log 2>&1; then cat $(EQUIV_MONO_BAD)/run.log; echo "equiv_rtl: the proofs pass on the faulty copy"; exit 1; fi; \
	cat $(EQUIV_MONO_BAD)/run.log; \
	grep -q "^$$unit: FAIL, $(EQUIV_MONO_FAULT_FILE) differs" $(EQUIV_MONO_BAD)/run.log \
		|| { echo "equiv_rtl: the file check did not name $$unit"; exit 1; }; \
	for proof in $$unit jdec_mono; do \
		test "$$(cat $(EQUIV_MONO_BAD)/run/$$proof/pair.status)" -eq 1 \
			|| { echo "equiv_rtl: $$proof did not end as not equivalent"; exit 1; }; \
	done
	@echo "equiv_rtl: the file check, the unit proof and the top's fail on the faulty copy, as they must"

.PHONY: mono-equiv-units mono-equiv-units-bad

# survivors of the 1.3 top's mutation check against the unmutated 1.3 RTL, in the steps of the gating bench's proofs
R13_PROOFS := $(EQUIV_RTL)/r13_proofs
R13_PROOF_LIST ?= tests/speed_grade/proofs_r13.txt

r13-mutant-proofs: r13-sources
	rm -rf $(R13_PROOFS)
	mkdir -p $(R13_PROOFS)
	@$(call mutant_proofs,$(R13_SOURCES),$(R13_PROOF_LIST),$(R13_PROOFS),r13)

# passes only when every step ends as not equivalent on a fault that the release bench catches; the fault's line
# keeps its file and sed expression, and the bench and failure text give way to the unit's clocks and resets
R13_PROOF_BAD ?= reader_bound
R13_PROOF_BAD_FIELDS ?= core_clk|core_rst_n|

r13-mutant-proofs-bad: r13-sources
	mkdir -p $(R13_PROOFS)_bad
	grep "^$(R13_PROOF_BAD)|" $(SPEED_GRADE_FAULT_LIST_R13) \
		| sed 's/^\([^|]*\)|[^|]*|\([^|]*\)|\(.*\)|[^|]*$$/\1|\2|$(R13_PROOF_BAD_FIELDS)|\3/' > $(R13_PROOFS)_bad/list.txt
	cat $(R13_PROOFS)_bad/list.txt
	! $(MAKE) --no-print-directory r13-mutant-proofs R13_PROOF_LIST=$(R13_PROOFS)_bad/list.txt R13_PROOFS=$(R13_PROOFS)_bad/run
	for step in unit/pair unit_reset/reset level_reset/reset; do \
		test "$$(cat $(R13_PROOFS)_bad/run/$(R13_PROOF_BAD)/$$step.status)" -eq 1 \
			|| { echo "equiv_rtl: $$step did not end as not equivalent"; exit 1; }; \
	done
	@echo "equiv_rtl: every proof fails on $(R13_PROOF_BAD), as it must"

.PHONY: r13-mutant-proofs r13-mutant-proofs-bad
