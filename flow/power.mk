# power at the workload by group and by unit, from the folder of a sign-off run that judged power
# make power-groups POWER_RUN=build/signoff/jdec_lane_r12 POWER_GOAL=19.38 POWER_EARLIER=build/signoff/jdec_lane_eco
# With an earlier run of the same level, each clock-gate group's register power is compared register by register.

POWER_RUN ?= $(BUILD)/signoff/jdec_lane_eco
POWER_OUT ?= $(POWER_RUN)/power_groups.tsv
POWER_GOAL ?=
POWER_EARLIER ?=

power-groups:
	@test -f $(POWER_RUN)/power/power.tcl || (echo "power groups: $(POWER_RUN) holds no power run"; exit 1)
	POWER_RUN=$(abspath $(POWER_RUN)) POWER_OUT=$(abspath $(POWER_OUT)) POWER_GOAL=$(POWER_GOAL) \
	openroad -no_init -no_splash -exit flow/lib/power_groups.tcl > $(POWER_OUT:.tsv=.log) 2>&1 \
		|| (tail -20 $(POWER_OUT:.tsv=.log); exit 1)
	grep "^power: [a-z]" $(POWER_OUT:.tsv=.log) | grep -v "^power: [0-9]"
	$(if $(POWER_EARLIER),python3 flow/lib/power_saving.py $(POWER_OUT:.tsv=.registers.tsv) \
		$(POWER_EARLIER)/power/instances.tsv $(POWER_OUT:.tsv=.saving.tsv))

.PHONY: power-groups
