# tool commands and the recipes that name them

SYNTH ?= gatesyn
PNR ?= laypnr
SIM ?= poppy
EQUIV ?= eqcheck
THREADS ?= 8

# $(call synthesize,top,file list,sdc,out folder,libraries,black boxes,parameters,synthesis-only sdc,do-not-use cells)
define synthesize
	mkdir -p $(4)
	SYNTH_TOP=$(1) SYNTH_FILES=$(2) SYNTH_SDC=$(3) SYNTH_OUT=$(4) SYNTH_LIBS="$(5)" \
	SYNTH_BLACKBOX="$(6)" SYNTH_PARAMS="$(7)" SYNTH_EXTRA_SDC="$(8)" SYNTH_DONT_USE="$(9)" SYNTH_THREADS=$(THREADS) \
	SYNTH_TECH_LEF=$(TECH_LEF) SYNTH_CELL_LEF=$(CELL_LEF) \
	$(SYNTH) --run-record $(4)/run.json tools/synth.tcl > $(4)/synth.log 2>&1 || (tail -30 $(4)/synth.log; exit 1)
	grep -E "^(Cells|Area|WNS|TNS|Registers)" $(4)/results.txt || true
endef

# $(call layout,block,stage)
layout = $(call layout_in,$(1),$(2),$(BUILD)/$(1),)

# $(call layout_in,block,stage,results folder,environment)
define layout_in
	mkdir -p $(3)
	BLOCK=$(1) RESULTS=$(3) THREADS=$(THREADS) $(4) \
	$(PNR) -exit flow/lib/$(2).tcl > $(3)/$(2).log 2>&1 || (tail -40 $(3)/$(2).log; exit 1)
	grep -E "^(stage|floorplan|scan|eco)" $(3)/$(2).log || true
endef

EQUIV_RUN = tools/equiv.sh
