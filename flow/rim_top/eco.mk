# Release 1.1: the carrier tag as a functional ECO on release 1.0's routed top

# The patches in eco/ go onto a copy of the RTL, benches, model and cases under ECO_SRC. The
# ECO starts from 1.0's routed top (ECO_BASE) and writes its databases to ECO_BUILD.
ECO_BUILD ?= build/eco
ECO_SRC := $(ECO_BUILD)/src
ECO_BASE ?= $(FLAT_TOP)
ECO_TOP := $(ECO_BUILD)/top
ECO_LOGS := $(ECO_TOP)/logs
ECO_PATCHES := eco/rtl.patch $(wildcard eco/bench.patch)
ECO_COPIED := rtl tb model tests/cases design.json
ECO_TOP_RTL = $(patsubst %,$(ECO_SRC)/%,$(TOP_RTL))
ECO_NETLIST := $(ECO_TOP)/synth/rim_top.v

.PHONY: eco-source eco-synth eco-top

# Patched copy, laid anew whenever a patch or a copied file changes
$(ECO_SRC).stamp: FORCE
	@mkdir -p $(dir $@)
	@tmp=$@.new.$$$$; { sha256sum $(ECO_PATCHES) $$(find $(ECO_COPIED) -type f | sort); } | sha256sum > $$tmp; \
	  if cmp -s $$tmp $@ && test -d $(ECO_SRC); then rm $$tmp; else mv $$tmp $@; fi

$(ECO_SRC)/applied: $(ECO_SRC).stamp
	rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)/tests
	cp -r rtl tb model design.json $(ECO_SRC)/ && cp -r tests/cases $(ECO_SRC)/tests/
	for patch in $(ECO_PATCHES); do patch -d $(ECO_SRC) -p1 -s --no-backup-if-mismatch < $$patch; done
	sed -i -E 's#"(rtl|tb|model|tests/cases)/#"$(ECO_SRC)/\1/#; s#"tests/cases"#"$(ECO_SRC)/tests/cases"#' $(ECO_SRC)/design.json
	touch $@

eco-source: $(ECO_SRC)/applied

# Synthesis of the patched top with 1.0's script and partition view
eco-synth: $(ECO_NETLIST)

ECO_ENV = $(TOP_ENV) BLOCK_BUILD=$(ECO_TOP) SYNTH_DIR=$(ECO_TOP)/synth NETLIST=$(ECO_NETLIST) \
  RTL_FILES="$(ECO_TOP_RTL)" SYNTH_LIBS="$(CELL_LIBS) $(ECO_BASE)/abstract/rim_corr_SS.lib" \
  LIBS="$(CELL_LIBS) $(ECO_BASE)/abstract/rim_corr_SS.lib" MACRO_LEFS=$(ECO_BASE)/abstract/rim_corr.lef

# The ECO's base is 1.0's routed top, which make builds with CORR_VIEW=routed.
$(ECO_TOP)/synth.stamp: $(ECO_SRC)/applied $(ECO_BASE)/abstract/rim_corr_SS.lib FORCE
	$(call top_stamp,$(ECO_TOP_RTL) $(TOP_CONSTRAINTS) $(ECO_BASE)/abstract/rim_corr_SS.lib tools/synth.tcl)

$(ECO_NETLIST): $(ECO_TOP)/synth.stamp
	@mkdir -p $(ECO_LOGS)
	@echo "eco-synth"
	@$(ECO_ENV) $(SYNTH_RUN) > $(ECO_LOGS)/synth.log 2>&1 || { tail -20 $(ECO_LOGS)/synth.log; exit 1; }
	@grep -h "FLOW-040" $(ECO_LOGS)/synth.log

# Fan-in cones of the changed registers
# Release 1.0's registers whose next state the patch changes: the read data bits that CARRIER
# and the new ID reach, the slave error, which CARRIER's address now answers, and the report
# output bits 23:16, which carry the tag. The equivalence check of the sign-off finds any that
# this list misses.
ECO_CHANGED := u_regs.apb_prdata[[]?[]]$$_DFF_P_ u_regs.apb_pslverr$$_DFF_P_ \
  u_report.m_axis_tdata[[]1[6-9][]]$$_DFF_P_ u_report.m_axis_tdata[[]2[0-3][]]$$_DFF_P_
ECO_CONES := $(ECO_TOP)/eco_cones.tcl

$(ECO_CONES): $(ECO_NETLIST) $(ECO_BASE)/final.v flow/rim_top/eco_cones.py
	python3 flow/rim_top/eco_cones.py --netlist $(ECO_NETLIST) --released $(ECO_BASE)/final.v \
	  --lef $(SC_LEFS) $(ECO_BASE)/abstract/rim_corr.lef --changed $(foreach name,$(ECO_CHANGED),'$(name)') --output $@

# The ECO stage on 1.0's final top
ECO_LAYOUT_ENV = $(ECO_ENV) FAST_LIBS="$(FAST_CELL_LIBS) $(ECO_BASE)/abstract/rim_corr_FF.lib" ROUTING_LAYERS=M2-M7 \
  ECO_BASE=$(ECO_BASE) ECO_PATCH=$(ECO_CONES)

$(ECO_TOP)/final.stamp: $(ECO_CONES) $(ECO_BASE)/final.odb $(ECO_BASE)/abstract/rim_corr_FF.lib FORCE
	$(call top_stamp,$(ECO_CONES) $(ECO_BASE)/final.odb $(ECO_BASE)/final.spef $(ECO_BASE)/6_scan_stitch.chains.txt \
	  $(ECO_BASE)/abstract/rim_corr_FF.lib $(TOP_CONSTRAINTS) flow/lib/flow.tcl flow/lib/scan_order.tcl flow/rim_corr/corners.tcl \
	  flow/rim_top/clock_report.tcl flow/rim_top/scan_ports.tcl flow/rim_top/eco.tcl)

$(ECO_TOP)/final.odb: $(ECO_TOP)/final.stamp
	@mkdir -p $(ECO_LOGS)
	@echo "eco-top"
	@$(ECO_LAYOUT_ENV) $(LATE_PNR_RUN) flow/rim_top/eco.tcl > $(ECO_LOGS)/eco.log 2>&1 \
	  || { tail -20 $(ECO_LOGS)/eco.log; rm -f $@; exit 1; }
	@mkdir -p $(ECO_TOP)/abstract && cp -p $(ECO_BASE)/abstract/rim_corr* $(ECO_TOP)/abstract/
	@grep -E "^eco (cells|nets|time)|^final eco_final (setup|hold)" $(ECO_LOGS)/eco.log

$(ECO_TOP)/final.gds: $(ECO_TOP)/final.odb $(CORR_BUILD)/final.gds flow/rim_corr/stream.py
	@$(ECO_ENV) python3 flow/rim_corr/stream.py $(KLAYOUT_TECH) $(ECO_TOP)/final.def $@ $(CELL_GDS) $(CORR_BUILD)/final.gds \
	  > $(ECO_LOGS)/stream.log 2>&1 || { tail -20 $(ECO_LOGS)/stream.log; rm -f $@; exit 1; }
	@tail -1 $(ECO_LOGS)/stream.log

eco-top: $(ECO_TOP)/final.gds

# Sign-off of the ECO, which needs 1.0's partition sign-off run. The configuration must end
# with 1.0's feed points, and its [frozen] exceptions must be the cells that the ECO removed.
ECO_SIGNOFF ?= build/signoff/rim_top_eco
ECO_SIGNOFF_VARS = -D eco_src=$(ECO_SRC) -D top_build=$(ECO_TOP) -D base_build=$(ECO_BASE) \
  -D corr_build=$(CORR_BUILD) -D corr_signoff=$(CORR_SIGNOFF)/report.json

.PHONY: signoff-eco eco-check-config
eco-check-config: $(ECO_TOP)/final.odb
	@python3 -c "import sys; config = open('signoff/rim_top_eco.toml').read(); points = open('$(ECO_BASE)/2_grid.sources.toml').read(); \
	  sys.exit(0 if config.endswith(points) else 'signoff/rim_top_eco.toml: the feed points differ from $(ECO_BASE)/2_grid.sources.toml')"
	@python3 -c "import re, sys; config = open('signoff/rim_top_eco.toml').read(); \
	  listed = sorted(re.findall(r'\"([^\"]+)\"', config.split('except = [')[1].split(']')[0])); \
	  removed = sorted(open('$(ECO_TOP)/eco.removed.txt').read().split()); \
	  sys.exit(0 if listed == removed else 'signoff/rim_top_eco.toml: [frozen] except lists %d cells, the ECO removed %d' % (len(listed), len(removed)))"

signoff-eco: $(ECO_TOP)/final.gds $(CORR_BUILD)/final.gds eco-check-config
	env -u LIBS signoff run signoff/rim_top_eco.toml $(ECO_SIGNOFF_VARS) --out $(ECO_SIGNOFF) -j $(THREADS) \
	  $(SIGNOFF_RELEASE) $(SIGNOFF_FLAGS)

# Checks of the ECO's top with 1.0's partitions, each in folders of its own: flat timing, the
# own checks and the scan shift of every block chain, with their fault runs
ECO_CHECK_VARS := FLAT_TOP=$(ECO_TOP) FLAT_BUILD=$(ECO_BUILD)/flat OWN_CHECKS_BUILD=$(ECO_BUILD)/own_checks \
  TOP_SIGNOFF=$(ECO_SIGNOFF)

.PHONY: flat-timing-eco flat-timing-fault-eco own-checks-eco own-checks-fault-eco scan-shift-eco scan-shift-fault-eco
flat-timing-eco flat-timing-fault-eco own-checks-eco own-checks-fault-eco: $(ECO_TOP)/final.odb
	$(MAKE) --no-print-directory $(ECO_CHECK_VARS) $(patsubst %-eco,%,$@)

scan-shift-eco: $(ECO_TOP)/final.odb
	$(TOP_SCAN_LOCK) scripts/scan_shift.sh $(ECO_TOP)/final.v $(ECO_TOP)/eco.chains.txt $(ECO_BUILD)/scan_shift/final \
	  $(CORR_BUILD)/final.v $(CORR_BUILD)/6_scan_stitch.chains.txt
scan-shift-fault-eco: $(ECO_TOP)/final.odb
	SCAN_FAULT_BUILD=$(ECO_BUILD)/scan_shift/fault $(TOP_SCAN_LOCK) scripts/scan_shift_fault.sh $(ECO_TOP)/final.v $(ECO_TOP)/eco.chains.txt \
	  $(CORR_BUILD)/final.v $(CORR_BUILD)/6_scan_stitch.chains.txt

# Hand-off views of release 1.1 from the ECO's database. Its LEF, pin order and partition views
# must equal 1.0's, and the comparison must fail on a changed copy.
ECO_HANDOFF ?= $(ECO_BUILD)/handoff/rim_top
RELEASED_HANDOFF ?= $(HANDOFF)
ECO_HANDOFF_VARS = HANDOFF=$(ECO_HANDOFF) HANDOFF_TOP=$(ECO_TOP) HANDOFF_TOP_SIGNOFF=$(ECO_SIGNOFF)/report.json \
  HANDOFF_RTL="$(patsubst rtl/%,$(ECO_SRC)/rtl/%,$(HANDOFF_RTL))" HANDOFF_TOP_RUN=$(ECO_RUN) \
  HANDOFF_TOP_SIGNOFF_RUN=$(ECO_SIGNOFF_RUN)
ECO_RUN ?= eco-r1
ECO_SIGNOFF_RUN ?= eco-s1
ECO_SAME_VIEWS := rim_top.lef rim_top_pins.csv rim_corr_pins.csv rim_corr.gds rim_corr.spef rim_corr_budgets.csv

.PHONY: handoff-eco handoff-fault-eco
handoff-eco: $(ECO_TOP)/final.gds
	$(MAKE) --no-print-directory $(ECO_HANDOFF_VARS) handoff
	python3 flow/handoff/compare_release.py --released $(RELEASED_HANDOFF) --release $(ECO_HANDOFF) $(ECO_SAME_VIEWS)

handoff-fault-eco: handoff-eco
	$(MAKE) --no-print-directory $(ECO_HANDOFF_VARS) handoff-fault
	python3 flow/handoff/compare_release.py --fault --released $(RELEASED_HANDOFF) --release $(ECO_HANDOFF) $(ECO_SAME_VIEWS)

# Map of the ECO: cells added in red, removed in blue
.PHONY: image-eco
image-eco: $(ECO_TOP)/final.odb
	@mkdir -p $(IMAGES)
	python3 scripts/eco_map.py --released $(ECO_BASE)/final.def --eco $(ECO_TOP)/final.def \
	  --lef $(ECO_BASE)/abstract/rim_corr.lef --note "Hinsdale-RIM release 1.1 ECO on the top, run $(ECO_RUN)" \
	  $(IMAGES)/rim_top_eco.png
