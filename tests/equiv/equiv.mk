# Proofs of the surviving mutants against the RTL, from reset (tests/equiv/proofs.toml)

EQUIV_BUILD ?= build/equiv
MUTANT_PROOFS := pass_rule lane_accumulate_reset lane_product_open
MUTANT_PROOF_FAULTS := fault_pass_rule_tags_swapped fault_lane_product_shut

.PHONY: mutant-proofs mutant-proofs-fault $(addprefix mutant-proof-,$(MUTANT_PROOFS) $(MUTANT_PROOF_FAULTS))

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
