# Power of the final layout by group, unit, clock gate, SRAM and clock tree; included after scripts.mk

POWER_TABLE ?= $(SCRIPTS_ROOT)/build/signoff_full/power/instances.tsv
POWER_ACTIVITY ?= $(SCRIPTS_ROOT)/build/signoff_full/activity/activity.tcl
POWER_DB ?= $(SCRIPTS_ROOT)/build/flow/results/ihp-sg13g2/disparity_estimator/eco/6_final.odb
POWER_BAD := $(SCRIPTS_BUILD)/power_bad
POWER_RUN = cd $(SCRIPTS_ROOT) && $(SCRIPTS_PYTHON) scripts/power_report.py --activity $(POWER_ACTIVITY) \
  --database $(POWER_DB)

.PHONY: power-report power-report-bad

power-report:
	$(POWER_RUN) --table $(POWER_TABLE) --report $(SCRIPTS_BUILD)/power_report.txt

# Every hundredth row of the table left out of a copy
power-report-bad:
	mkdir -p $(POWER_BAD)
	awk 'NR == 1 || NR % 100' $(POWER_TABLE) > $(POWER_BAD)/instances.tsv
	@$(call expect_failure,$(POWER_RUN) --table $(POWER_BAD)/instances.tsv --report $(POWER_BAD)/power_report.txt,\
	  $(POWER_BAD)/power_report.txt,instances of the database have no row in the power table)
