# Hinsdale-RIM: synthesis and layout of the correlator partition (tools in tools/)
include tools/tools.mk
include flow/grade_vars.mk

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SECONDARY:

# ASAP7 at the slow corner (SS, 0.63 V, 100 C)
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
CELL_LIBS := $(foreach vt,LVT SLVT,\
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)
# The SRAMs' views are in ns and pF, so they come after the cells, which set ps and fF.
SRAM_LIBS := $(LIB_DIR)/fakeram_256x128.lib $(LIB_DIR)/fakeram_256x64.lib
TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
SC_LEFS := $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
MACRO_LEFS := $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeram_256x64.lef
TRACKS := $(PLATFORM_DIR)/openRoad/make_tracks.tcl
SETRC := $(PLATFORM_DIR)/setRC.tcl

# Cells
# Flops are the plain rising-edge DFFHQN, which have scan twins, in LVT; SLVT serves logic only.
# The kit's smallest cells (xp) crowd the pins, and the flow places scan flops itself.
TAP_CELL := TAPCELL_ASAP7_75t_L
TIE_HIGH := TIEHIx1_ASAP7_75t_L H
TIE_LOW := TIELOx1_ASAP7_75t_L L
CLOCK_GATE_CELL := ICGx1_ASAP7_75t_L
DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFL* DFFASR* SDF* DHL* DLL* \
  ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8* DFF*_SL ICG*_SL

# Correlator partition
CORR_BUILD ?= build/rim_corr
CORR_SIGNOFF ?= build/signoff/rim_corr
CORR_CONFIG ?= signoff/rim_corr.toml
CORR_RTL ?= rtl/rim_pkg.sv rtl/rim_clock_gate.sv rtl/rim_sram_256x128.sv rtl/rim_sram_256x64.sv \
  $(filter-out rtl/rim_corr.sv,$(wildcard rtl/rim_corr_*.sv)) rtl/rim_corr.sv
CORR_SDC ?= constraints/rim_corr_func.sdc
CORR_CONSTRAINTS ?= constraints/rim_corr_func.sdc constraints/rim_corr_shift.sdc constraints/rim_corr_ports.sdc
CORR_LAYERS := M2-M6
CORR_UTILIZATION := 0.50
# Core width of the frozen outline, sized for that utilization at RTL freeze
CORR_CORE_WIDTH := 127.062
CORR_LOGS := $(CORR_BUILD)/logs

export DESIGN := rim_corr
export BLOCK_BUILD := $(CORR_BUILD)
export RTL_FILES := $(CORR_RTL)
export SDC := $(CORR_SDC)
export SYNTH_DIR := $(CORR_BUILD)/synth
export NETLIST := $(SYNTH_DIR)/rim_corr.v
export SYNTH_LIBS := $(CELL_LIBS) $(SRAM_LIBS)
export LIBS := $(CELL_LIBS) $(SRAM_LIBS)
export TECH_LEF SC_LEFS MACRO_LEFS TRACKS SETRC TAP_CELL TIE_HIGH TIE_LOW CLOCK_GATE_CELL DONT_USE_CELLS
export ROUTING_LAYERS := $(CORR_LAYERS)
export UTILIZATION := $(CORR_UTILIZATION)
export CORE_WIDTH := $(CORR_CORE_WIDTH)
export CLOCKS := clk_core
export HELD := scan_en=0
export DROPPED := scan_out

# A step reruns only when the content of its inputs changes. Its stamp holds a hash of them and
# of the settings, and is rewritten only when that hash moves.
SETTINGS := $(DESIGN) $(RTL_FILES) $(SDC) $(LIBS) $(SC_LEFS) $(MACRO_LEFS) $(DONT_USE_CELLS) \
  $(TAP_CELL) $(TIE_HIGH) $(TIE_LOW) $(CLOCK_GATE_CELL) $(ROUTING_LAYERS) $(UTILIZATION) $(CORE_WIDTH) \
  $(SYNTH_EFFORT) $(SLVT_PRICE) $(THREADS)
define stamp
	@mkdir -p $(dir $@)
	@tmp=$@.new.$$$$; { sha256sum $(1) $(ROUTER_SETTINGS); echo '$(SETTINGS)'; } | sha256sum > $$tmp; \
	  if cmp -s $$tmp $@; then rm $$tmp; else mv $$tmp $@; fi
endef

.PHONY: FORCE all ci ci-function ci-proofs xcheck ci-corr synth-corr floorplan-corr place-corr equiv-corr check-floorplan-corr \
  check-floorplan-fault-corr image-corr signoff-early-corr clean-corr

all: ci-corr

# Landing checks: the README's test command
ci: ci-function xcheck ci-proofs ci-flow

# The flow of the delivered release through placement with its checks, the equivalence proof of the placed partition
# and the early sign-off of both levels
.PHONY: ci-flow
ci-flow:
	$(MAKE) --no-print-directory GRADE=1200lp ci-corr signoff-early-corr ci-top

# Proofs of surviving mutants with their fault runs, and the fault runs of the benches' reset checks
ci-proofs: mutant-proofs mutant-proofs-fault clock-rules clock-rules-fault report-probe-check report-probe-check-fault \
  status-snapshot-check status-snapshot-check-fault sticky-check sticky-check-fault \
  status-reset-check status-reset-check-fault
	env -u LIBS tests/run_bench_faults.sh
	env -u LIBS tests/equiv/sram_gate.sh && env -u LIBS tests/equiv/sram_gate.sh fault

# What release_report's proof assumes of the merge's words, checked by an assertion bound into the report in every
# run of release 2.3's top-level bench; the fault run watches the probe frame inverted and must fail.
.PHONY: report-probe-check report-probe-check-fault
report-probe-check:
	$(MAKE) --no-print-directory GRADE=1200lp grade-source
	tools/report_probe_check.sh build/g1200lp/src build/report_probe_check

report-probe-check-fault:
	$(MAKE) --no-print-directory GRADE=1200lp grade-source
	if tools/report_probe_check.sh build/g1200lp/src build/report_probe_check_fault fault \
	    > build/report_probe_check_fault.log 2>&1; then \
	  cat build/report_probe_check_fault.log; echo "report probe check fault: MISSED"; exit 1; fi
	grep -q "a result arrives in a probe frame" build/report_probe_check_fault.log
	tail -1 build/report_probe_check_fault.log; echo "report probe check fault: caught"

# The status snapshot of release 2.3 is held while its request is outstanding, in a core reset as well: an assertion
# bound into the status crossing in every run of release 2.3's top-level bench. The fault run puts the crossing of
# releases 1.0 to 2.1, whose snapshot reloads in a core reset, into the same bench and must fail.
.PHONY: status-snapshot-check status-snapshot-check-fault
status-snapshot-check:
	$(MAKE) --no-print-directory GRADE=1200lp grade-source
	tools/status_snapshot_check.sh build/g1200lp/src build/status_snapshot_check

status-snapshot-check-fault:
	$(MAKE) --no-print-directory GRADE=1200lp grade-source
	if tools/status_snapshot_check.sh build/g1200lp/src build/status_snapshot_check_fault fault \
	    > build/status_snapshot_check_fault.log 2>&1; then \
	  cat build/status_snapshot_check_fault.log; echo "status snapshot check fault: MISSED"; exit 1; fi
	grep -q "the snapshot changed at .* with a request outstanding and not toggled, in a core reset" \
	  build/status_snapshot_check_fault.log
	tail -1 build/status_snapshot_check_fault.log; echo "status snapshot check fault: caught"

# CONFLICT and IGNORED stay set in every STATUS read until their own CLEAR, also after an earlier one: a bench of
# release 2.3's top (tests/sticky), which the sign-off's top mutant 15 of releases 2.2 and 2.3 must fail.
.PHONY: sticky-check sticky-check-fault
sticky-check:
	$(MAKE) --no-print-directory GRADE=1200lp grade-source
	tools/sticky_check.sh build/g1200lp/src build/sticky_check

sticky-check-fault:
	$(MAKE) --no-print-directory GRADE=1200lp grade-source
	if tools/sticky_check.sh build/g1200lp/src build/sticky_check_fault fault > build/sticky_check_fault.log 2>&1; then \
	  cat build/sticky_check_fault.log; echo "sticky check fault: MISSED"; exit 1; fi
	grep -q "STICKY: conflict 1: read 0 of STATUS gave" build/sticky_check_fault.log
	tail -1 build/sticky_check_fault.log; echo "sticky check fault: caught"

# While the core is in reset STATUS reads CORE_RESET alone and OCCASION_CYCLES 0, also at the pclk edge where the
# reset arrives: a bench of release 2.3's top with resets at random phases (tests/status_reset). The fault run puts
# back the read of releases 1.0 to 2.2, which takes the copy's fields unmasked, and must fail.
.PHONY: status-reset-check status-reset-check-fault
status-reset-check:
	$(MAKE) --no-print-directory GRADE=1200lp grade-source
	tools/status_reset_check.sh build/g1200lp/src build/status_reset_check

status-reset-check-fault:
	$(MAKE) --no-print-directory GRADE=1200lp grade-source
	if tools/status_reset_check.sh build/g1200lp/src build/status_reset_check_fault fault \
	    > build/status_reset_check_fault.log 2>&1; then \
	  cat build/status_reset_check_fault.log; echo "status reset check fault: MISSED"; exit 1; fi
	grep -q "STATUS read 00030005 with CORE_RESET set at the first edge in reset, expected 00000004" \
	  build/status_reset_check_fault.log
	tail -1 build/status_reset_check_fault.log; echo "status reset check fault: caught"

# Four-state reset check of release 2.3's top, and its fault run that must fail
xcheck:
	$(MAKE) --no-print-directory GRADE=1200lp grade-source
	tools/reset_xcheck.sh build/g1200lp/src/rtl build/xcheck 52494d02 && tools/reset_xcheck_fault.sh build/g1200lp/src/rtl 52494d02

# Model, the sign-off's lock, design, bench, coverage and mutant checks of release 2.3 at 833 ps, its configurations
# at the 1.0625 GHz grade held to their locked limits and descriptions, and the partition unit bench at 4, 8 and 16
# lanes on release 2.3's partition RTL. The withdrawn releases' sign-off checks are not run.
# The simulator's generated makefiles read LIBS, which the layout flow exports, so these run without it.
ci-function:
	python3 model/test_model.py
	$(MAKE) --no-print-directory GRADE=1200lp grade-source descriptions-1062
	env -u LIBS signoff run signoff/rim_corr_1200lp.toml --only lock,design,bench,coverage,mutants --out build/ci/signoff_corr_1200lp -j 8
	env -u LIBS signoff run signoff/rim_top_1200lp.toml --only lock,design,bench,coverage,mutants --out build/ci/signoff_top_1200lp -j 8
	env -u LIBS signoff run signoff/rim_corr_1062lp.toml --only lock,design --out build/ci/signoff_corr_1062lp -j 4
	env -u LIBS signoff run signoff/rim_top_1062lp.toml --only lock,design --out build/ci/signoff_top_1062lp -j 4
	env -u LIBS CORR_TB_BUILD=build/ci/tb_corr_1200lp CORR_TB_RTL=build/g1200lp/src/rtl tests/run_corr_tb.sh
ci-corr: place-corr check-floorplan-corr check-floorplan-fault-corr equiv-corr

# Synthesis
synth-corr: $(NETLIST)

$(SYNTH_DIR).stamp: FORCE
	$(call stamp,$(RTL_FILES) $(CORR_CONSTRAINTS) tools/synth.tcl)

$(NETLIST): $(SYNTH_DIR).stamp
	@mkdir -p $(CORR_LOGS)
	$(SYNTH_RUN) > $(CORR_LOGS)/synth.log 2>&1 || { tail -20 $(CORR_LOGS)/synth.log; exit 1; }
	@grep -E "^(cells|registers|area|worst slack)" $(SYNTH_DIR)/results.txt

# Layout stages, each from the database of the one before
STAGES := 1_floorplan 2_grid 3_pins 4_scan_swap 5_global_place 6_scan_stitch 7_place
SCRIPT_1_floorplan := floorplan
SCRIPT_2_grid := grid
SCRIPT_3_pins := pins
SCRIPT_4_scan_swap := scan_swap
SCRIPT_5_global_place := place
SCRIPT_6_scan_stitch := scan_stitch
SCRIPT_7_place := place_repair
INPUT_1_floorplan := $(NETLIST)
INPUT_2_grid := $(CORR_BUILD)/1_floorplan.odb
INPUT_3_pins := $(CORR_BUILD)/2_grid.odb
INPUT_4_scan_swap := $(CORR_BUILD)/3_pins.odb
INPUT_5_global_place := $(CORR_BUILD)/4_scan_swap.odb
INPUT_6_scan_stitch := $(CORR_BUILD)/5_global_place.odb
INPUT_7_place := $(CORR_BUILD)/6_scan_stitch.odb

define layout_stage
$(CORR_BUILD)/$(1).stamp: $(INPUT_$(1)) FORCE
	$$(call stamp,$(INPUT_$(1)) $(CORR_CONSTRAINTS) flow/lib/flow.tcl flow/rim_corr/$(SCRIPT_$(1)).tcl)

$(CORR_BUILD)/$(1).odb: $(CORR_BUILD)/$(1).stamp
	@mkdir -p $(CORR_LOGS)
	$(PNR_RUN) flow/rim_corr/$(SCRIPT_$(1)).tcl > $(CORR_LOGS)/$(1).log 2>&1 \
	  || { tail -20 $(CORR_LOGS)/$(1).log; rm -f $$@; exit 1; }
endef
$(foreach stage,$(STAGES),$(eval $(call layout_stage,$(stage))))

floorplan-corr: $(CORR_BUILD)/3_pins.odb
place-corr: $(CORR_BUILD)/7_place.odb
	@head -4 $(CORR_BUILD)/7_place.timing.rpt

# Checks of the placed partition
check-floorplan-corr: $(CORR_BUILD)/7_place.odb
	CHECK_DEF=$(CORR_BUILD)/7_place.def $(PNR_RUN) scripts/check_floorplan.tcl > $(CORR_LOGS)/check_floorplan.log 2>&1 \
	  || { cat $(CORR_LOGS)/check_floorplan.log | grep -v "^\[INFO"; exit 1; }
	@grep "^floorplan" $(CORR_LOGS)/check_floorplan.log

# The check must reject a copy with the bank mirrored
check-floorplan-fault-corr: $(CORR_BUILD)/7_place.odb
	python3 scripts/damage_def.py $(CORR_BUILD)/7_place.def $(CORR_BUILD)/damaged.def fakeram_256x128 FN
	if CHECK_DEF=$(CORR_BUILD)/damaged.def $(PNR_RUN) scripts/check_floorplan.tcl > $(CORR_LOGS)/check_floorplan_fault.log 2>&1; then \
	  echo "the floorplan check passed a mirrored bank"; exit 1; fi
	@grep "^floorplan" $(CORR_LOGS)/check_floorplan_fault.log

# Equivalence of the placed netlist with the RTL, scan held off
equiv-corr: $(CORR_BUILD)/7_place.odb
	$(EQUIV_RUN) $(CORR_BUILD)/equiv $(CORR_BUILD)/7_place.v $(SYNTH_DIR) > $(CORR_LOGS)/equiv.log 2>&1 \
	  || { tail -5 $(CORR_LOGS)/equiv.log; exit 1; }
	@tail -1 $(CORR_LOGS)/equiv.log

# Pictures
# Renders and their logs go to IMAGE_WORK, never into the build that they are drawn from.
IMAGES ?= doc/images
IMAGE_WORK ?= build/images
IMAGE_RENDER = QT_QPA_PLATFORM=offscreen IMAGE_DIR=$(IMAGE_WORK) timeout 1200 openroad -exit -no_splash

# Picture of the placed partition
image-corr: $(CORR_BUILD)/7_place.odb
	@mkdir -p $(IMAGES) $(IMAGE_WORK)
	@$(IMAGE_RENDER) flow/rim_corr/image.tcl > $(IMAGE_WORK)/rim_corr_placed.log 2>&1 \
	  || { tail -20 $(IMAGE_WORK)/rim_corr_placed.log; exit 1; }
	python3 scripts/png_palette.py $(IMAGE_WORK)/rim_corr_placed.png $(IMAGES)/rim_corr_placed.png \
	  --key flow/rim_corr/image.key --note "rim_corr after placement, $(CORR_BUILD)/7_place.def"

# Constraints and taps against the sign-off's limits, before routing
signoff-early-corr: $(CORR_BUILD)/7_place.odb
	signoff run $(CORR_CONFIG) --early $(CORR_BUILD)/7_place.def --out $(dir $(CORR_BUILD))signoff_early_corr \
	  -D build=$(CORR_BUILD) -j $(THREADS)

clean-corr:
	rm -rf $(CORR_BUILD)
include flow/rim_top/top.mk

# ---------------------------------------------------------------------------------------------
# Clock tree, routing and final layout of the correlator partition, by hand (not part of ci)

.PHONY: cts-corr route-corr final-corr

# ASAP7 at the fast corner (FF, 0.77 V, 0 C), for hold
FAST_CELL_LIBS := $(foreach vt,LVT SLVT,\
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_FF_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_FF_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_FF_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_FF_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_FF_nldm_220123.lib)
export FAST_LIBS := $(FAST_CELL_LIBS) $(SRAM_LIBS)
export RCX_RULES := $(PLATFORM_DIR)/rcx_patterns.rules
KLAYOUT_TECH := $(PLATFORM_DIR)/KLayout/asap7.lyt
CELL_GDS := $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds

# These stages run on 6 threads, to leave the shared machine its share.
LATE_THREADS := 6
LATE_PNR_RUN := $(subst -threads $(THREADS),-threads $(LATE_THREADS),$(PNR_RUN))

LATE_STAGES := 8_cts 9_route 10_final
SCRIPT_8_cts := cts
SCRIPT_9_route := route
SCRIPT_10_final := final
INPUT_8_cts := $(CORR_BUILD)/7_place.odb
INPUT_9_route := $(CORR_BUILD)/8_cts.odb
INPUT_10_final := $(CORR_BUILD)/9_route.odb
OUTPUT_8_cts := $(CORR_BUILD)/8_cts.odb
OUTPUT_9_route := $(CORR_BUILD)/9_route.odb
OUTPUT_10_final := $(CORR_BUILD)/final.odb

define late_stage
$(CORR_BUILD)/$(1).stamp: $(INPUT_$(1)) FORCE
	$$(call stamp,$(INPUT_$(1)) $(CORR_CONSTRAINTS) $(FAST_LIBS) flow/lib/flow.tcl flow/lib/scan_order.tcl flow/rim_corr/corners.tcl \
	  flow/rim_corr/$(SCRIPT_$(1)).tcl)

$(OUTPUT_$(1)): $(CORR_BUILD)/$(1).stamp
	@mkdir -p $(CORR_LOGS)
	$(LATE_PNR_RUN) flow/rim_corr/$(SCRIPT_$(1)).tcl > $(CORR_LOGS)/$(1).log 2>&1 \
	  || { tail -20 $(CORR_LOGS)/$(1).log; rm -f $$@; exit 1; }
endef
$(foreach stage,$(LATE_STAGES),$(eval $(call late_stage,$(stage))))

# GDS from the final DEF, with the kit's cells as instances
$(CORR_BUILD)/final.gds: $(CORR_BUILD)/final.odb flow/rim_corr/stream.py
	python3 flow/rim_corr/stream.py $(KLAYOUT_TECH) $(CORR_BUILD)/final.def $@ $(CELL_GDS) \
	  > $(CORR_LOGS)/stream.log 2>&1 || { tail -20 $(CORR_LOGS)/stream.log; rm -f $@; exit 1; }
	@tail -1 $(CORR_LOGS)/stream.log

# The final stage writes the netlist and the extracted parasitics beside the database.
$(CORR_BUILD)/final.spef $(CORR_BUILD)/final.v: $(CORR_BUILD)/final.odb
	@test -f $@

cts-corr: $(CORR_BUILD)/8_cts.odb
	@grep -E "^(tree|repaired) " $(CORR_LOGS)/8_cts.log
route-corr: $(CORR_BUILD)/9_route.odb
	@grep -E "^(global|global-repaired|routed) " $(CORR_LOGS)/9_route.log
final-corr: $(CORR_BUILD)/final.gds
	@grep -E "^extracted " $(CORR_LOGS)/10_final.log

# Scan shift through every chain of the routed partition, and its fault run that must fail
.PHONY: scan-shift-corr scan-shift-fault-corr
SCAN_SHIFT_BUILD ?= build/scan_shift

# A top's scan shift takes about a quarter of an hour on one thread and is timed out at half an hour.
# Two of them beside two sign-off runs ran past that, so the tops' shift simulations take one lock.
TOP_SCAN_LOCK := flock build/scan_shift_top.lock
scan-shift-corr: $(CORR_BUILD)/final.odb
	scripts/scan_shift.sh $(CORR_BUILD)/final.v $(CORR_BUILD)/6_scan_stitch.chains.txt $(SCAN_SHIFT_BUILD)/final
scan-shift-fault-corr: $(CORR_BUILD)/final.odb
	SCAN_FAULT_BUILD=$(SCAN_SHIFT_BUILD)/fault scripts/scan_shift_fault.sh $(CORR_BUILD)/final.v $(CORR_BUILD)/6_scan_stitch.chains.txt

# Sign-off of the partition: the routed layout, the sign-off command and the own scan checks
.PHONY: signoff-corr
signoff-corr: final-corr scan-shift-corr scan-shift-fault-corr
	env -u LIBS signoff run $(CORR_CONFIG) -D build=$(CORR_BUILD) --out $(CORR_SIGNOFF) -j $(THREADS) \
	  $(SIGNOFF_RELEASE) $(SIGNOFF_FLAGS)

# ---------------------------------------------------------------------------------------------
# Flat timing of the routed top with its eight partitions, func and shift at SS and FF

.PHONY: flat-timing flat-timing-fault

FLAT_BUILD ?= build/flat
FLAT_TOP ?= build/route_top
FLAT_PARTITION ?= $(CORR_BUILD)
FLAT_RUN := $(firstword $(PNR_RUN)) -threads 1 -exit
FLAT_ENV := FLAT_TOOL=$(firstword $(PNR_RUN)) FLAT_BUILD=$(FLAT_BUILD) FLAT_TOP_DIR=$(FLAT_TOP) \
  FLAT_PARTITION_DIR=$(FLAT_PARTITION) FLAT_SDC_SUFFIX=$(FLAT_SDC_SUFFIX)
FLAT_INPUTS := $(FLAT_PARTITION)/final.v $(FLAT_PARTITION)/final.spef $(FLAT_TOP)/final.v $(FLAT_TOP)/final.spef \
  $(TOP_CONSTRAINTS)

# Four sessions of one thread each run side by side.
flat-timing: scripts/flat_timing.tcl $(FLAT_INPUTS)
	mkdir -p $(FLAT_BUILD)
	$(FLAT_ENV) FLAT_JOBS=4 $(FLAT_RUN) scripts/flat_timing.tcl 2>&1 | tee $(FLAT_BUILD)/flat_timing.log

flat-timing-fault: scripts/flat_timing.tcl scripts/flat_timing_fault.sh $(FLAT_INPUTS)
	$(FLAT_ENV) scripts/flat_timing_fault.sh

# Partition port budgets from flat timing: each port's slack alone and flat, then the split
# that gives both levels the same margin (run once to set the budgets, and after as a check)
.PHONY: port-budgets
PORT_BUDGET_BUILD ?= build/port_budgets
PORT_BUDGET_SCENES ?= alone flat split
# Each scene that times the partition alone must have read the release's own partition constraints.
port-budgets: scripts/port_budgets.tcl $(FLAT_INPUTS) $(CORR_CONSTRAINTS)
	mkdir -p $(PORT_BUDGET_BUILD)
	for scene in $(PORT_BUDGET_SCENES); do \
	  $(FLAT_ENV) PORT_BUDGET_BUILD=$(PORT_BUDGET_BUILD) PORT_BUDGET_SCENE=$$scene PORT_BUDGET_CORR_SDC=$(CORR_SDC) \
	    $(FLAT_RUN) scripts/port_budgets.tcl; \
	done 2>&1 | tee $(PORT_BUDGET_BUILD)/port_budgets.log
	for scene in $(filter alone%,$(PORT_BUDGET_SCENES)); do \
	  grep -qx "port budgets: $$scene read the partition's constraints $(CORR_SDC)" $(PORT_BUDGET_BUILD)/port_budgets.log \
	    || { echo "port budgets: $$scene did not read $(CORR_SDC) FAILED"; exit 1; }; \
	done

# Scan shift through every chain of the routed top with its eight partitions, and its fault run
# that must fail
.PHONY: scan-shift-top scan-shift-fault-top
SCAN_TOP_INPUTS := $(FLAT_TOP)/final.v $(FLAT_TOP)/6_scan_stitch.chains.txt \
  $(FLAT_PARTITION)/final.v $(CORR_BUILD)/6_scan_stitch.chains.txt
scan-shift-top: $(SCAN_TOP_INPUTS)
	$(TOP_SCAN_LOCK) scripts/scan_shift.sh $(FLAT_TOP)/final.v $(FLAT_TOP)/6_scan_stitch.chains.txt $(SCAN_SHIFT_BUILD)_top/final \
	  $(FLAT_PARTITION)/final.v $(CORR_BUILD)/6_scan_stitch.chains.txt
scan-shift-fault-top: $(SCAN_TOP_INPUTS)
	SCAN_FAULT_BUILD=$(SCAN_SHIFT_BUILD)_top/fault $(TOP_SCAN_LOCK) scripts/scan_shift_fault.sh $(FLAT_TOP)/final.v $(FLAT_TOP)/6_scan_stitch.chains.txt \
	  $(FLAT_PARTITION)/final.v $(CORR_BUILD)/6_scan_stitch.chains.txt

include flow/checks.mk
include flow/handoff.mk
include tests/equiv/equiv.mk
include tests/clock_rules/clock_rules.mk
include tests/chain_ports/chain_ports.mk
include flow/rim_top/eco.mk
include flow/spares.mk
include flow/spares_checks.mk
include flow/power.mk
include flow/power_units.mk
include flow/idle_power.mk
include flow/rim_top/trial.mk
include flow/grade.mk
include flow/grade_1062.mk

# ---------------------------------------------------------------------------------------------
# Sign-off from a clean checkout. Not part of ci. Each sign-off is a release run, which runs
# every check and passes only with nothing on the pending list.
#
# make signoff signs off release 2.3 at both grades. It builds both levels to GDS in build/g1200lp,
# then runs three chains of steps side by side. Every step runs, and the run fails if any step fails:
#   1. the sign-off runs at 833 ps against the 1.2 GHz grade's limits, then the steps that read them:
#      the hand-off views (with the power between occasions and the slot energy), the own checks
#      (spare reach and the views that must equal release 1.0's among them) and the power by class
#      and by unit, each with its fault run;
#   2. flat timing, the port budget split, the scan shift of the block and the chain ports' wiring,
#      which read only the layouts;
#   3. the sign-off runs at 941 ps against the specification's limits, with flat timing and the port
#      budget split at that period.
# Each step runs alone in its own make (-j1), and each chain's output is printed whole once it ends.
# Concurrent steps share no output folder.

.PHONY: signoff signoff-layouts signoff-chain-runs signoff-chain-layout signoff-chain-1062
G23 := GRADE=1200lp CORR_VIEW=routed
RELEASE_LAYOUTS := "GRADE=1200lp final-corr" "$(G23) final-top"
RELEASE_RUNS := "GRADE=1200lp signoff-corr" "$(G23) signoff-top" "$(G23) handoff-grade" "$(G23) handoff-fault-grade" \
  "$(G23) own-checks-grade" "$(G23) own-checks-fault-grade" "$(G23) power-classes" "$(G23) power-classes-fault" \
  "$(G23) idle-power-fault-grade" "$(G23) power-units" "$(G23) clock-gates" "$(G23) clock-trees" "$(G23) rtl-activity" \
  "$(G23) power-units-fault"
RELEASE_LAYOUT_CHECKS := "$(G23) flat-timing" "$(G23) flat-timing-fault" "$(G23) port-budgets" "$(G23) scan-shift-top" \
  "$(G23) scan-shift-fault-top" "$(G23) chain-ports-2.3" "$(G23) chain-ports-fault"
RELEASE_1062 := "$(G23) signoff-corr-1062" "$(G23) signoff-top-1062" "$(G23) flat-timing-1062" \
  "$(G23) flat-timing-fault-1062" "$(G23) port-budgets-1062"

define run_steps
	@status=0; \
	for step in $(1); do \
	  echo "==== make $$step ($$(date -u +%H:%M:%S))"; \
	  $(MAKE) --no-print-directory -j1 --no-keep-going SIGNOFF_RELEASE=--release $$step \
	    || { echo "==== make $$step FAILED"; status=1; }; \
	done; \
	exit $$status
endef

SIGNOFF_JOBS ?= 3
signoff:
	@$(MAKE) --no-print-directory -k -j$(SIGNOFF_JOBS) --output-sync=target signoff-chain-runs signoff-chain-layout \
	  signoff-chain-1062 && echo "==== make signoff: every step passed" || { echo "==== make signoff FAILED"; exit 1; }

signoff-layouts:
	$(call run_steps,$(RELEASE_LAYOUTS))
signoff-chain-runs: signoff-layouts
	$(call run_steps,$(RELEASE_RUNS))
signoff-chain-layout: signoff-layouts
	$(call run_steps,$(RELEASE_LAYOUT_CHECKS))
signoff-chain-1062: signoff-layouts
	$(call run_steps,$(RELEASE_1062))
