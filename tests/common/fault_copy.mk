# $(call fault_copy,sources folder,copy folder,file,sed expression,name in messages), one shell command, so that
# a loop can run it: a copy of the sources' rtl folder with the expression applied, which must change exactly one
# line of the file, and the change in fault.diff
define fault_copy
rm -rf $(2) && mkdir -p $(2) && cp -r $(1)/rtl $(2)/ && sed -i "$(4)" $(2)/$(3) && \
{ diff $(1)/$(3) $(2)/$(3) > $(2)/fault.diff; test $$? -eq 1 || { echo "$(5): the fault did not apply"; exit 1; }; } && \
{ test $$(grep -c "^>" $(2)/fault.diff) -eq 1 || { echo "$(5): the fault changed more than one line"; exit 1; }; }
endef

# $(call fault_verdict,run folder,what ran), one shell command for the same loop: the fault $$name is caught when
# the run's closing line is a BENCH FAIL that holds $$expected, and otherwise it is counted in $$missed
define fault_verdict
line=$$(grep -m1 "^BENCH" $(1)/sim.log); \
case "$$line" in \
	"BENCH FAIL"*"$$expected"*) echo "$$name: caught by $(2), $$(echo "$$line" | cut -c1-200)";; \
	*) echo "$$name: missed by $(2), $${line:-no closing line}"; missed=$$((missed + 1));; \
esac
endef
