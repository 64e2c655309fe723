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
	@{ sha256sum $(ECO_PATCHES) $$(find $(ECO_COPIED) -type f | sort); } | sha256sum > $@.new
	@if cmp -s $@.new $@ && test -d $(ECO_SRC); then rm $@.new; else mv $@.new $@; fi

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

$(ECO_TOP)/synth.stamp: $(ECO_SRC)/applied FORCE
	$(call top_stamp,$(ECO_TOP_RTL) $(TOP_CONSTRAINTS) $(ECO_BASE)/abstract/rim_corr_SS.lib tools/synth.tcl)

$(ECO_NETLIST): $(ECO_TOP)/synth.stamp
	@mkdir -p $(ECO_LOGS)
	@echo "eco-synth"
	@$(ECO_ENV) $(SYNTH_RUN) > $(ECO_LOGS)/synth.log 2>&1 || { tail -20 $(ECO_LOGS)/synth.log; exit 1; }
	@grep -h "FLOW-040" $(ECO_LOGS)/synth.log
