# Releases 2.0 and 2.3, the 1.2 GHz grade: sources (the variables are in flow/grade_vars.mk)

ifneq ($(filter 1200 1200lp,$(GRADE)),)
.PHONY: grade-source

# Release 1.1's patched copy with the grade's files laid over it; the design descriptions get
# the grade's period. Laid anew whenever a patch, a copied file or a grade file changes.
$(GRADE_SRC).stamp: $(ECO_SRC)/applied FORCE
	@mkdir -p $(dir $@)
	@tmp=$@.new.$$$$; { sha256sum $$(find $(ECO_SRC) designs -type f | sort) $(sort $(wildcard $(addsuffix /*.sv,$(GRADE_OVERLAYS)))) flow/grade.mk; } \
	  | sha256sum > $$tmp; if cmp -s $$tmp $@ && test -d $(GRADE_SRC); then rm $$tmp; else mv $$tmp $@; fi

GRADE_PERIOD_EDITS := -e 's,"(period|target)_ns": 0\.941,"\1_ns": 0.833,'

$(GRADE_SRC)/applied: $(GRADE_SRC).stamp
	rm -rf $(GRADE_SRC) && mkdir -p $(GRADE_SRC)/designs
	cp -r $(ECO_SRC)/rtl $(ECO_SRC)/tb $(ECO_SRC)/model $(ECO_SRC)/tests $(GRADE_SRC)/
	for overlay in $(GRADE_OVERLAYS); do if compgen -G "$$overlay/*.sv" > /dev/null; then cp $$overlay/*.sv $(GRADE_SRC)/rtl/; fi; done
	sed -E -e 's#"$(ECO_SRC)/#"$(GRADE_SRC)/#' $(GRADE_PERIOD_EDITS) \
	  -e 's#constraints/rim_top_func\.sdc#constraints/rim_top_func_1200.sdc#' $(ECO_SRC)/design.json > $(GRADE_SRC)/design.json
	sed -E -e 's#"(rtl|tb|model|tests/cases)/#"$(GRADE_SRC)/\1/#' -e 's#"tests/cases"#"$(GRADE_SRC)/tests/cases"#' $(GRADE_PERIOD_EDITS) \
	  -e 's#constraints/rim_corr_func\.sdc#constraints/rim_corr_func_$(GRADE).sdc#' designs/rim_corr.json > $(GRADE_SRC)/designs/rim_corr.json
	grep -q '"period_ns": 0.833' $(GRADE_SRC)/design.json && grep -q '"period_ns": 0.833' $(GRADE_SRC)/designs/rim_corr.json
	touch $@

grade-source: $(GRADE_SRC)/applied

# Release 1.0's synthesized partition, which sized the outline that the grade keeps
$(UTILIZATION_NETLIST): FORCE
	$(MAKE) --no-print-directory GRADE= synth-corr

# Release 1.0's pin plan, written from its routed top (make CORR_VIEW=routed final-top) and kept in
# the repository, so that the grade needs no build of release 1.0
.PHONY: pin-plan-1.0
pin-plan-1.0:
	python3 scripts/pin_plan.py build/route_top/final.def $(PIN_PLAN)

# Outline, pins and pin order
# The grade's block LEF and pin orders and its partition LEF must equal release 1.0's. The sums are
# taken once from release 1.0's hand-off folder and routed partition views, and kept in runs/.
VIEWS_1_0_SUMS := runs/views_1.0.sha256
SAME_VIEWS = rim_top.lef=$(HANDOFF)/rim_top.lef rim_top_pins.csv=$(HANDOFF)/rim_top_pins.csv \
  rim_corr_pins.csv=$(HANDOFF)/rim_corr_pins.csv rim_corr.lef=$(FLAT_TOP)/abstract/rim_corr.lef
.PHONY: views-1.0-sums check-same-views check-same-views-fault
views-1.0-sums:
	{ echo "# SHA-256 of release 1.0's views that the 1.2 GHz grade must equal, written by make views-1.0-sums from"; \
	  echo "# release 1.0's hand-off (make CORR_VIEW=routed handoff) and routed partition views; do not edit"; \
	  for view in rim_top.lef rim_top_pins.csv rim_corr_pins.csv; do \
	    echo "$$(sha256sum build/handoff/rim_top/$$view | cut -d' ' -f1)  $$view"; done; \
	  echo "$$(sha256sum build/route_top/abstract/rim_corr.lef | cut -d' ' -f1)  rim_corr.lef"; } > $(VIEWS_1_0_SUMS)

check-same-views: $(HANDOFF)/README.rst
	python3 scripts/check_same_views.py --sums $(VIEWS_1_0_SUMS) $(SAME_VIEWS)

check-same-views-fault: $(HANDOFF)/README.rst
	python3 scripts/check_same_views.py --fault --sums $(VIEWS_1_0_SUMS) $(SAME_VIEWS)

# Checks of the grade beyond release 1.0's own checks: the spare clusters' reach and the views that
# must equal release 1.0's, each with its fault run
.PHONY: own-checks-grade own-checks-fault-grade handoff-grade handoff-fault-grade spare-maps-grade spare-lists-doc-grade
own-checks-grade: $(TOP_BUILD)/final.odb
	@status=0; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	$(MAKE) --no-print-directory check-spares-corr-grade check-spares-top-grade || status=1; \
	$(MAKE) --no-print-directory check-same-views || status=1; \
	exit $$status

own-checks-fault-grade: $(TOP_BUILD)/final.odb
	@status=0; \
	$(MAKE) --no-print-directory own-checks-fault || status=1; \
	$(MAKE) --no-print-directory check-spares-fault-corr-grade check-spares-fault-top-grade || status=1; \
	$(MAKE) --no-print-directory check-same-views-fault || status=1; \
	exit $$status

# Hand-off views with the spare lists and maps of both levels, and a copy of the power by class in
# its power/ folder (the fault runs stay in POWER_BUILD)
GRADE_SPARE_VARS = SPARE_CORR_DEF=$(CORR_BUILD)/final.def SPARE_TOP_DEF=$(TOP_BUILD)/final.def \
  SPARE_CORR_ABSTRACT=$(TOP_BUILD)/abstract/rim_corr.lef
handoff-grade: $(TOP_BUILD)/final.gds
	$(MAKE) --no-print-directory handoff
	$(MAKE) --no-print-directory $(GRADE_SPARE_VARS) SPARE_CHECKS=$(HANDOFF) spare-lists
	$(MAKE) --no-print-directory IMAGES=$(HANDOFF) spare-maps-grade
	$(MAKE) --no-print-directory power-classes
	mkdir -p $(HANDOFF)/power && cp $(POWER_BUILD)/*.txt $(POWER_BUILD)/*.csv $(HANDOFF)/power/
ifeq ($(GRADE),1200lp)
	$(MAKE) --no-print-directory idle-power-grade
	cp $(GRADE_IDLE)/classes/idle.txt $(HANDOFF)/power/between_occasions.txt
	cp $(GRADE_IDLE)/classes/idle.csv $(HANDOFF)/power/between_occasions.csv
	cp $(GRADE_IDLE)/slot_energy.txt $(GRADE_IDLE)/floor/floor.txt $(HANDOFF)/power/
endif

# Power between occasions, the clock-stopped floor and the slot energy of the grade's final
# databases, beside its sign-off runs of the workload
GRADE_IDLE := $(GRADE_BUILD)/idle
GRADE_IDLE_VARS = IDLE_BUILD=$(GRADE_IDLE) IDLE_SRC=$(GRADE_SRC) IDLE_CORR_BUILD=$(CORR_BUILD) \
  IDLE_TOP_BUILD=$(GRADE_BUILD)/route_top IDLE_CORR_WORKLOAD=$(CORR_SIGNOFF) IDLE_TOP_WORKLOAD=$(TOP_SIGNOFF) \
  IDLE_CORR_LIMITS=$(POWER_CORR_LIMITS) IDLE_TOP_LIMITS=$(POWER_TOP_LIMITS)
.PHONY: idle-power-grade idle-power-fault-grade
idle-power-grade:
	$(MAKE) --no-print-directory $(GRADE_IDLE_VARS) idle-bench idle-power idle-floor

idle-power-fault-grade:
	$(MAKE) --no-print-directory $(GRADE_IDLE_VARS) idle-power-fault

handoff-fault-grade: handoff-grade
	$(MAKE) --no-print-directory handoff-fault

# Copies of the grade's spare lists for the documents
spare-lists-doc-grade: handoff-grade
	$(MAKE) --no-print-directory $(GRADE_SPARE_VARS) SPARE_CHECKS=$(HANDOFF) SPARE_DOC=doc/spares/1200 \
	  SPARE_CORR_RUN=$(HANDOFF_CORR_RUN) SPARE_TOP_RUN=$(HANDOFF_TOP_RUN) spare-lists-doc

spare-maps-grade: $(TOP_BUILD)/final.odb
	$(MAKE) --no-print-directory $(GRADE_SPARE_VARS) SPARE_IMAGES=$(IMAGES) SPARE_NOTE="Hinsdale-RIM release $(GRADE_RELEASE)" \
	  SPARE_MAP_FLAGS="--reach-to logic" \
	  SPARE_CORR_RUN=$(HANDOFF_CORR_RUN) SPARE_TOP_RUN=$(HANDOFF_TOP_RUN) spare-maps

# Each synthesis reads the grade's sources.
$(SYNTH_DIR).stamp $(TOP_BUILD)/synth.stamp: $(GRADE_SRC)/applied
endif

# Setup slack of every endpoint at the slow corner, counted by class (scripts/endpoint_classes.py):
# make GRADE=1200 endpoint-classes ENDPOINT_STAGE=7_place|final
ENDPOINT_STAGE ?= 7_place
ENDPOINT_BUILD := $(GRADE_BUILD)/endpoints
.PHONY: endpoint-classes
endpoint-classes: $(CORR_BUILD)/$(ENDPOINT_STAGE).odb $(TOP_BUILD)/$(ENDPOINT_STAGE).odb scripts/endpoint_slack.tcl scripts/endpoint_classes.py
	@mkdir -p $(ENDPOINT_BUILD)
	ENDPOINT_STAGE=$(ENDPOINT_STAGE) ENDPOINT_OUT=$(ENDPOINT_BUILD)/rim_corr_$(ENDPOINT_STAGE).tsv \
	  $(PNR_RUN) scripts/endpoint_slack.tcl > $(ENDPOINT_BUILD)/rim_corr_$(ENDPOINT_STAGE).log 2>&1 \
	  || { tail -20 $(ENDPOINT_BUILD)/rim_corr_$(ENDPOINT_STAGE).log; exit 1; }
	$(TOP_LATE_ENV) ENDPOINT_STAGE=$(ENDPOINT_STAGE) ENDPOINT_OUT=$(ENDPOINT_BUILD)/rim_top_$(ENDPOINT_STAGE).tsv \
	  $(TOP_PNR_RUN) scripts/endpoint_slack.tcl > $(ENDPOINT_BUILD)/rim_top_$(ENDPOINT_STAGE).log 2>&1 \
	  || { tail -20 $(ENDPOINT_BUILD)/rim_top_$(ENDPOINT_STAGE).log; exit 1; }
	python3 scripts/endpoint_classes.py --period 833 $(ENDPOINT_BUILD)/rim_corr_$(ENDPOINT_STAGE).tsv \
	  $(ENDPOINT_BUILD)/rim_top_$(ENDPOINT_STAGE).tsv | tee $(ENDPOINT_BUILD)/classes_$(ENDPOINT_STAGE).txt
include flow/grade_spares.mk
