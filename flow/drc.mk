# the kit's extra DRC rules, which a release run leaves out above 10,000 cells, in runs of their own
# The configuration is copied with more patience, because the extra rules run on one core for over half an
# hour at a top.

DRC_EXTRA := $(BUILD)/drc_extra
DRC_PATIENCE ?= 12

$(DRC_EXTRA)/%.toml: signoff/%.toml
	mkdir -p $(DRC_EXTRA)
	sed -e 's/^patience = .*/patience = $(DRC_PATIENCE)/' $< > $@
	grep -q "^patience = $(DRC_PATIENCE)$$" $@

drc-extra-%: $(DRC_EXTRA)/%.toml
	signoff run $< --only drc -j $(THREADS) --out $(DRC_EXTRA)/$* > $(DRC_EXTRA)/$*.log 2>&1 || true
	grep -E "^(PASS|FAIL|ERROR|SIGNOFF)|note:|rules/" $(DRC_EXTRA)/$*.log
	grep -q "^PASS  drc" $(DRC_EXTRA)/$*.log
