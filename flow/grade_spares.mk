# Spare clusters of the 1.2 GHz grade, placed by the placement stage of each level

# This file is included at the end of flow/grade.mk. It takes its values from flow/spares.mk and
# flow/spares_checks.mk and defines rules, so an earlier include would see empty values and
# make its first rule the default goal.
ifneq ($(filter 1200 1200lp,$(GRADE)),)

# Settings
# Release 1.2's reach and cluster counts (flow/spares.mk, flow/spares_checks.mk), given to each
# level's stages from placement on. They are private, so that a stage built on the way to
# another target, such as the partition under the top, keeps its own values.
SPARE_CORR_STAGES := 7_place 8_cts 9_route final
SPARE_TOP_STAGES := 7_place 9_cts 10_route final
SPARE_TOP_BESIDE := u_regs. u_report.

$(foreach stage,$(SPARE_CORR_STAGES),$(eval $(CORR_BUILD)/$(stage).odb: private export SPARE_REACH := $(SPARE_CORR_LIMIT)))
$(CORR_BUILD)/7_place.odb: private export SPARE_MIN_CLUSTERS := $(SPARE_CORR_CLUSTERS)

$(foreach stage,$(SPARE_TOP_STAGES),$(eval $(TOP_BUILD)/$(stage).odb: private export SPARE_REACH := $(SPARE_TOP_LIMIT)))
$(TOP_BUILD)/7_place.odb: private export SPARE_MIN_CLUSTERS := $(SPARE_TOP_CLUSTERS)
$(TOP_BUILD)/7_place.odb: private export SPARE_BESIDE := $(SPARE_TOP_BESIDE)

# Stamps
# With these settings the stages source the spare procedures and run the planner, so their
# stamps also hash both files and the values.
SPARE_STAGE_HASH := $(shell sha256sum flow/lib/spares.tcl flow/lib/spare_plan.py)
$(patsubst %,$(CORR_BUILD)/%.stamp,7_place 8_cts 9_route 10_final): private SETTINGS += \
  spares $(SPARE_CORR_LIMIT) $(SPARE_CORR_CLUSTERS) $(SPARE_STAGE_HASH)
$(patsubst %,$(TOP_BUILD)/%.stamp,$(SPARE_TOP_STAGES)): private TOP_SETTINGS += \
  spares $(SPARE_TOP_LIMIT) $(SPARE_TOP_CLUSTERS) $(SPARE_TOP_BESIDE) $(SPARE_STAGE_HASH)

# Reach checks of the final layouts, the top's with CORR_VIEW=routed
# The reach is measured to the clusters' logic cells, since a fix has no use for a tie cell.
GRADE_SPARE_CHECKS := $(GRADE_BUILD)/spare_checks
GRADE_SPARE_TOP_LEFS = $(SC_LEFS) $(ABSTRACT)/rim_corr.lef

.PHONY: check-spares-corr-grade check-spares-top-grade check-spares-fault-corr-grade check-spares-fault-top-grade
check-spares-corr-grade:
	@mkdir -p $(GRADE_SPARE_CHECKS)
	python3 scripts/check_spare_distance.py $(CORR_BUILD)/final.def --lef $(SPARE_CORR_LEFS) --limit $(SPARE_CORR_LIMIT) \
	  --min-clusters $(SPARE_CORR_CLUSTERS) --reach-to logic | tee $(GRADE_SPARE_CHECKS)/rim_corr.log

check-spares-top-grade:
	@mkdir -p $(GRADE_SPARE_CHECKS)
	python3 scripts/check_spare_distance.py $(TOP_BUILD)/final.def --lef $(GRADE_SPARE_TOP_LEFS) --limit $(SPARE_TOP_LIMIT) \
	  --min-clusters $(SPARE_TOP_CLUSTERS) --near $(SPARE_TOP_NEAR) --reach-to logic | tee $(GRADE_SPARE_CHECKS)/rim_top.log

check-spares-fault-corr-grade:
	SPARE_FAULT_BUILD=$(GRADE_SPARE_CHECKS)/fault scripts/check_spare_distance_fault.sh --reach-to logic \
	  $(CORR_BUILD)/final.def $(SPARE_CORR_LEFS) $(SPARE_CORR_LIMIT) $(SPARE_CORR_CLUSTERS)

check-spares-fault-top-grade:
	SPARE_FAULT_BUILD=$(GRADE_SPARE_CHECKS)/fault scripts/check_spare_distance_fault.sh --reach-to logic \
	  $(TOP_BUILD)/final.def $(GRADE_SPARE_TOP_LEFS) $(SPARE_TOP_LIMIT) $(SPARE_TOP_CLUSTERS)

endif
