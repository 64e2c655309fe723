# Trial: STATUS.ERROR as a metal-only change on release 1.2's routed top (not released)

# Release 1.1's patches and eco/trial.patch go onto a copy of the RTL, benches, model and cases
# under TRIAL_SRC. The stage rewires spare cells of 1.2's top (TRIAL_BASE) into TRIAL_BUILD.
TRIAL_BUILD ?= build/trial
TRIAL_BASE ?= build/spare/top
TRIAL_CORR ?= build/spare/corr
TRIAL_CORR_SIGNOFF ?= build/signoff/rim_corr_spare
TRIAL_SRC := $(TRIAL_BUILD)/src
TRIAL_LOGS := $(TRIAL_BUILD)/logs
TRIAL_PATCHES = $(ECO_PATCHES) eco/trial.patch
TRIAL_TOP_RTL = $(patsubst %,$(TRIAL_SRC)/%,$(TOP_RTL))
TRIAL_NETLIST := $(TRIAL_BUILD)/synth/rim_top.v

.PHONY: trial-source trial-synth trial-top signoff-trial

# Patched copy, laid anew whenever a patch or a copied file changes
$(TRIAL_SRC).stamp: FORCE
	@mkdir -p $(dir $@)
	@tmp=$@.new.$$$$; { sha256sum $(TRIAL_PATCHES) $$(find $(ECO_COPIED) -type f | sort); } | sha256sum > $$tmp; \
	  if cmp -s $$tmp $@ && test -d $(TRIAL_SRC); then rm $$tmp; else mv $$tmp $@; fi

$(TRIAL_SRC)/applied: $(TRIAL_SRC).stamp
	rm -rf $(TRIAL_SRC) && mkdir -p $(TRIAL_SRC)/tests
	cp -r rtl tb model design.json $(TRIAL_SRC)/ && cp -r tests/cases $(TRIAL_SRC)/tests/
	for patch in $(TRIAL_PATCHES); do patch -d $(TRIAL_SRC) -p1 -s --no-backup-if-mismatch < $$patch; done
	sed -i -E 's#"(rtl|tb|model|tests/cases)/#"$(TRIAL_SRC)/\1/#; s#"tests/cases"#"$(TRIAL_SRC)/tests/cases"#' $(TRIAL_SRC)/design.json
	touch $@

trial-source: $(TRIAL_SRC)/applied

# Synthesis of the patched top with release 1.1's script and settings, on 1.2's partition view.
# This netlist is the sign-off's reference for equivalence.
trial-synth: $(TRIAL_NETLIST)

TRIAL_ENV = $(TOP_ENV) BLOCK_BUILD=$(TRIAL_BUILD) SYNTH_DIR=$(TRIAL_BUILD)/synth NETLIST=$(TRIAL_NETLIST) \
  RTL_FILES="$(TRIAL_TOP_RTL)" SYNTH_LIBS="$(CELL_LIBS) $(TRIAL_BASE)/abstract/rim_corr_SS.lib" \
  LIBS="$(CELL_LIBS) $(TRIAL_BASE)/abstract/rim_corr_SS.lib" MACRO_LEFS=$(TRIAL_BASE)/abstract/rim_corr.lef

$(TRIAL_BUILD)/synth.stamp: $(TRIAL_SRC)/applied $(TRIAL_BASE)/abstract/rim_corr_SS.lib FORCE
	$(call top_stamp,$(TRIAL_TOP_RTL) $(TOP_CONSTRAINTS) $(TRIAL_BASE)/abstract/rim_corr_SS.lib tools/synth.tcl)

$(TRIAL_NETLIST): $(TRIAL_BUILD)/synth.stamp
	@mkdir -p $(TRIAL_LOGS)
	@echo "trial-synth"
	@$(TRIAL_ENV) $(SYNTH_RUN) > $(TRIAL_LOGS)/synth.log 2>&1 || { tail -20 $(TRIAL_LOGS)/synth.log; exit 1; }
	@grep -h "FLOW-040" $(TRIAL_LOGS)/synth.log

# The trial stage on 1.2's final top, at the top's thread count
TRIAL_LAYOUT_ENV = $(TRIAL_ENV) FAST_LIBS="$(FAST_CELL_LIBS) $(TRIAL_BASE)/abstract/rim_corr_FF.lib" \
  ROUTING_LAYERS=M2-M7 TRIAL_BASE=$(TRIAL_BASE)

$(TRIAL_BUILD)/final.stamp: $(TRIAL_BASE)/final.odb $(TRIAL_BASE)/abstract/rim_corr_FF.lib FORCE
	$(call top_stamp,$(TRIAL_BASE)/final.odb $(TRIAL_BASE)/final.spef $(TRIAL_BASE)/abstract/rim_corr_FF.lib \
	  $(TOP_CONSTRAINTS) flow/lib/flow.tcl flow/rim_corr/corners.tcl flow/rim_top/clock_report.tcl flow/rim_top/trial.tcl)

$(TRIAL_BUILD)/final.odb: $(TRIAL_BUILD)/final.stamp
	@mkdir -p $(TRIAL_LOGS)
	@echo "trial-top"
	@$(TRIAL_LAYOUT_ENV) $(TOP_PNR_RUN) flow/rim_top/trial.tcl > $(TRIAL_LOGS)/trial.log 2>&1 \
	  || { tail -20 $(TRIAL_LOGS)/trial.log; rm -f $@; exit 1; }
	@mkdir -p $(TRIAL_BUILD)/abstract && cp -p $(TRIAL_BASE)/abstract/rim_corr* $(TRIAL_BUILD)/abstract/
	@grep -E "^trial (spare|nets|cells|paths|time)|^trial_final (setup|hold)" $(TRIAL_LOGS)/trial.log

# Routing by layer against the base, and the nets whose routing changed
$(TRIAL_BUILD)/trial.routing.txt: $(TRIAL_BUILD)/final.odb scripts/route_layers.py
	python3 scripts/route_layers.py $(TRIAL_BASE)/final.def $(TRIAL_BUILD)/final.def \
	  --nets $(TRIAL_BUILD)/trial.rerouted.txt > $@
	@cat $@

$(TRIAL_BUILD)/final.gds: $(TRIAL_BUILD)/final.odb $(TRIAL_CORR)/final.gds flow/rim_corr/stream.py
	@$(TRIAL_ENV) python3 flow/rim_corr/stream.py $(KLAYOUT_TECH) $(TRIAL_BUILD)/final.def $@ $(CELL_GDS) \
	  $(TRIAL_CORR)/final.gds > $(TRIAL_LOGS)/stream.log 2>&1 || { tail -20 $(TRIAL_LOGS)/stream.log; rm -f $@; exit 1; }
	@tail -1 $(TRIAL_LOGS)/stream.log

trial-top: $(TRIAL_BUILD)/final.gds $(TRIAL_BUILD)/trial.routing.txt

# Chain list of the trial: release 1.1's, with the chain that took the spare flop one longer, and
# the scan shift of every block chain through it
TRIAL_CHAINS ?= $(ECO_TOP)/eco.chains.txt

$(TRIAL_BUILD)/trial.chains.txt: $(TRIAL_BUILD)/final.odb $(TRIAL_CHAINS)
	awk 'FNR == NR { if (match($$0, /chain of [^ ]+ from [0-9]+ to [0-9]+ flops/)) { split(substr($$0, RSTART, RLENGTH), word, " "); \
	  longer[word[3]] = word[7] } next } ($$4 in longer) { $$3 = longer[$$4]; found++ } { print } \
	  END { if (found != length(longer)) exit 1 }' $(TRIAL_BUILD)/trial.hookups.txt $(TRIAL_CHAINS) > $@ || { rm -f $@; exit 1; }

.PHONY: scan-shift-trial
scan-shift-trial: $(TRIAL_BUILD)/trial.chains.txt
	scripts/scan_shift.sh $(TRIAL_BUILD)/final.v $(TRIAL_BUILD)/trial.chains.txt $(TRIAL_BUILD)/scan_shift \
	  $(TRIAL_CORR)/final.v $(SPARE_CORR_BASE)/6_scan_stitch.chains.txt

# Sign-off of the trial's logic and timing, with 1.2's partition views and the partition's own
# sign-off run
TRIAL_SIGNOFF ?= build/signoff/rim_top_trial
TRIAL_SIGNOFF_VARS = -D trial_src=$(TRIAL_SRC) -D top_build=$(TRIAL_BUILD) -D base_build=$(TRIAL_BASE) \
  -D corr_build=$(TRIAL_CORR) -D corr_signoff=$(TRIAL_CORR_SIGNOFF)/report.json

signoff-trial: $(TRIAL_NETLIST) $(TRIAL_BUILD)/final.gds
	env -u LIBS signoff run signoff/rim_top_trial.toml $(TRIAL_SIGNOFF_VARS) --only logic,timing \
	  --out $(TRIAL_SIGNOFF) -j $(TOP_THREADS)
