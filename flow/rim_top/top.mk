# Block top rim_top: abstract of the partition, synthesis and layout through placement

# Partition views: placed (the default) or routed; a routed top builds in its own folder
CORR_VIEW ?= placed
TOP_BUILD ?= $(if $(filter routed,$(CORR_VIEW)),build/route_top,build/rim_top)
TOP_LOGS := $(TOP_BUILD)/logs
TOP_THREADS := 4
TOP_RTL ?= rtl/rim_pkg.sv $(filter-out rtl/rim_pkg.sv rtl/rim_corr%.sv rtl/rim_sram_%.sv,$(sort $(wildcard rtl/rim_*.sv)))
TOP_SDC ?= constraints/rim_top_func.sdc
TOP_CONSTRAINTS ?= constraints/rim_top_func.sdc constraints/rim_top_shift.sdc constraints/rim_top_ports.sdc
TOP_NETLIST := $(TOP_BUILD)/synth/rim_top.v
TOP_CONFIG ?= signoff/rim_top.toml
TOP_SIGNOFF ?= build/signoff/rim_top

# The partition's commands run at the top's thread count
TOP_PNR_RUN = $(subst -threads $(THREADS),-threads $(TOP_THREADS),$(PNR_RUN))

# Partition abstract
# A LEF and a timing view for each corner, written from the placed partition, or from the routed
# one with CORR_VIEW=routed. CORR_PLACED may point at another placed partition while the
# partition's own flow is not through.
CORR_PLACED ?= $(CORR_BUILD)/7_place.odb
CORR_ROUTED ?= $(CORR_BUILD)/final.odb
ifeq ($(CORR_VIEW),routed)
CORR_SOURCE := $(CORR_ROUTED) $(CORR_ROUTED:.odb=.spef)
ABSTRACT_SCRIPT := flow/rim_top/abstract_routed.tcl
else
CORR_SOURCE := $(CORR_PLACED)
ABSTRACT_SCRIPT := flow/rim_top/abstract.tcl
endif
ABSTRACT := $(TOP_BUILD)/abstract
CORNERS := SS TT FF
corner_libs = $(foreach vt,LVT SLVT,\
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib) $(SRAM_LIBS)
CORR_VIEWS := $(ABSTRACT)/rim_corr.lef $(foreach corner,$(CORNERS),$(ABSTRACT)/rim_corr_$(corner).lib)

# Settings of the top, given to each command in place of the partition's
TOP_ENV = DESIGN=rim_top BLOCK_BUILD=$(TOP_BUILD) SYNTH_DIR=$(TOP_BUILD)/synth NETLIST=$(TOP_NETLIST) \
  SDC=$(TOP_SDC) RTL_FILES="$(TOP_RTL)" THREADS=$(TOP_THREADS) \
  SYNTH_LIBS="$(CELL_LIBS) $(ABSTRACT)/rim_corr_SS.lib" LIBS="$(CELL_LIBS) $(ABSTRACT)/rim_corr_SS.lib" \
  MACRO_LEFS=$(ABSTRACT)/rim_corr.lef
TOP_SETTINGS = $(TOP_ENV) $(CELL_LIBS) $(SC_LEFS) $(DONT_USE_CELLS) $(TAP_CELL) $(TIE_HIGH) $(TIE_LOW) \
  $(CLOCK_GATE_CELL) $(SYNTH_EFFORT) $(SLVT_PRICE)
define top_stamp
	@mkdir -p $(dir $@)
	@tmp=$@.new.$$$$; { sha256sum $(1) $(ROUTER_SETTINGS); echo '$(TOP_SETTINGS)'; } | sha256sum > $$tmp; \
	  if cmp -s $$tmp $@; then rm $$tmp; else mv $$tmp $@; fi
endef

.PHONY: abstract-top synth-top floorplan-top place-top congestion-top image-top early-top ci-top clean-top

ci-top: place-top early-top

abstract-top: $(CORR_VIEWS)

$(ABSTRACT).stamp: $(CORR_SOURCE) FORCE
	$(call top_stamp,$(CORR_SOURCE) $(CORR_CONSTRAINTS) flow/lib/flow.tcl $(ABSTRACT_SCRIPT))

$(ABSTRACT)/rim_corr_%.lib: $(ABSTRACT).stamp
	@mkdir -p $(TOP_LOGS)
	@echo "abstract-top: $*"
	@ABSTRACT_DIR=$(ABSTRACT) CORNER=$* LEF_CORNER=SS CORR_PLACED=$(CORR_PLACED) CORR_ROUTED=$(CORR_ROUTED) \
	  CORR_SDC=$(CORR_SDC) LIBS="$(call corner_libs,$*)" $(TOP_PNR_RUN) $(ABSTRACT_SCRIPT) > $(TOP_LOGS)/abstract_$*.log 2>&1 \
	  || { tail -20 $(TOP_LOGS)/abstract_$*.log; rm -f $@; exit 1; }

$(ABSTRACT)/rim_corr.lef: $(ABSTRACT)/rim_corr_SS.lib
	@test -f $@

# Synthesis of the top's own logic, with the partitions as macros
synth-top: $(TOP_NETLIST)

$(TOP_BUILD)/synth.stamp: $(ABSTRACT)/rim_corr_SS.lib FORCE
	$(call top_stamp,$(TOP_RTL) $(TOP_CONSTRAINTS) $(ABSTRACT)/rim_corr_SS.lib tools/synth.tcl)

$(TOP_NETLIST): $(TOP_BUILD)/synth.stamp
	@mkdir -p $(TOP_LOGS)
	@echo "synth-top"
	@$(TOP_ENV) $(SYNTH_RUN) > $(TOP_LOGS)/synth.log 2>&1 || { tail -20 $(TOP_LOGS)/synth.log; exit 1; }
	@grep -h "FLOW-040" $(TOP_LOGS)/synth.log

# Layout stages, each from the database of the one before
TOP_INPUT_1_floorplan := $(TOP_NETLIST) $(ABSTRACT)/rim_corr.lef
TOP_INPUT_2_grid := $(TOP_BUILD)/1_floorplan.odb
TOP_INPUT_3_pins := $(TOP_BUILD)/2_grid.odb
TOP_INPUT_4_scan_swap := $(TOP_BUILD)/3_pins.odb
TOP_INPUT_5_global_place := $(TOP_BUILD)/4_scan_swap.odb
TOP_INPUT_6_scan_stitch := $(TOP_BUILD)/5_global_place.odb
TOP_INPUT_7_place := $(TOP_BUILD)/6_scan_stitch.odb
TOP_INPUT_8_route_estimate := $(TOP_BUILD)/7_place.odb

define top_stage
$(TOP_BUILD)/$(1).stamp: $(TOP_INPUT_$(1)) FORCE
	$$(call top_stamp,$(TOP_INPUT_$(1)) $(TOP_CONSTRAINTS) flow/lib/flow.tcl flow/rim_top/$(2).tcl $(3))

$(TOP_BUILD)/$(1).odb: $(TOP_BUILD)/$(1).stamp
	@mkdir -p $(TOP_LOGS)
	@echo "layout-top: $(1)"
	@$$(TOP_ENV) $$(TOP_PNR_RUN) flow/rim_top/$(2).tcl > $(TOP_LOGS)/$(1).log 2>&1 \
	  || { tail -20 $(TOP_LOGS)/$(1).log; rm -f $$@; exit 1; }
endef
$(eval $(call top_stage,1_floorplan,floorplan))
$(eval $(call top_stage,2_grid,grid))
$(eval $(call top_stage,3_pins,pins,$(PIN_PLAN)))
$(eval $(call top_stage,4_scan_swap,scan_swap))
$(eval $(call top_stage,5_global_place,place))
$(eval $(call top_stage,6_scan_stitch,scan_stitch))
$(eval $(call top_stage,7_place,place_repair,flow/rim_top/crossings.tcl))
$(eval $(call top_stage,8_route_estimate,route_estimate,flow/rim_top/crossings.tcl))

floorplan-top: $(TOP_BUILD)/3_pins.odb
place-top: $(TOP_BUILD)/7_place.odb
	@head -4 $(TOP_BUILD)/7_place.timing.rpt
	@head -9 $(TOP_BUILD)/7_place.crossings.rpt
congestion-top: $(TOP_BUILD)/8_route_estimate.odb

# Pictures of the placed top and of the congestion at the spine's centre
image-top: $(TOP_BUILD)/8_route_estimate.odb
	@mkdir -p $(IMAGES) $(IMAGE_WORK)
	@$(TOP_ENV) $(IMAGE_RENDER) -threads $(TOP_THREADS) flow/rim_top/image.tcl \
	  > $(IMAGE_WORK)/rim_top_placed.log 2>&1 || { tail -20 $(IMAGE_WORK)/rim_top_placed.log; exit 1; }
	python3 scripts/png_palette.py $(IMAGE_WORK)/rim_top_placed.png $(IMAGES)/rim_top_placed.png --levels 6 \
	  --scale $(IMAGE_WORK)/rim_top_placed_scale.png --key flow/rim_top/image_placed.key \
	  --note "rim_top after placement, $(TOP_BUILD)/7_place.def"
	python3 scripts/png_palette.py $(IMAGE_WORK)/rim_top_congestion.png $(IMAGES)/rim_top_congestion.png --levels 6 \
	  --scale $(IMAGE_WORK)/rim_top_congestion_scale.png --key flow/rim_top/image_congestion.key \
	  --note "rim_top at the spine's centre, global route on M2-M7 of $(TOP_BUILD)/7_place.def"

# Constraints and taps against the sign-off's limits, before routing
early-top: $(TOP_BUILD)/7_place.odb $(CORR_VIEWS)
	signoff run $(TOP_CONFIG) --early $(TOP_BUILD)/7_place.def --out $(dir $(TOP_BUILD))signoff_early_top \
	  -D top_build=$(TOP_BUILD) -j $(TOP_THREADS)

clean-top:
	rm -rf $(TOP_BUILD)

# ---------------------------------------------------------------------------------------------
# Clock tree, routing and final layout of the top, by hand (not part of ci)
# Run with CORR_VIEW=routed, so that the top is built in build/route_top on the routed
# partition's views: make CORR_VIEW=routed final-top

.PHONY: cts-top route-top final-top signoff-layout-top image-routed-top signoff-top

TOP_LATE_ENV = $(TOP_ENV) FAST_LIBS="$(FAST_CELL_LIBS) $(ABSTRACT)/rim_corr_FF.lib" ROUTING_LAYERS=M2-M7
TOP_LATE_INPUT_9_cts := $(TOP_BUILD)/7_place.odb
TOP_LATE_INPUT_10_route := $(TOP_BUILD)/9_cts.odb
TOP_LATE_INPUT_final := $(TOP_BUILD)/10_route.odb

define top_late_stage
$(TOP_BUILD)/$(1).stamp: $(TOP_LATE_INPUT_$(1)) $(ABSTRACT)/rim_corr_FF.lib FORCE
	$$(call top_stamp,$(TOP_LATE_INPUT_$(1)) $(ABSTRACT)/rim_corr_FF.lib $(TOP_CONSTRAINTS) flow/lib/flow.tcl flow/lib/scan_order.tcl \
	  flow/rim_corr/corners.tcl flow/rim_top/clock_report.tcl flow/rim_top/scan_ports.tcl flow/rim_top/$(2).tcl)

$(TOP_BUILD)/$(1).odb: $(TOP_BUILD)/$(1).stamp
	@mkdir -p $(TOP_LOGS)
	@echo "layout-top: $(1)"
	@$$(TOP_LATE_ENV) $$(LATE_PNR_RUN) flow/rim_top/$(2).tcl > $(TOP_LOGS)/$(1).log 2>&1 \
	  || { tail -20 $(TOP_LOGS)/$(1).log; rm -f $$@; exit 1; }
endef
$(eval $(call top_late_stage,9_cts,cts))
$(eval $(call top_late_stage,10_route,route))
$(eval $(call top_late_stage,final,final))

# The final stage writes the netlist and the extracted parasitics beside the database.
$(TOP_BUILD)/final.v $(TOP_BUILD)/final.spef: $(TOP_BUILD)/final.odb
	@test -f $@

# GDS of the top with the routed partition's GDS merged in
$(TOP_BUILD)/final.gds: $(TOP_BUILD)/final.odb $(CORR_BUILD)/final.gds flow/rim_corr/stream.py
	@$(TOP_ENV) python3 flow/rim_corr/stream.py $(KLAYOUT_TECH) $(TOP_BUILD)/final.def $@ $(CELL_GDS) $(CORR_BUILD)/final.gds \
	  > $(TOP_LOGS)/stream.log 2>&1 || { tail -20 $(TOP_LOGS)/stream.log; rm -f $@; exit 1; }
	@tail -1 $(TOP_LOGS)/stream.log

cts-top: $(TOP_BUILD)/9_cts.odb
	@grep -E "^(tree|repaired) " $(TOP_LOGS)/9_cts.log
route-top: $(TOP_BUILD)/10_route.odb
	@grep -E "^(global|global-repaired|routed) " $(TOP_LOGS)/10_route.log
final-top: $(TOP_BUILD)/final.gds
	@grep -E "^extracted " $(TOP_LOGS)/final.log

# Picture of the routed top
image-routed-top: $(TOP_BUILD)/final.odb
	@mkdir -p $(IMAGES) $(IMAGE_WORK)
	@$(TOP_ENV) $(IMAGE_RENDER) -threads $(TOP_THREADS) flow/rim_top/image_routed.tcl \
	  > $(IMAGE_WORK)/rim_top_routed.log 2>&1 || { tail -20 $(IMAGE_WORK)/rim_top_routed.log; exit 1; }
	python3 scripts/png_palette.py $(IMAGE_WORK)/rim_top_routed.png $(IMAGES)/rim_top_routed.png \
	  --key flow/rim_top/image_routed.key --note "rim_top routed, $(TOP_BUILD)/final.def"

# Whole sign-off of the routed top, which needs the routed partition's own sign-off run. The
# configuration must end with the feed points that the grid stage wrote for this outline.
signoff-top: $(TOP_BUILD)/final.gds $(CORR_VIEWS)
	@python3 -c "import sys; config = open('$(TOP_CONFIG)').read(); points = open('$(TOP_BUILD)/2_grid.sources.toml').read(); \
	  sys.exit(0 if config.endswith(points) else '$(TOP_CONFIG): the feed points differ from $(TOP_BUILD)/2_grid.sources.toml')"
	env -u LIBS signoff run $(TOP_CONFIG) -D top_build=$(TOP_BUILD) -D corr_build=$(CORR_BUILD) \
	  -D corr_signoff=$(CORR_SIGNOFF)/report.json --out $(TOP_SIGNOFF) -j $(THREADS) \
	  $(SIGNOFF_RELEASE) $(SIGNOFF_FLAGS)

# Layout checks of the sign-off on the final top
signoff-layout-top: $(TOP_BUILD)/final.odb
	signoff run $(TOP_CONFIG) --only slack,electrical,clocks,routing,placement --out $(TOP_BUILD)/signoff_layout \
	  -D top_build=$(TOP_BUILD) -j 6
