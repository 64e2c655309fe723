# Release 2.3 at the 1.0625 GHz grade: the layouts of make GRADE=1200lp, signed off at 941 ps
# against the specification's limits, with their own design descriptions, flat timing and port
# budget split. Nothing here lays out again, and the layout flow keeps the grade's constraints.

ifeq ($(GRADE),1200lp)
.PHONY: descriptions-1062 signoff-corr-1062 signoff-top-1062 flat-timing-1062 flat-timing-fault-1062 port-budgets-1062

DESCRIPTIONS_1062 := $(GRADE_BUILD)/src_1062
CORR_CONFIG_1062 := signoff/rim_corr_1062lp.toml
TOP_CONFIG_1062 := signoff/rim_top_1062lp.toml
CORR_SIGNOFF_1062 := $(GRADE_BUILD)/signoff/rim_corr_1062lp
TOP_SIGNOFF_1062 := $(GRADE_BUILD)/signoff/rim_top_1062lp
CORR_SDC_1062 := constraints/rim_corr_func_1062lp.sdc
FLAT_BUILD_1062 := $(GRADE_BUILD)/flat_1062
PORT_BUDGET_BUILD_1062 := $(GRADE_BUILD)/port_budgets_1062

# The grade's descriptions with clk_core at 941 ps and the 1.0625 GHz constraints; the sources
# are the grade's own. Each file is written whole before it replaces the last, since sign-off runs
# may be reading it.
descriptions-1062: $(DESCRIPTIONS_1062)/design.json $(DESCRIPTIONS_1062)/designs/rim_corr.json

$(DESCRIPTIONS_1062)/design.json: $(GRADE_SRC)/applied flow/grade_1062.mk
	@mkdir -p $(dir $@)
	sed -E -e 's,"(period|target)_ns": 0\.833,"\1_ns": 0.941,' -e 's#constraints/rim_top_func_1200\.sdc#constraints/rim_top_func.sdc#' \
	  $(GRADE_SRC)/design.json > $@.new
	grep -q '"period_ns": 0.941' $@.new && grep -q '"constraints/rim_top_func.sdc"' $@.new && ! grep -q '0\.833' $@.new
	mv $@.new $@

$(DESCRIPTIONS_1062)/designs/rim_corr.json: $(GRADE_SRC)/applied flow/grade_1062.mk
	@mkdir -p $(dir $@)
	sed -E -e 's,"(period|target)_ns": 0\.833,"\1_ns": 0.941,' -e 's#$(CORR_SDC)#$(CORR_SDC_1062)#' \
	  $(GRADE_SRC)/designs/rim_corr.json > $@.new
	grep -q '"period_ns": 0.941' $@.new && grep -q '"$(CORR_SDC_1062)"' $@.new && ! grep -q '0\.833' $@.new
	mv $@.new $@

signoff-corr-1062: final-corr descriptions-1062
	env -u LIBS signoff run $(CORR_CONFIG_1062) -D build=$(CORR_BUILD) --out $(CORR_SIGNOFF_1062) -j $(THREADS) \
	  $(SIGNOFF_RELEASE) $(SIGNOFF_FLAGS)

signoff-top-1062: $(TOP_BUILD)/final.gds $(CORR_VIEWS) descriptions-1062
	@python3 -c "import sys; config = open('$(TOP_CONFIG_1062)').read(); points = open('$(TOP_BUILD)/2_grid.sources.toml').read(); \
	  sys.exit(0 if config.endswith(points) else '$(TOP_CONFIG_1062): the feed points differ from $(TOP_BUILD)/2_grid.sources.toml')"
	env -u LIBS signoff run $(TOP_CONFIG_1062) -D top_build=$(TOP_BUILD) -D corr_build=$(CORR_BUILD) \
	  -D corr_signoff=$(CORR_SIGNOFF_1062)/report.json --out $(TOP_SIGNOFF_1062) -j $(THREADS) \
	  $(SIGNOFF_RELEASE) $(SIGNOFF_FLAGS)

# Flat timing and the split with release 1.0's top constraints (no suffix) and the partition's at
# 941 ps
FLAT_ENV_1062 := FLAT_TOOL=$(firstword $(PNR_RUN)) FLAT_BUILD=$(FLAT_BUILD_1062) FLAT_TOP_DIR=$(FLAT_TOP) \
  FLAT_PARTITION_DIR=$(FLAT_PARTITION) FLAT_SDC_SUFFIX=
FLAT_INPUTS_1062 := $(FLAT_PARTITION)/final.v $(FLAT_PARTITION)/final.spef $(FLAT_TOP)/final.v $(FLAT_TOP)/final.spef \
  constraints/rim_top_func.sdc constraints/rim_top_shift.sdc constraints/rim_top_ports.sdc

flat-timing-1062: scripts/flat_timing.tcl $(FLAT_INPUTS_1062)
	mkdir -p $(FLAT_BUILD_1062)
	$(FLAT_ENV_1062) FLAT_JOBS=4 $(FLAT_RUN) scripts/flat_timing.tcl 2>&1 | tee $(FLAT_BUILD_1062)/flat_timing.log

flat-timing-fault-1062: scripts/flat_timing.tcl scripts/flat_timing_fault.sh $(FLAT_INPUTS_1062)
	$(FLAT_ENV_1062) scripts/flat_timing_fault.sh

port-budgets-1062: scripts/port_budgets.tcl $(FLAT_INPUTS_1062) $(CORR_SDC_1062)
	mkdir -p $(PORT_BUDGET_BUILD_1062)
	for scene in $(PORT_BUDGET_SCENES); do \
	  $(FLAT_ENV_1062) PORT_BUDGET_BUILD=$(PORT_BUDGET_BUILD_1062) PORT_BUDGET_SCENE=$$scene PORT_BUDGET_CORR_SDC=$(CORR_SDC_1062) \
	    $(FLAT_RUN) scripts/port_budgets.tcl; \
	done 2>&1 | tee $(PORT_BUDGET_BUILD_1062)/port_budgets.log
	for scene in $(filter alone%,$(PORT_BUDGET_SCENES)); do \
	  grep -qx "port budgets: $$scene read the partition's constraints $(CORR_SDC_1062)" $(PORT_BUDGET_BUILD_1062)/port_budgets.log \
	    || { echo "port budgets: $$scene did not read $(CORR_SDC_1062) FAILED"; exit 1; }; \
	done

# Hand-off constraints at 941 ps: written from release 1.0's functional SDC as the grade's own
# rim_top.sdc is from its own, and timed again with the written file at SS, which must give the
# same registers and slacks
$(HANDOFF_WORK)/sdc_func_1062.stamp: $(HANDOFF_BLOCK) FORCE
	$(call handoff_stamp,$(HANDOFF_BLOCK) constraints/rim_top_func.sdc constraints/rim_top_ports.sdc \
	  $(call corner_libs,SS) $(HANDOFF_SESSION) flow/handoff/sdc_timing.tcl,func_1062)

$(HANDOFF_WORK)/sdc_func_1062_SS.txt: $(HANDOFF_WORK)/sdc_func_1062.stamp
	$(call handoff_run,sdc_func_1062_signoff,$(HANDOFF_ENV) SDC=constraints/rim_top_func.sdc RECORD=$@ \
	  LIBS="$(call corner_libs,SS)" $(call handoff_flat,func) flow/handoff/sdc_timing.tcl)

$(HANDOFF)/rim_top_1062.sdc: $(HANDOFF_WORK)/sdc_func_1062_SS.txt flow/handoff/sdc.py
	$(call handoff_run,sdc_func_1062,python3 flow/handoff/sdc.py --mode-sdc constraints/rim_top_func.sdc --record $< \
	  --corner SS --output $@ \
	  && $(HANDOFF_ENV) SDC=$@ RECORD=$(HANDOFF_WORK)/check_func_1062_SS.txt LIBS="$(call corner_libs,SS)" \
	  $(call handoff_flat,func) flow/handoff/sdc_timing.tcl \
	  && python3 flow/handoff/sdc.py --compare $< $(HANDOFF_WORK)/check_func_1062_SS.txt)
endif
