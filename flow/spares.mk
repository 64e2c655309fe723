# Release 1.2: spare-cell clusters at both levels, as ECOs on the released layouts

# The partition's clusters go onto release 1.0's routed partition, the top's onto release 1.1's
# final top with the partition views written from the partition's spare database.
SPARE_BUILD ?= build/spare
SPARE_CORR := $(SPARE_BUILD)/corr
SPARE_TOP := $(SPARE_BUILD)/top
SPARE_CORR_BASE ?= $(CORR_BUILD)
SPARE_TOP_BASE ?= $(ECO_TOP)
SPARE_CORR_LIMIT := 30
SPARE_TOP_LIMIT := 40

.PHONY: spares-corr spares-top views-spare check-released check-released-fault

# Starts of release 1.2
# Release 1.0's routed partition (corr-r4) and release 1.1's final top (eco-r1) must be rebuilt
# byte for byte, as their release runs signed them off.
RELEASED_SUMS := runs/released.sha256

check-released: $(SPARE_CORR_BASE)/final.odb $(SPARE_TOP_BASE)/final.odb
	grep -E '  ($(SPARE_CORR_BASE)|$(SPARE_TOP_BASE))/final' $(RELEASED_SUMS) | sha256sum --check --strict

# Releases 1.2 and 2.0 are rebuilt too, each in its own folders, and every sum must hold.
RELEASED_LATER := $(SPARE_CORR)/final.def $(SPARE_CORR)/final.v $(SPARE_TOP)/final.def $(SPARE_TOP)/final.v \
  build/g1200/rim_corr/final.def build/g1200/rim_corr/final.v build/g1200/route_top/final.def build/g1200/route_top/final.v
.PHONY: check-released-all check-released-all-fault
check-released-all:
	$(MAKE) --no-print-directory GRADE= CORR_VIEW=routed $(SPARE_CORR)/final.odb $(SPARE_TOP)/final.odb
	$(MAKE) --no-print-directory GRADE=1200 CORR_VIEW=routed final-corr final-top
	@for file in $(RELEASED_LATER); do grep -q "  $$file$$" $(RELEASED_SUMS) || { echo "$$file has no sum"; exit 1; }; done
	sha256sum --check --strict $(RELEASED_SUMS)

check-released-all-fault: check-released-all
	@mkdir -p $(SPARE_BUILD)/released_fault
	@sed '1 s/$$/ /' build/g1200/route_top/final.def > $(SPARE_BUILD)/released_fault/top.def
	@grep '  build/g1200/route_top/final.def$$' $(RELEASED_SUMS) \
	  | sed 's#  build/g1200/route_top/final.def#  $(SPARE_BUILD)/released_fault/top.def#' > $(SPARE_BUILD)/released_fault/top.sums
	@if sha256sum --check --strict $(SPARE_BUILD)/released_fault/top.sums; then \
	  echo "check-released-all passed a changed copy of release 2.0's top DEF"; exit 1; fi
	@echo "check-released-all: a changed copy fails as it must"

check-released-fault: $(SPARE_CORR_BASE)/final.odb
	@mkdir -p $(SPARE_BUILD)/released_fault
	@sed '1 s/$$/ /' $(SPARE_CORR_BASE)/final.def > $(SPARE_BUILD)/released_fault/final.def
	@sed 's#  $(SPARE_CORR_BASE)/final.def#  $(SPARE_BUILD)/released_fault/final.def#' $(RELEASED_SUMS) \
	  | grep released_fault > $(SPARE_BUILD)/released_fault/sums
	@if sha256sum --check --strict $(SPARE_BUILD)/released_fault/sums; then \
	  echo "check-released passed a changed copy of the partition's DEF"; exit 1; fi
	@echo "check-released: a changed copy fails as it must"

# Partition
$(SPARE_CORR)/final.stamp: $(SPARE_CORR_BASE)/final.odb FORCE
	$(call stamp,$(SPARE_CORR_BASE)/final.def $(SPARE_CORR_BASE)/final.spef $(CORR_CONSTRAINTS) $(FAST_LIBS) \
	  flow/lib/flow.tcl flow/lib/spares.tcl flow/lib/spare_plan.py flow/rim_corr/corners.tcl flow/rim_corr/spares.tcl)

$(SPARE_CORR)/final.odb: $(SPARE_CORR)/final.stamp
	@mkdir -p $(SPARE_CORR)/logs
	@echo "spares-corr"
	@python3 flow/lib/spare_plan.py $(SPARE_CORR_BASE)/final.def --lef $(SC_LEFS) --limit $(SPARE_CORR_LIMIT) \
	  --min-clusters 9 -o $(SPARE_CORR)/plan.txt
	@BLOCK_BUILD=$(SPARE_CORR) SPARE_BASE=$(SPARE_CORR_BASE) SPARE_PLAN=$(SPARE_CORR)/plan.txt \
	  $(LATE_PNR_RUN) flow/rim_corr/spares.tcl > $(SPARE_CORR)/logs/spares.log 2>&1 \
	  || { tail -20 $(SPARE_CORR)/logs/spares.log; rm -f $@; exit 1; }
	@grep -E "^spare (cells|tie|time)|^spare_final (setup|hold)" $(SPARE_CORR)/logs/spares.log

$(SPARE_CORR)/final.gds: $(SPARE_CORR)/final.odb flow/rim_corr/stream.py
	@python3 flow/rim_corr/stream.py $(KLAYOUT_TECH) $(SPARE_CORR)/final.def $@ $(CELL_GDS) \
	  > $(SPARE_CORR)/logs/stream.log 2>&1 || { tail -20 $(SPARE_CORR)/logs/stream.log; rm -f $@; exit 1; }
	@tail -1 $(SPARE_CORR)/logs/stream.log

spares-corr: $(SPARE_CORR)/final.gds

# Partition views of release 1.2, one session a corner, as for release 1.0
SPARE_VIEWS := $(SPARE_CORR)/abstract

$(SPARE_VIEWS).stamp: $(SPARE_CORR)/final.odb FORCE
	$(call top_stamp,$(SPARE_CORR)/final.def $(SPARE_CORR)/final.spef $(CORR_CONSTRAINTS) flow/lib/flow.tcl \
	  flow/rim_top/abstract_routed.tcl)

$(SPARE_VIEWS)/rim_corr_%.lib: $(SPARE_VIEWS).stamp
	@mkdir -p $(SPARE_CORR)/logs
	@echo "views-spare: $*"
	@ABSTRACT_DIR=$(SPARE_VIEWS) CORNER=$* LEF_CORNER=SS CORR_ROUTED=$(SPARE_CORR)/final.odb CORR_SDC=$(CORR_SDC) \
	  LIBS="$(call corner_libs,$*)" $(TOP_PNR_RUN) flow/rim_top/abstract_routed.tcl > $(SPARE_CORR)/logs/abstract_$*.log 2>&1 \
	  || { tail -20 $(SPARE_CORR)/logs/abstract_$*.log; rm -f $@; exit 1; }

$(SPARE_VIEWS)/rim_corr.lef: $(SPARE_VIEWS)/rim_corr_SS.lib
	@test -f $@

SPARE_VIEW_FILES := $(SPARE_VIEWS)/rim_corr.lef $(foreach corner,$(CORNERS),$(SPARE_VIEWS)/rim_corr_$(corner).lib)
views-spare: $(SPARE_VIEW_FILES)

# Top
SPARE_TOP_ENV = $(ECO_ENV) BLOCK_BUILD=$(SPARE_TOP) LIBS="$(CELL_LIBS) $(SPARE_VIEWS)/rim_corr_SS.lib" \
  FAST_LIBS="$(FAST_CELL_LIBS) $(SPARE_VIEWS)/rim_corr_FF.lib" MACRO_LEFS=$(SPARE_VIEWS)/rim_corr.lef \
  ROUTING_LAYERS=M2-M7 SPARE_BASE=$(SPARE_TOP_BASE) SPARE_PLAN=$(SPARE_TOP)/plan.txt

$(SPARE_TOP)/final.stamp: $(SPARE_TOP_BASE)/final.odb $(SPARE_VIEW_FILES) FORCE
	$(call top_stamp,$(SPARE_TOP_BASE)/final.def $(SPARE_TOP_BASE)/final.spef $(SPARE_VIEWS)/rim_corr_SS.lib \
	  $(SPARE_VIEWS)/rim_corr_FF.lib $(TOP_CONSTRAINTS) flow/lib/flow.tcl flow/lib/spares.tcl flow/lib/spare_plan.py \
	  flow/rim_corr/corners.tcl flow/rim_top/clock_report.tcl flow/rim_top/spares.tcl)

$(SPARE_TOP)/final.odb: $(SPARE_TOP)/final.stamp
	@mkdir -p $(SPARE_TOP)/logs
	@echo "spares-top"
	@python3 flow/lib/spare_plan.py $(SPARE_TOP_BASE)/final.def --lef $(SC_LEFS) --limit $(SPARE_TOP_LIMIT) \
	  --min-clusters 12 --beside u_regs. u_report. -o $(SPARE_TOP)/plan.txt
	@$(SPARE_TOP_ENV) $(LATE_PNR_RUN) flow/rim_top/spares.tcl > $(SPARE_TOP)/logs/spares.log 2>&1 \
	  || { tail -20 $(SPARE_TOP)/logs/spares.log; rm -f $@; exit 1; }
	@mkdir -p $(SPARE_TOP)/abstract && cp -p $(SPARE_VIEWS)/rim_corr* $(SPARE_TOP)/abstract/
	@grep -E "^spare (cells|tie|time)|^spare_final (setup|hold)" $(SPARE_TOP)/logs/spares.log

$(SPARE_TOP)/final.gds: $(SPARE_TOP)/final.odb $(SPARE_CORR)/final.gds flow/rim_corr/stream.py
	@$(SPARE_TOP_ENV) python3 flow/rim_corr/stream.py $(KLAYOUT_TECH) $(SPARE_TOP)/final.def $@ $(CELL_GDS) \
	  $(SPARE_CORR)/final.gds > $(SPARE_TOP)/logs/stream.log 2>&1 || { tail -20 $(SPARE_TOP)/logs/stream.log; rm -f $@; exit 1; }
	@tail -1 $(SPARE_TOP)/logs/stream.log

spares-top: $(SPARE_TOP)/final.gds

# Sign-off of both levels. The top's configuration must end with 1.0's feed points.
SPARE_CORR_SIGNOFF ?= build/signoff/rim_corr_spare
SPARE_TOP_SIGNOFF ?= build/signoff/rim_top_spare

.PHONY: signoff-corr-spare signoff-top-spare spare-check-config
signoff-corr-spare: $(SPARE_CORR)/final.gds
	env -u LIBS signoff run signoff/rim_corr_spare.toml -D build=$(SPARE_CORR) -D base_build=$(SPARE_CORR_BASE) \
	  --out $(SPARE_CORR_SIGNOFF) -j $(THREADS) $(SIGNOFF_RELEASE) $(SIGNOFF_FLAGS)

spare-check-config:
	@python3 -c "import sys; config = open('signoff/rim_top_spare.toml').read(); points = open('$(FLAT_TOP)/2_grid.sources.toml').read(); \
	  sys.exit(0 if config.endswith(points) else 'signoff/rim_top_spare.toml: the feed points differ from $(FLAT_TOP)/2_grid.sources.toml')"

signoff-top-spare: $(SPARE_TOP)/final.gds eco-source spare-check-config
	env -u LIBS signoff run signoff/rim_top_spare.toml -D eco_src=$(ECO_SRC) -D top_build=$(SPARE_TOP) \
	  -D base_build=$(SPARE_TOP_BASE) -D corr_build=$(SPARE_CORR) -D corr_signoff=$(SPARE_CORR_SIGNOFF)/report.json \
	  --out $(SPARE_TOP_SIGNOFF) -j $(THREADS) $(SIGNOFF_RELEASE) $(SIGNOFF_FLAGS)

# Checks of release 1.2 in folders of their own: flat timing, the own checks and the scan shift
# of every chain of both levels, with their fault runs
SPARE_CHECK_VARS := FLAT_TOP=$(SPARE_TOP) FLAT_PARTITION=$(SPARE_CORR) FLAT_BUILD=$(SPARE_BUILD)/flat \
  OWN_CHECKS_BUILD=$(SPARE_BUILD)/own_checks CORR_SIGNOFF=$(SPARE_CORR_SIGNOFF) TOP_SIGNOFF=$(SPARE_TOP_SIGNOFF)

.PHONY: flat-timing-spare flat-timing-fault-spare own-checks-spare own-checks-fault-spare \
  scan-shift-corr-spare scan-shift-fault-corr-spare scan-shift-spare scan-shift-fault-spare
flat-timing-spare flat-timing-fault-spare: $(SPARE_TOP)/final.odb
	$(MAKE) --no-print-directory $(SPARE_CHECK_VARS) $(patsubst %-spare,%,$@)

own-checks-spare: $(SPARE_TOP)/final.odb
	@status=0; \
	$(MAKE) --no-print-directory $(SPARE_CHECK_VARS) own-checks || status=1; \
	$(MAKE) --no-print-directory check-spares-corr check-spares-top || status=1; \
	exit $$status

own-checks-fault-spare: $(SPARE_TOP)/final.odb
	@status=0; \
	$(MAKE) --no-print-directory $(SPARE_CHECK_VARS) own-checks-fault || status=1; \
	$(MAKE) --no-print-directory check-spares-fault || status=1; \
	exit $$status

# Spares sit outside the chains, so the released chain lists hold.
scan-shift-corr-spare: $(SPARE_CORR)/final.odb
	scripts/scan_shift.sh $(SPARE_CORR)/final.v $(SPARE_CORR_BASE)/6_scan_stitch.chains.txt $(SPARE_BUILD)/scan_shift_corr/final
scan-shift-fault-corr-spare: $(SPARE_CORR)/final.odb
	SCAN_FAULT_BUILD=$(SPARE_BUILD)/scan_shift_corr/fault scripts/scan_shift_fault.sh $(SPARE_CORR)/final.v \
	  $(SPARE_CORR_BASE)/6_scan_stitch.chains.txt

scan-shift-spare: $(SPARE_TOP)/final.odb
	$(TOP_SCAN_LOCK) scripts/scan_shift.sh $(SPARE_TOP)/final.v $(SPARE_TOP_BASE)/eco.chains.txt $(SPARE_BUILD)/scan_shift/final \
	  $(SPARE_CORR)/final.v $(SPARE_CORR_BASE)/6_scan_stitch.chains.txt
scan-shift-fault-spare: $(SPARE_TOP)/final.odb
	SCAN_FAULT_BUILD=$(SPARE_BUILD)/scan_shift/fault $(TOP_SCAN_LOCK) scripts/scan_shift_fault.sh $(SPARE_TOP)/final.v $(SPARE_TOP_BASE)/eco.chains.txt \
	  $(SPARE_CORR)/final.v $(SPARE_CORR_BASE)/6_scan_stitch.chains.txt

# Hand-off views of release 1.2. Its LEF, pin orders and port budgets must equal 1.0's, and the
# comparison must fail on a changed copy.
SPARE_HANDOFF ?= $(SPARE_BUILD)/handoff/rim_top
SPARE_TOP_RUN ?= spare-top-r1
SPARE_CORR_RUN ?= spare-corr-r1
SPARE_TOP_SIGNOFF_RUN ?= spare-top-s1
SPARE_CORR_SIGNOFF_RUN ?= spare-corr-s1
SPARE_HANDOFF_VARS = HANDOFF=$(SPARE_HANDOFF) HANDOFF_TOP=$(SPARE_TOP) HANDOFF_PARTITION=$(SPARE_CORR) \
  HANDOFF_TOP_SIGNOFF=$(SPARE_TOP_SIGNOFF)/report.json HANDOFF_CORR_SIGNOFF=$(SPARE_CORR_SIGNOFF)/report.json \
  HANDOFF_RTL="$(patsubst rtl/%,$(ECO_SRC)/rtl/%,$(HANDOFF_RTL))" HANDOFF_TOP_RUN=$(SPARE_TOP_RUN) \
  HANDOFF_CORR_RUN=$(SPARE_CORR_RUN) HANDOFF_TOP_SIGNOFF_RUN=$(SPARE_TOP_SIGNOFF_RUN) \
  HANDOFF_CORR_SIGNOFF_RUN=$(SPARE_CORR_SIGNOFF_RUN)
SPARE_SAME_VIEWS := rim_top.lef rim_top_pins.csv rim_corr_pins.csv rim_corr_budgets.csv

.PHONY: handoff-spare handoff-fault-spare
RELEASED_SAME_VIEWS := $(foreach view,$(SPARE_SAME_VIEWS),$(RELEASED_HANDOFF)/$(view))

handoff-spare: $(SPARE_TOP)/final.gds eco-source
	$(MAKE) --no-print-directory $(RELEASED_SAME_VIEWS)
	$(MAKE) --no-print-directory $(SPARE_HANDOFF_VARS) handoff
	python3 flow/handoff/compare_release.py --released $(RELEASED_HANDOFF) --release $(SPARE_HANDOFF) $(SPARE_SAME_VIEWS)
	cmp $(SPARE_VIEWS)/rim_corr.lef $(FLAT_TOP)/abstract/rim_corr.lef && echo "partition LEF: equal to release 1.0's"
	$(MAKE) --no-print-directory SPARE_CHECKS=$(SPARE_HANDOFF) SPARE_CORR_DEF=$(SPARE_CORR)/final.def \
	  SPARE_TOP_DEF=$(SPARE_TOP)/final.def spare-lists

handoff-fault-spare: handoff-spare
	$(MAKE) --no-print-directory $(SPARE_HANDOFF_VARS) handoff-fault
	python3 flow/handoff/compare_release.py --fault --released $(RELEASED_HANDOFF) --release $(SPARE_HANDOFF) $(SPARE_SAME_VIEWS)

# Power by class of release 1.2, every SRAM counted once
.PHONY: power-classes-spare power-classes-fault-spare
power-classes-spare power-classes-fault-spare:
	$(MAKE) --no-print-directory POWER_CORR_SIGNOFF=$(SPARE_CORR_SIGNOFF) POWER_TOP_SIGNOFF=$(SPARE_TOP_SIGNOFF) \
	  POWER_BUILD=$(SPARE_BUILD)/power $(patsubst %-spare,%,$@)
