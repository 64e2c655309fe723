# The 1.2 GHz grade: make GRADE=1200lp TARGET builds and checks release 2.3, the grade with its
# power recovered (release 2.1) and three faults of the top mended, with the same targets as
# release 1.0, in folders of its own, from the grade's sources and constraints. make GRADE=1200
# does the same for the withdrawn release 2.0, and without GRADE every target is one of the
# withdrawn releases 1.0 to 1.2. Release 2.3 serves the 1.0625 GHz grade as well (flow/grade_1062.mk).

GRADE ?=
ifneq ($(filter 1200 1200lp,$(GRADE)),)
GRADE_BUILD := build/g$(GRADE)
# Release 1.1's RTL, bench, model and cases (release 1.0's with eco/rtl.patch and eco/bench.patch),
# with the grade's own versions of the files in rtl_1200/ laid over them, and for release 2.3
# those in rtl_1200lp/ over these
GRADE_OVERLAYS := rtl_1200 $(if $(filter 1200lp,$(GRADE)),rtl_1200lp)
GRADE_RELEASE := $(if $(filter 1200lp,$(GRADE)),2.3,2.0)
# Release 2.3's functional constraints, those of release 2.1, take the chain ports out by a false path, as the top's do,
# which leaves the chain outputs and the scan inputs of the chain heads untimed there.
ifeq ($(GRADE),1200lp)
export UNTIMED_ENDPOINTS := scan_out* */SI
endif
GRADE_SRC := $(GRADE_BUILD)/src
CORR_BUILD := $(GRADE_BUILD)/rim_corr
CORR_SIGNOFF := $(GRADE_BUILD)/signoff/rim_corr
CORR_CONFIG := signoff/rim_corr_$(GRADE).toml
CORR_SDC := constraints/rim_corr_func_$(GRADE).sdc
CORR_SHIFT_SDC := constraints/rim_corr_shift_$(GRADE).sdc
CORR_CONSTRAINTS := constraints/rim_corr_func_$(GRADE).sdc constraints/rim_corr_shift_$(GRADE).sdc \
  constraints/rim_corr_hold_$(GRADE).sdc constraints/rim_corr_ports.sdc
GRADE_RTL_NAMES := $(notdir $(sort $(wildcard rtl/*.sv $(addsuffix /*.sv,$(GRADE_OVERLAYS)))))
CORR_RTL := $(addprefix $(GRADE_SRC)/rtl/,rim_pkg.sv rim_clock_gate.sv rim_sram_256x128.sv rim_sram_256x64.sv \
  $(filter-out rim_corr.sv,$(filter rim_corr_%.sv,$(GRADE_RTL_NAMES))) rim_corr.sv)
# The outline is release 1.0's, sized at its RTL freeze for 50% of that netlist; the grade's
# netlist, sized for the shorter period, may fill up to two points more of it.
export FILL_BAND := 0.02
# The block's pins, as release 1.0's routed top placed them
export PIN_PLAN := flow/rim_top/pins_release_1.0.csv
CORR_VIEW ?= placed
TOP_BUILD := $(if $(filter routed,$(CORR_VIEW)),$(GRADE_BUILD)/route_top,$(GRADE_BUILD)/rim_top)
TOP_RTL := $(addprefix $(GRADE_SRC)/rtl/,rim_pkg.sv \
  $(filter-out rim_pkg.sv rim_corr%.sv rim_sram_%.sv,$(filter rim_%.sv,$(GRADE_RTL_NAMES))))
TOP_SDC := constraints/rim_top_func_1200.sdc
TOP_CONFIG := signoff/rim_top_$(GRADE).toml
TOP_SIGNOFF := $(GRADE_BUILD)/signoff/rim_top
TOP_CONSTRAINTS := constraints/rim_top_func_1200.sdc constraints/rim_top_shift_1200.sdc constraints/rim_top_ports.sdc

# Flat timing and the port budget split of the grade, hold budgets included. Both grades share the
# top's constraints (_1200); the split reads the partition's own, CORR_SDC.
FLAT_TOP := $(GRADE_BUILD)/route_top
FLAT_BUILD := $(GRADE_BUILD)/flat
FLAT_SDC_SUFFIX := _1200
PORT_BUDGET_BUILD := $(GRADE_BUILD)/port_budgets
PORT_BUDGET_SCENES := alone flat split alone_hold flat_hold split_hold
SCAN_SHIFT_BUILD := $(GRADE_BUILD)/scan_shift
OWN_CHECKS_BUILD := $(GRADE_BUILD)/own_checks
UTILIZATION_NETLIST := build/rim_corr/synth/rim_corr.v

# Power by class, every SRAM counted once
POWER_BUILD := $(GRADE_BUILD)/power
POWER_CORR_SIGNOFF := $(CORR_SIGNOFF)
POWER_TOP_SIGNOFF := $(TOP_SIGNOFF)
POWER_CORR_LIMITS := signoff/rim_corr_$(GRADE).limits.toml
POWER_TOP_LIMITS := signoff/rim_top_$(GRADE).limits.toml

# Power by unit, clock gates and trees of the grade's sign-off runs
UNITS_BUILD := $(GRADE_BUILD)/power_units
UNITS_CORR_SIGNOFF := $(CORR_SIGNOFF)
UNITS_TOP_SIGNOFF := $(TOP_SIGNOFF)
UNITS_CORR_LIMITS := $(POWER_CORR_LIMITS)
UNITS_TOP_LIMITS := $(POWER_TOP_LIMITS)
UNITS_SOURCE := $(GRADE_SRC)

# Hand-off views of the grade, from the grade's sources. Release 2.3 also serves the 1.0625 GHz
# grade, so its hand-off adds the functional SDC at 941 ps (flow/grade_1062.mk).
HANDOFF := $(GRADE_BUILD)/handoff/rim_top
ifeq ($(GRADE),1200lp)
HANDOFF_EXTRA_VIEWS := $(HANDOFF)/rim_top_1062.sdc
HANDOFF_README_ARGUMENTS := --sdc-1062 rim_top_1062.sdc
endif
HANDOFF_RTL := $(GRADE_SRC)/rtl/rim_pkg.sv $(addprefix $(GRADE_SRC)/rtl/,$(filter-out rim_pkg.sv,$(filter rim_%.sv,$(GRADE_RTL_NAMES)))) \
  $(sort $(wildcard models/*.sv))
ifeq ($(GRADE),1200)
HANDOFF_TOP_RUN := g1200-r3
HANDOFF_CORR_RUN := g1200-r3
HANDOFF_TOP_SIGNOFF_RUN := g1200-top-s1
HANDOFF_CORR_SIGNOFF_RUN := g1200-corr-s1
else
HANDOFF_TOP_RUN := g1200lp-r6
HANDOFF_CORR_RUN := g1200lp-r6
HANDOFF_TOP_SIGNOFF_RUN := g1200lp-top-s8
HANDOFF_CORR_SIGNOFF_RUN := g1200lp-corr-s6
endif

# The grade's pictures stay beside its builds, so that they never overwrite the release's in doc/images.
IMAGES := $(GRADE_BUILD)/images
IMAGE_WORK := $(GRADE_BUILD)/images/work
else ifneq ($(GRADE),)
$(error GRADE=$(GRADE): the grades besides release 1.0's are 1200 and 1200lp)
endif
