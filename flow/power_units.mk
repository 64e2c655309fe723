# Power of release 2.0's sign-off runs by RTL unit, its clock gates and clock trees, and the RTL's
# own gate and bus shares per cycle

.PHONY: power-units clock-gates clock-trees rtl-activity power-units-fault

UNITS_BUILD ?= build/g1200/power_units
UNITS_CORR_SIGNOFF ?= build/g1200/signoff/rim_corr
UNITS_TOP_SIGNOFF ?= build/g1200/signoff/rim_top
UNITS_CORR_LIMITS ?= signoff/rim_corr_1200.limits.toml
UNITS_TOP_LIMITS ?= signoff/rim_top_1200.limits.toml
UNITS_SOURCE ?= build/g1200/src
UNITS_CORR = --run $(UNITS_CORR_SIGNOFF) --limits $(UNITS_CORR_LIMITS)
UNITS_TOP = --run $(UNITS_TOP_SIGNOFF) --limits $(UNITS_TOP_LIMITS) \
  --partition-run $(UNITS_CORR_SIGNOFF) --partition-limits $(UNITS_CORR_LIMITS)

power-units:
	@mkdir -p $(UNITS_BUILD)
	python3 scripts/power_units.py $(UNITS_CORR) --text $(UNITS_BUILD)/rim_corr_units.txt --csv $(UNITS_BUILD)/rim_corr_units.csv
	python3 scripts/power_units.py $(UNITS_TOP) --text $(UNITS_BUILD)/rim_top_units.txt --csv $(UNITS_BUILD)/rim_top_units.csv

clock-gates:
	@mkdir -p $(UNITS_BUILD)
	python3 scripts/clock_gates.py $(UNITS_CORR) --text $(UNITS_BUILD)/rim_corr_gates.txt \
	  --csv $(UNITS_BUILD)/rim_corr_gates.csv --ungated-csv $(UNITS_BUILD)/rim_corr_ungated.csv
	python3 scripts/clock_gates.py $(UNITS_TOP) --text $(UNITS_BUILD)/rim_top_gates.txt \
	  --csv $(UNITS_BUILD)/rim_top_gates.csv --ungated-csv $(UNITS_BUILD)/rim_top_ungated.csv

clock-trees:
	@mkdir -p $(UNITS_BUILD)
	python3 scripts/clock_tree.py $(UNITS_CORR) --text $(UNITS_BUILD)/rim_corr_tree.txt --csv $(UNITS_BUILD)/rim_corr_tree.csv
	python3 scripts/clock_tree.py $(UNITS_TOP) --text $(UNITS_BUILD)/rim_top_tree.txt --csv $(UNITS_BUILD)/rim_top_tree.csv

# The RTL's workload runs of both benches, each set beside the netlist's gates
rtl-activity: clock-gates
	scripts/rtl_activity.sh corr $(UNITS_SOURCE) $(UNITS_BUILD)/rtl_corr $(UNITS_BUILD)/rim_corr_gates.csv
	scripts/rtl_activity.sh top $(UNITS_SOURCE) $(UNITS_BUILD)/rtl_top $(UNITS_BUILD)/rim_top_gates.csv

# Damaged copies of the runs and of the partition's dump (make rtl-activity first), each of which must fail
power-units-fault:
	UNITS_BUILD=$(UNITS_BUILD) UNITS_CORR_SIGNOFF=$(UNITS_CORR_SIGNOFF) UNITS_TOP_SIGNOFF=$(UNITS_TOP_SIGNOFF) \
	  UNITS_CORR_LIMITS=$(UNITS_CORR_LIMITS) UNITS_TOP_LIMITS=$(UNITS_TOP_LIMITS) UNITS_SOURCE=$(UNITS_SOURCE) \
	  scripts/power_units_fault.sh
