# Power between occasions, the leakage floor and the energy of one slot. Not part of ci.
# The build folders default to release 2.0's; another release's are named on the command line, for
# example make idle-power IDLE_SRC=build/g1300/src IDLE_CORR_BUILD=build/g1300/rim_corr ...

.PHONY: idle-designs idle-bench idle-power idle-floor idle-energy idle-power-fault

IDLE_BUILD ?= build/idle
IDLE_SRC ?= build/g1200/src
IDLE_CORR_BUILD ?= build/g1200/rim_corr
IDLE_TOP_BUILD ?= build/g1200/route_top
IDLE_CORR_WORKLOAD ?= build/g1200/signoff/rim_corr
IDLE_TOP_WORKLOAD ?= build/g1200/signoff/rim_top
IDLE_CORR_CONFIG ?= signoff/rim_corr_1200_idle.toml
IDLE_TOP_CONFIG ?= signoff/rim_top_1200_idle.toml
IDLE_CORR_LIMITS ?= signoff/rim_corr_1200.limits.toml
IDLE_TOP_LIMITS ?= signoff/rim_top_1200.limits.toml
IDLE_PERIOD_NS ?= 0.833
IDLE_OCCASION_CYCLES ?= 32768
IDLE_PART ?= 6
IDLE_BEATS ?= 128
IDLE_CORES ?= 0-3
IDLE_THREADS ?= 4

IDLE_CORR_RUN := $(IDLE_BUILD)/rim_corr
IDLE_TOP_RUN := $(IDLE_BUILD)/rim_top
IDLE_FLOOR := $(IDLE_BUILD)/floor
IDLE_PIN := taskset -c $(IDLE_CORES)

# Design descriptions: the release's own, with the between-occasion bench in place of its bench
IDLE_DESIGN_INPUTS := scripts/idle_design.py tests/cases/workload/replicas.hex tests/cases/workload/settings.hex

$(IDLE_BUILD)/designs/rim_corr_idle.json: $(IDLE_SRC)/designs/rim_corr.json tests/idle/rim_corr_idle_tb.sv $(IDLE_DESIGN_INPUTS)
	python3 scripts/idle_design.py --source $< --top rim_corr --bench-top rim_corr_idle_tb \
	  --bench tests/idle/rim_corr_idle_tb.sv --data tests/cases/workload \
	  --plusargs "+part=$(IDLE_PART) +idle_beats=$(IDLE_BEATS)" --out $@

$(IDLE_BUILD)/designs/rim_top_idle.json: $(IDLE_SRC)/design.json tests/idle/rim_idle_tb.sv $(IDLE_DESIGN_INPUTS)
	python3 scripts/idle_design.py --source $< --top rim_top --bench-top rim_idle_tb \
	  --bench tests/idle/rim_idle_tb.sv --data tests/cases/workload --plusargs "+idle_beats=$(IDLE_BEATS)" --out $@

idle-designs: $(IDLE_BUILD)/designs/rim_corr_idle.json $(IDLE_BUILD)/designs/rim_top_idle.json

# Both benches on the RTL, each with its fault run
idle-bench:
	env -u LIBS IDLE_TB_BUILD=$(IDLE_BUILD)/tb IDLE_TB_RTL=$(IDLE_SRC)/rtl $(IDLE_PIN) tests/idle/run_idle_tb.sh

# Sign-off power of both levels on the between-occasion bench, the partition first because the top
# counts each partition at that run's power. Placement is run too, for the placed-cell count that
# the power classes check. The partition's run also runs lvs, only because that check reads its
# GDS: the top takes a partition's power from a run whose inputs hold the GDS that the top places,
# and otherwise counts the partition at its abstract's power, which is 0.
IDLE_CORR_VARS := -D idle_build=$(IDLE_BUILD) -D build=$(IDLE_CORR_BUILD)
IDLE_TOP_VARS := -D idle_build=$(IDLE_BUILD) -D top_build=$(IDLE_TOP_BUILD) -D corr_build=$(IDLE_CORR_BUILD) \
  -D corr_signoff=$(IDLE_CORR_RUN)/report.json

idle-power: idle-designs
	env -u LIBS $(IDLE_PIN) signoff run $(IDLE_CORR_CONFIG) --only placement,lvs,power $(IDLE_CORR_VARS) \
	  --out $(IDLE_CORR_RUN) -j $(IDLE_THREADS)
	env -u LIBS $(IDLE_PIN) signoff run $(IDLE_TOP_CONFIG) --only placement,power $(IDLE_TOP_VARS) \
	  --out $(IDLE_TOP_RUN) -j $(IDLE_THREADS)
	$(MAKE) --no-print-directory idle-classes idle-energy

# Power by class between occasions and on the workload
.PHONY: idle-classes
idle-classes:
	@mkdir -p $(IDLE_BUILD)/classes
	python3 scripts/power_classes.py --run $(IDLE_TOP_RUN) --limits $(IDLE_TOP_LIMITS) \
	  --partition-run $(IDLE_CORR_RUN) --partition-limits $(IDLE_CORR_LIMITS) \
	  --text $(IDLE_BUILD)/classes/idle.txt --csv $(IDLE_BUILD)/classes/idle.csv
	python3 scripts/power_classes.py --run $(IDLE_TOP_WORKLOAD) --limits $(IDLE_TOP_LIMITS) \
	  --partition-run $(IDLE_CORR_WORKLOAD) --partition-limits $(IDLE_CORR_LIMITS) \
	  --text $(IDLE_BUILD)/classes/workload.txt --csv $(IDLE_BUILD)/classes/workload.csv

# One slot: the occasion at the workload's power and the rest at the between-occasion power
idle-energy:
	python3 scripts/slot_energy.py --level partition $(IDLE_CORR_WORKLOAD) $(IDLE_CORR_RUN) \
	  --level block $(IDLE_TOP_WORKLOAD) $(IDLE_TOP_RUN) --occasion-cycles $(IDLE_OCCASION_CYCLES) \
	  --period-ns $(IDLE_PERIOD_NS) --text $(IDLE_BUILD)/slot_energy.txt

# Leakage floor of the final netlists at TT with every clock stopped
IDLE_TT_LIBS := $(foreach vt,RVT LVT SLVT,$(foreach group,AO INVBUF OA SEQ SIMPLE,\
  $(wildcard $(LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_TT_nldm_2*.lib*))) $(SRAM_LIBS)

idle-floor: scripts/leakage_floor.tcl scripts/power_floor.py
	@mkdir -p $(IDLE_FLOOR)
	FLOOR_LIBS="$(IDLE_TT_LIBS)" FLOOR_NETLIST=$(IDLE_CORR_BUILD)/final.v FLOOR_TOP=rim_corr \
	  FLOOR_SPEF=$(IDLE_CORR_BUILD)/final.spef FLOOR_TABLE=$(IDLE_FLOOR)/rim_corr.tsv \
	  $(IDLE_PIN) sta -no_splash -exit scripts/leakage_floor.tcl > $(IDLE_FLOOR)/rim_corr.log 2>&1 \
	  || { tail -5 $(IDLE_FLOOR)/rim_corr.log; exit 1; }
	FLOOR_LIBS="$(IDLE_TT_LIBS) $(IDLE_TOP_BUILD)/abstract/rim_corr_TT.lib" FLOOR_NETLIST=$(IDLE_TOP_BUILD)/final.v \
	  FLOOR_TOP=rim_top FLOOR_SPEF=$(IDLE_TOP_BUILD)/final.spef FLOOR_TABLE=$(IDLE_FLOOR)/rim_top.tsv \
	  $(IDLE_PIN) sta -no_splash -exit scripts/leakage_floor.tcl > $(IDLE_FLOOR)/rim_top.log 2>&1 \
	  || { tail -5 $(IDLE_FLOOR)/rim_top.log; exit 1; }
	python3 scripts/power_floor.py --partition $(IDLE_FLOOR)/rim_corr.tsv $(IDLE_FLOOR)/rim_corr.log \
	  --top $(IDLE_FLOOR)/rim_top.tsv $(IDLE_FLOOR)/rim_top.log --limits $(IDLE_CORR_LIMITS) \
	  --text $(IDLE_FLOOR)/floor.txt

# Fault runs: the power classes on the between-occasion runs, and the design descriptions, the
# floor and the slot energy on damaged copies of their inputs
idle-power-fault:
	POWER_BUILD=$(IDLE_BUILD)/classes POWER_CORR_SIGNOFF=$(IDLE_CORR_RUN) POWER_TOP_SIGNOFF=$(IDLE_TOP_RUN) \
	  POWER_CORR_LIMITS=$(IDLE_CORR_LIMITS) POWER_TOP_LIMITS=$(IDLE_TOP_LIMITS) scripts/power_classes_fault.sh
	IDLE_BUILD=$(IDLE_BUILD) IDLE_SRC=$(IDLE_SRC) IDLE_CORR_RUN=$(IDLE_CORR_RUN) IDLE_TOP_RUN=$(IDLE_TOP_RUN) \
	  IDLE_CORR_WORKLOAD=$(IDLE_CORR_WORKLOAD) IDLE_FLOOR=$(IDLE_FLOOR) IDLE_CORR_LIMITS=$(IDLE_CORR_LIMITS) \
	  scripts/idle_power_fault.sh
