# Hand-off views of the routed block for chip integration

.PHONY: handoff handoff-fault clean-handoff

HANDOFF ?= build/handoff/rim_top
HANDOFF_WORK ?= $(dir $(HANDOFF))work
HANDOFF_LOGS ?= $(dir $(HANDOFF))logs
HANDOFF_TOP ?= $(FLAT_TOP)
HANDOFF_PARTITION ?= $(FLAT_PARTITION)
HANDOFF_COPIES := 8
HANDOFF_CORNERS := SS TT FF
HANDOFF_MODES := func shift
CORR_SHIFT_SDC ?= constraints/rim_corr_shift.sdc
HANDOFF_RTL ?= rtl/rim_pkg.sv $(filter-out rtl/rim_pkg.sv,$(sort $(wildcard rtl/rim_*.sv))) $(sort $(wildcard models/*.sv))
HANDOFF_SESSION := flow/lib/flow.tcl flow/handoff/session.tcl

# The runs that built the sources, named in the generated README and timing reports
HANDOFF_TOP_RUN ?= top-r6
HANDOFF_CORR_RUN ?= corr-r4
HANDOFF_TOP_SIGNOFF_RUN ?= top-s4
HANDOFF_CORR_SIGNOFF_RUN ?= corr-s5
HANDOFF_TOP_SIGNOFF ?= $(TOP_SIGNOFF)/report.json
HANDOFF_CORR_SIGNOFF ?= $(CORR_SIGNOFF)/report.json

# Each flat session holds both levels in one thread and about 2 GB. Every session takes one of
# two slots by a lock, so that no more than two run side by side at any -j.
HANDOFF_PNR_RUN := $(subst -threads $(THREADS),-threads 1,$(PNR_RUN))
HANDOFF_SLOT_SS := 1
HANDOFF_SLOT_TT := 2
HANDOFF_SLOT_FF := 1
HANDOFF_SLOT_func := 2
HANDOFF_SLOT_shift := 1
handoff_flat = flock $(HANDOFF_WORK)/flat_$(HANDOFF_SLOT_$(1)).lock $(HANDOFF_PNR_RUN)
HANDOFF_ENV := HANDOFF=$(HANDOFF) HANDOFF_WORK=$(HANDOFF_WORK) PARTITION_MODULE=rim_corr SETRC=$(SETRC) FLAT_SDC_SUFFIX=$(FLAT_SDC_SUFFIX)

HANDOFF_TIMING := $(HANDOFF)/timing
HANDOFF_REPORTS := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_TIMING)/timing_$(mode)_$(corner).rpt))

HANDOFF_VIEWS := $(HANDOFF)/rim_top.gds $(HANDOFF)/rim_corr.gds $(HANDOFF)/rim_top.lef $(HANDOFF)/rim_top.v \
  $(HANDOFF)/rim_top.spef $(HANDOFF)/rim_corr.spef $(HANDOFF_TIMING)/summary.csv \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/rim_top_$(corner).lib) \
  $(HANDOFF)/rim_top.sdc $(HANDOFF)/rim_top_shift.sdc $(HANDOFF)/rim_corr_budgets.csv \
  $(HANDOFF)/rim_top_pins.csv $(HANDOFF)/rim_corr_pins.csv $(HANDOFF_EXTRA_VIEWS)

handoff: $(HANDOFF)/README.rst
	@cat $(HANDOFF_WORK)/*.summary

clean-handoff:
	rm -rf $(HANDOFF) $(HANDOFF_WORK) $(HANDOFF_LOGS)

# A view is written again only when the content of its inputs changes. Its stamp holds a hash
# of them and of the settings, and is rewritten only when that hash moves.
define handoff_stamp
	@mkdir -p $(dir $@)
	@tmp=$@.new.$$$$; { sha256sum $(1); echo '$(2)'; } | sha256sum > $$tmp; \
	  if cmp -s $$tmp $@; then rm $$tmp; else mv $$tmp $@; fi
endef

# Run a generator with its log, its time in seconds and its last line as the summary
define handoff_run
	@mkdir -p $(HANDOFF) $(HANDOFF_WORK) $(HANDOFF_LOGS)
	@echo "handoff: $(1)"
	@start=$$(date +%s.%N); \
	  { $(2); } > $(HANDOFF_LOGS)/$(1).log 2>&1 || { tail -20 $(HANDOFF_LOGS)/$(1).log; rm -f $@; exit 1; }; \
	  awk -v start=$$start -v end=$$(date +%s.%N) 'BEGIN { printf "%.1f\n", end - start }' > $(HANDOFF_WORK)/$(1).seconds
	@grep -E "^[a-z ]+( check)?: " $(HANDOFF_LOGS)/$(1).log | tail -1 > $(HANDOFF_WORK)/$(1).summary
endef

# Ports of the RTL, which every view is checked against
$(HANDOFF_WORK)/%.ports.stamp: FORCE
	$(call handoff_stamp,$(HANDOFF_RTL) flow/handoff/rtl_ports.py,$*)

$(HANDOFF_WORK)/%.ports.json: $(HANDOFF_WORK)/%.ports.stamp
	@mkdir -p $(HANDOFF_WORK)
	@python3 flow/handoff/rtl_ports.py --top $* --output $@ $(HANDOFF_RTL)

# Layout
$(HANDOFF_WORK)/gds.stamp: FORCE
	$(call handoff_stamp,$(HANDOFF_TOP)/final.gds $(HANDOFF_TOP)/final.def flow/handoff/gds.py,$(HANDOFF_COPIES))

$(HANDOFF)/rim_top.gds: $(HANDOFF_WORK)/gds.stamp
	$(call handoff_run,gds,python3 flow/handoff/gds.py --source $(HANDOFF_TOP)/final.gds \
	  --def $(HANDOFF_TOP)/final.def --copies $(HANDOFF_COPIES) --output $@)

$(HANDOFF_WORK)/gds_partition.stamp: FORCE
	$(call handoff_stamp,$(HANDOFF_PARTITION)/final.gds $(HANDOFF_PARTITION)/final.def flow/handoff/gds.py,)

$(HANDOFF)/rim_corr.gds: $(HANDOFF_WORK)/gds_partition.stamp
	$(call handoff_run,gds_partition,python3 flow/handoff/gds.py --design rim_corr \
	  --source $(HANDOFF_PARTITION)/final.gds --def $(HANDOFF_PARTITION)/final.def --output $@)

$(HANDOFF_WORK)/lef.stamp: $(HANDOFF_WORK)/rim_top.ports.json FORCE
	$(call handoff_stamp,$(HANDOFF_TOP)/final.odb $(HANDOFF_TOP)/final.def $< flow/handoff/abstract_lef.tcl \
	  flow/handoff/check_view.py,)

$(HANDOFF)/rim_top.lef: $(HANDOFF_WORK)/lef.stamp
	$(call handoff_run,lef,$(HANDOFF_ENV) TOP_ROUTED=$(HANDOFF_TOP)/final.odb $(HANDOFF_PNR_RUN) flow/handoff/abstract_lef.tcl \
	  && python3 flow/handoff/check_view.py lef $@ --ports $(HANDOFF_WORK)/rim_top.ports.json --def $(HANDOFF_TOP)/final.def)

# Netlist and parasitics
$(HANDOFF_WORK)/netlist.stamp: FORCE
	$(call handoff_stamp,$(HANDOFF_TOP)/final.v $(HANDOFF_PARTITION)/final.v flow/handoff/netlist.py,$(HANDOFF_COPIES))

$(HANDOFF)/rim_top.v: $(HANDOFF_WORK)/netlist.stamp
	$(call handoff_run,netlist,python3 flow/handoff/netlist.py --top $(HANDOFF_TOP)/final.v \
	  --partition $(HANDOFF_PARTITION)/final.v --copies $(HANDOFF_COPIES) --output $@)

$(HANDOFF_WORK)/rim_top.spef.stamp: FORCE
	$(call handoff_stamp,$(HANDOFF_TOP)/final.spef flow/handoff/spef.py,)

$(HANDOFF_WORK)/rim_corr.spef.stamp: FORCE
	$(call handoff_stamp,$(HANDOFF_PARTITION)/final.spef flow/handoff/spef.py,)

$(HANDOFF)/rim_top.spef: $(HANDOFF_WORK)/rim_top.spef.stamp
	$(call handoff_run,spef_top,python3 flow/handoff/spef.py $(HANDOFF_TOP)/final.spef rim_top $@)

$(HANDOFF)/rim_corr.spef: $(HANDOFF_WORK)/rim_corr.spef.stamp
	$(call handoff_run,spef_partition,python3 flow/handoff/spef.py $(HANDOFF_PARTITION)/final.spef rim_corr $@)

HANDOFF_BLOCK := $(HANDOFF)/rim_top.v $(HANDOFF)/rim_top.spef $(HANDOFF)/rim_corr.spef

# Timing models, one flat session a corner, from the functional SDC
$(HANDOFF_WORK)/model_%.stamp: $(HANDOFF_BLOCK) $(HANDOFF_WORK)/rim_top.ports.json FORCE
	$(call handoff_stamp,$(HANDOFF_BLOCK) $(HANDOFF_WORK)/rim_top.ports.json $(TOP_CONSTRAINTS) \
	  $(call corner_libs,$*) $(HANDOFF_SESSION) flow/handoff/timing_model.tcl flow/handoff/check_view.py \
	  flow/handoff/liberty_pins.tcl,$*)

$(HANDOFF)/rim_top_%.lib: $(HANDOFF_WORK)/model_%.stamp
	$(call handoff_run,model_$*,$(HANDOFF_ENV) CORNER=$* LIBS="$(call corner_libs,$*)" MODEL_SDC=$(TOP_SDC) \
	  $(call handoff_flat,$*) flow/handoff/timing_model.tcl \
	  && python3 flow/handoff/check_view.py liberty $@ --ports $(HANDOFF_WORK)/rim_top.ports.json)

# Constraints of each mode
# A flat session at SS reads the sign-off's SDC and finds the register nearest each clock's mean
# arrival. The hand-off SDC names that register, so that it needs no helper, and a second
# session must time the block with it exactly as with the sign-off's.
$(HANDOFF_WORK)/sdc_%.stamp: $(HANDOFF_BLOCK) FORCE
	$(call handoff_stamp,$(HANDOFF_BLOCK) $(TOP_CONSTRAINTS) $(call corner_libs,SS) $(HANDOFF_SESSION) \
	  flow/handoff/sdc_timing.tcl,$*)

$(HANDOFF_WORK)/sdc_%_SS.txt: $(HANDOFF_WORK)/sdc_%.stamp
	$(call handoff_run,sdc_$*_signoff,$(HANDOFF_ENV) SDC=constraints/rim_top_$*$(FLAT_SDC_SUFFIX).sdc RECORD=$@ LIBS="$(call corner_libs,SS)" \
	  $(call handoff_flat,$*) flow/handoff/sdc_timing.tcl)

define handoff_sdc
$(HANDOFF)/$(2): $(HANDOFF_WORK)/sdc_$(1)_SS.txt flow/handoff/sdc.py
	$$(call handoff_run,sdc_$(1),python3 flow/handoff/sdc.py --mode-sdc constraints/rim_top_$(1)$(FLAT_SDC_SUFFIX).sdc --record $$< \
	  --corner SS --output $$@ \
	  && $(HANDOFF_ENV) SDC=$$@ RECORD=$(HANDOFF_WORK)/check_$(1)_SS.txt LIBS="$$(call corner_libs,SS)" \
	  $$(call handoff_flat,$(1)) flow/handoff/sdc_timing.tcl \
	  && python3 flow/handoff/sdc.py --compare $$< $(HANDOFF_WORK)/check_$(1)_SS.txt)
endef
$(eval $(call handoff_sdc,func,rim_top.sdc))
$(eval $(call handoff_sdc,shift,rim_top_shift.sdc))

# Partition port budgets
$(HANDOFF_WORK)/budgets.stamp: $(HANDOFF_WORK)/rim_corr.ports.json FORCE
	$(call handoff_stamp,$(CORR_CONSTRAINTS) $< flow/handoff/budgets.py flow/handoff/budgets.tcl,)

$(HANDOFF)/rim_corr_budgets.csv: $(HANDOFF_WORK)/budgets.stamp
	$(call handoff_run,budgets,python3 flow/handoff/budgets.py --ports $(HANDOFF_WORK)/rim_corr.ports.json --output $@ \
	  $(CORR_SDC) $(CORR_SHIFT_SDC))

# Pin order of both levels
$(HANDOFF_WORK)/pins_rim_top.stamp: $(HANDOFF_WORK)/rim_top.ports.json FORCE
	$(call handoff_stamp,$(HANDOFF_TOP)/final.def $< flow/handoff/pins.py,)

$(HANDOFF_WORK)/pins_rim_corr.stamp: $(HANDOFF_WORK)/rim_corr.ports.json FORCE
	$(call handoff_stamp,$(HANDOFF_PARTITION)/final.def $< flow/handoff/pins.py,)

$(HANDOFF)/rim_top_pins.csv: $(HANDOFF_WORK)/pins_rim_top.stamp
	$(call handoff_run,pins_top,python3 flow/handoff/pins.py --def $(HANDOFF_TOP)/final.def \
	  --ports $(HANDOFF_WORK)/rim_top.ports.json --output $@)

$(HANDOFF)/rim_corr_pins.csv: $(HANDOFF_WORK)/pins_rim_corr.stamp
	$(call handoff_run,pins_partition,python3 flow/handoff/pins.py --def $(HANDOFF_PARTITION)/final.def \
	  --ports $(HANDOFF_WORK)/rim_corr.ports.json --output $@)

# Timing reports, one flat session a mode and corner
# The stem is MODE_CORNER. Sessions of one corner share a slot, so that at most two run at once.
handoff_mode = $(word 1,$(subst _, ,$(1)))
handoff_corner = $(word 2,$(subst _, ,$(1)))
HANDOFF_RUNS := TOP_RUN=$(HANDOFF_TOP_RUN) CORR_RUN=$(HANDOFF_CORR_RUN) TOP_SIGNOFF_RUN=$(HANDOFF_TOP_SIGNOFF_RUN) \
  CORR_SIGNOFF_RUN=$(HANDOFF_CORR_SIGNOFF_RUN)

$(HANDOFF_WORK)/timing_%.stamp: $(HANDOFF_BLOCK) $(HANDOFF)/rim_corr_budgets.csv FORCE
	$(call handoff_stamp,$(HANDOFF_BLOCK) $(HANDOFF)/rim_corr_budgets.csv $(TOP_CONSTRAINTS) \
	  $(call corner_libs,$(call handoff_corner,$*)) $(HANDOFF_SESSION) flow/handoff/timing_report.tcl \
	  flow/handoff/check_timing_reports.py,$* $(HANDOFF_RUNS))

$(HANDOFF_TIMING)/timing_%.rpt: $(HANDOFF_WORK)/timing_%.stamp
	$(call handoff_run,timing_$*,$(HANDOFF_ENV) $(HANDOFF_RUNS) MODE=$(call handoff_mode,$*) \
	  CORNER=$(call handoff_corner,$*) LIBS="$(call corner_libs,$(call handoff_corner,$*))" REPORT=$@ \
	  $(call handoff_flat,$(call handoff_corner,$*)) flow/handoff/timing_report.tcl \
	  && python3 flow/handoff/check_timing_reports.py --report $@)

$(HANDOFF_TIMING)/summary.csv: $(HANDOFF_REPORTS) $(HANDOFF_TOP_SIGNOFF) $(HANDOFF_CORR_SIGNOFF) \
  flow/handoff/timing_summary.py flow/handoff/check_timing_reports.py
	$(call handoff_run,timing_summary,python3 flow/handoff/timing_summary.py --folder $(HANDOFF_TIMING) \
	  --modes "$(HANDOFF_MODES)" --corners "$(HANDOFF_CORNERS)" --top-signoff $(HANDOFF_TOP_SIGNOFF) \
	  --partition-signoff $(HANDOFF_CORR_SIGNOFF) \
	  && python3 flow/handoff/check_timing_reports.py --folder $(HANDOFF_TIMING) --modes "$(HANDOFF_MODES)" \
	  --corners "$(HANDOFF_CORNERS)")

# Fault runs: each check must reject a damaged copy of its input
handoff-fault: $(HANDOFF_TIMING)/summary.csv $(HANDOFF)/rim_corr.gds
	@$(HANDOFF_ENV) HANDOFF_LOGS=$(HANDOFF_LOGS) HANDOFF_PARTITION=$(HANDOFF_PARTITION) MODES="$(HANDOFF_MODES)" \
	  CORNERS="$(HANDOFF_CORNERS)" flow/handoff/fault.sh

# README of the folder, with the build's commit
$(HANDOFF)/README.rst: $(HANDOFF_VIEWS) flow/handoff/readme.py
	@python3 flow/handoff/readme.py --handoff $(HANDOFF) --work $(HANDOFF_WORK) --corners "$(HANDOFF_CORNERS)" \
	  --modes "$(HANDOFF_MODES)" --top-run "$(HANDOFF_TOP_RUN)" --partition-run "$(HANDOFF_CORR_RUN)" \
	  --top-signoff-run "$(HANDOFF_TOP_SIGNOFF_RUN)" --partition-signoff-run "$(HANDOFF_CORR_SIGNOFF_RUN)" \
	  $(HANDOFF_README_ARGUMENTS) --output $@
