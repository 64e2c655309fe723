# Power by class, with every SRAM counted once at the specification's figure

.PHONY: power-classes power-classes-fault

POWER_BUILD ?= build/power
POWER_CORR_SIGNOFF ?= build/signoff/rim_corr
POWER_TOP_SIGNOFF ?= build/signoff/rim_top_eco
POWER_CORR_LIMITS ?= signoff/rim_corr.limits.toml
POWER_TOP_LIMITS ?= signoff/rim_top.limits.toml
POWER_TOP_NAME = $(notdir $(POWER_TOP_SIGNOFF))

power-classes:
	@mkdir -p $(POWER_BUILD)
	python3 scripts/power_classes.py --run $(POWER_CORR_SIGNOFF) --limits $(POWER_CORR_LIMITS) \
	  --text $(POWER_BUILD)/rim_corr.txt --csv $(POWER_BUILD)/rim_corr.csv
	python3 scripts/power_classes.py --run $(POWER_TOP_SIGNOFF) --limits $(POWER_TOP_LIMITS) \
	  --partition-run $(POWER_CORR_SIGNOFF) --partition-limits $(POWER_CORR_LIMITS) \
	  --text $(POWER_BUILD)/$(POWER_TOP_NAME).txt --csv $(POWER_BUILD)/$(POWER_TOP_NAME).csv

# Damaged copies of both runs, each of which must fail
power-classes-fault:
	POWER_BUILD=$(POWER_BUILD) POWER_CORR_SIGNOFF=$(POWER_CORR_SIGNOFF) POWER_TOP_SIGNOFF=$(POWER_TOP_SIGNOFF) \
	  POWER_CORR_LIMITS=$(POWER_CORR_LIMITS) POWER_TOP_LIMITS=$(POWER_TOP_LIMITS) scripts/power_classes_fault.sh
