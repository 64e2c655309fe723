# Own checks of the targets that the sign-off does not measure, on the routed partition and top

.PHONY: own-checks own-checks-fault check-vt check-utilization check-channels check-ir check-port-clock

OWN_CHECKS_BUILD ?= build/own_checks
CORR_SIGNOFF ?= build/signoff/rim_corr
TOP_SIGNOFF ?= build/signoff/rim_top
SIGNOFF_CORR_REPORT = $(CORR_SIGNOFF)/report.json
SIGNOFF_TOP_REPORT = $(TOP_SIGNOFF)/report.json
PORT_CLOCK_CORNERS := ss tt ff
OWN_CHECKS_ENV = OWN_CHECKS_BUILD=$(OWN_CHECKS_BUILD) CORR_BUILD=$(FLAT_PARTITION) FLAT_TOP=$(FLAT_TOP) \
  CORR_NETLIST=$(NETLIST) CHECK_LEFS="$(SC_LEFS) $(MACRO_LEFS)" FLAT_RUN="$(FLAT_RUN)" \
  SIGNOFF_CORR_REPORT=$(SIGNOFF_CORR_REPORT) FLAT_SDC_SUFFIX=$(FLAT_SDC_SUFFIX) UTILIZATION_NETLIST=$(UTILIZATION_NETLIST)

# Every check runs, and the target fails if any of them failed.
own-checks:
	@status=0; \
	for check in check-vt check-utilization check-channels check-ir check-port-clock; do \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$check || status=1; \
	done; \
	exit $$status

check-vt:
	@mkdir -p $(OWN_CHECKS_BUILD)
	python3 scripts/check_vt_share.py $(FLAT_PARTITION)/final.v $(FLAT_TOP)/final.v | tee $(OWN_CHECKS_BUILD)/vt.log

# The outline is held against the netlist that sized it at RTL freeze, which is the partition's
# own for release 1.0 and release 1.0's for a grade on the same outline.
UTILIZATION_NETLIST ?= $(NETLIST)
check-utilization: $(UTILIZATION_NETLIST)
	@mkdir -p $(OWN_CHECKS_BUILD)
	python3 scripts/check_utilization.py $(if $(filter-out $(NETLIST),$(UTILIZATION_NETLIST)),--also $(NETLIST)) \
	  $(UTILIZATION_NETLIST) $(FLAT_PARTITION)/final.def $(SC_LEFS) $(MACRO_LEFS) \
	  | tee $(OWN_CHECKS_BUILD)/utilization.log

check-channels:
	@mkdir -p $(OWN_CHECKS_BUILD)
	python3 scripts/check_channels.py $(FLAT_TOP)/final.def $(FLAT_TOP)/abstract/rim_corr.lef \
	  | tee $(OWN_CHECKS_BUILD)/channels.log

check-ir:
	@mkdir -p $(OWN_CHECKS_BUILD)
	python3 scripts/check_ir_sum.py $(SIGNOFF_CORR_REPORT) $(SIGNOFF_TOP_REPORT) | tee $(OWN_CHECKS_BUILD)/ir.log

# One flat session for each corner, one after the other, each on one thread
check-port-clock:
	@mkdir -p $(OWN_CHECKS_BUILD)/port_clock
	@status=0; \
	for corner in $(PORT_CLOCK_CORNERS); do \
	  log=$(OWN_CHECKS_BUILD)/port_clock/$$corner.log; \
	  echo "port clock $$corner: log in $$log"; \
	  PORT_CLOCK_CORNER=$$corner PORT_CLOCK_BUILD=$(OWN_CHECKS_BUILD)/port_clock FLAT_PARTITION_DIR=$(FLAT_PARTITION) FLAT_SDC_SUFFIX=$(FLAT_SDC_SUFFIX) \
	    FLAT_TOP_DIR=$(FLAT_TOP) $(FLAT_RUN) scripts/port_clock.tcl > $$log 2>&1 || status=1; \
	  grep "^port clock" $$log || status=1; \
	done; \
	exit $$status

# Each check must fail on a bad copy of its input
own-checks-fault:
	$(OWN_CHECKS_ENV) scripts/own_checks_fault.sh
