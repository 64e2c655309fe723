# Clock and scan rules of each release's RTL (tests/clock_rules/check_clock_rules.py), with fault runs
# (tests/clock_rules/faults.toml). Releases 1.1 and 1.2 share one RTL; 2.0 and 2.3 read their assembled sources.

CLOCK_RULES_BUILD ?= build/clock_rules
CLOCK_RULES_LIBS = $(LIB_DIR)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib $(SRAM_LIBS)
CLOCK_RULES_SOURCE_1.0 := rtl
CLOCK_RULES_SOURCE_1.1 := build/eco/src/rtl
CLOCK_RULES_SOURCE_2.0 := build/g1200/src/rtl
CLOCK_RULES_SOURCE_2.3 := build/g1200lp/src/rtl
CLOCK_RULES_RELEASES := 1.0 1.1 2.0 2.3
CLOCK_RULES_FAULTS := $(shell sed -n 's/^\[\(.*\)\]$$/\1/p' tests/clock_rules/faults.toml)
# A fault's key: $(call clock_rules_fault,NAME,KEY)
clock_rules_fault = $(shell python3 -c 'import sys, tomllib; print(tomllib.load(open(sys.argv[1], "rb"))[sys.argv[2]][sys.argv[3]])' \
  tests/clock_rules/faults.toml $(1) $(2))

.PHONY: clock-rules clock-rules-fault clock-rules-sources $(addprefix clock-rules-,$(CLOCK_RULES_RELEASES)) \
  $(addprefix clock-rules-fault-,$(CLOCK_RULES_FAULTS))

clock-rules-sources:
	$(MAKE) --no-print-directory eco-source
	$(MAKE) --no-print-directory GRADE=1200 grade-source
	$(MAKE) --no-print-directory GRADE=1200lp grade-source

# Every rule holds on every release's RTL.
clock-rules: $(addprefix clock-rules-,$(CLOCK_RULES_RELEASES))

$(addprefix clock-rules-,$(CLOCK_RULES_RELEASES)): clock-rules-%: clock-rules-sources
	python3 tests/clock_rules/check_clock_rules.py $(CLOCK_RULES_SOURCE_$*) $(CLOCK_RULES_BUILD)/$* $(CLOCK_RULES_LIBS)

# Each fault must fail, with a miss of the rule that it names.
clock-rules-fault: $(addprefix clock-rules-fault-,$(CLOCK_RULES_FAULTS))

$(addprefix clock-rules-fault-,$(CLOCK_RULES_FAULTS)): clock-rules-fault-%: clock-rules-sources
	@mkdir -p $(CLOCK_RULES_BUILD)
	@python3 tests/clock_rules/check_clock_rules.py $(CLOCK_RULES_SOURCE_$(call clock_rules_fault,$*,release)) \
	  $(CLOCK_RULES_BUILD)/fault_$* $(CLOCK_RULES_LIBS) --fault $* > $(CLOCK_RULES_BUILD)/fault_$*.log 2>&1 \
	  && status=pass || status=fail; \
	  head -12 $(CLOCK_RULES_BUILD)/fault_$*.log; tail -1 $(CLOCK_RULES_BUILD)/fault_$*.log; \
	  if [ $$status = fail ] && grep -q "^$(call clock_rules_fault,$*,rule): " $(CLOCK_RULES_BUILD)/fault_$*.log && \
	    grep -q "^clock rules: .* misses FAIL$$" $(CLOCK_RULES_BUILD)/fault_$*.log; then \
	    echo "clock rules fault $*: failed on rule $(call clock_rules_fault,$*,rule) as it must"; \
	  else echo "clock rules fault $*: did not fail on rule $(call clock_rules_fault,$*,rule) FAIL"; exit 1; fi
