# Proofs of the surviving mutants against the RTL, and of release 2.1's changed units against release
# 2.0's, from reset (tests/equiv/proofs.toml)

EQUIV_BUILD ?= build/equiv
MUTANT_PROOFS := pass_rule lane_accumulate_reset lane_product_open release_ports release_xbar release_merge chip_range \
  product_width release_lane release_lane_gate release_report
MUTANT_PROOF_FAULTS := fault_pass_rule_tags_swapped fault_lane_product_shut fault_release_ports_shut fault_release_xbar_no_reset fault_release_xbar_idle_conflict \
  fault_release_merge_short fault_chip_range_sign fault_product_width_all fault_release_lane_sign \
  fault_release_lane_gate_no_hold fault_release_ports_load_late fault_release_report_early \
  fault_release_report_echo_short

# release 2.1's survivors against its own RTL
MUTANT_PROOFS += lane_product_open_lp lane_accumulate_reset_lp lane_hold_reset_lp lane_gate_pass_end_lp lane_product_open_gated_lp
MUTANT_PROOF_FAULTS += fault_lane_product_shut_lp fault_lane_hold_load_lp fault_lane_gate_short_pass_lp fault_lane_product_gated_short_lp \
  fault_chip_range_word_zero

.PHONY: mutant-proofs mutant-proofs-fault $(addprefix mutant-proof-,$(MUTANT_PROOFS) $(MUTANT_PROOF_FAULTS)) grade-source-1200lp

# The report's proofs read release 2.1's assembled sources.
$(addprefix mutant-proof-,release_report fault_release_report_early fault_release_report_echo_short): grade-source-1200lp

grade-source-1200lp:
	$(MAKE) --no-print-directory GRADE=1200lp grade-source

# A proof passes only on the prover's PASS. A counterexample, an undecided proof or an error fails it.
mutant-proofs: $(addprefix mutant-proof-,$(MUTANT_PROOFS))

$(addprefix mutant-proof-,$(MUTANT_PROOFS)): mutant-proof-%:
	TMPDIR=/tmp python3 tests/equiv/prove.py $* $(EQUIV_BUILD)/$*

# Each fault must end in a counterexample, not in a pass, an undecided proof or an error.
mutant-proofs-fault: $(addprefix mutant-proof-,$(MUTANT_PROOF_FAULTS))

$(addprefix mutant-proof-,$(MUTANT_PROOF_FAULTS)): mutant-proof-%:
	@mkdir -p $(EQUIV_BUILD)
	TMPDIR=/tmp python3 tests/equiv/prove.py $* $(EQUIV_BUILD)/$* > $(EQUIV_BUILD)/$*.log 2>&1 || true
	@cat $(EQUIV_BUILD)/$*.log
	@grep -q "^$*: FAIL," $(EQUIV_BUILD)/$*.log
