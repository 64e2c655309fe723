# Chain ports of every release's final netlists (tests/chain_ports/check_chain_ports.py): the wiring that the
# functional constraints' false paths from scan_in and to scan_out rest on, with fault runs on release 2.3's.
# make signoff checks release 2.3's. The withdrawn releases' netlists are those that make signoff-all built at
# commit 79471a6; a missing one fails the check.

CHAIN_PORTS_CORR_1.0 := build/rim_corr/final.v
CHAIN_PORTS_TOP_1.0 := build/route_top/final.v
CHAIN_PORTS_CORR_1.1 := build/rim_corr/final.v
CHAIN_PORTS_TOP_1.1 := build/eco/top/final.v
CHAIN_PORTS_CORR_1.2 := build/spare/corr/final.v
CHAIN_PORTS_TOP_1.2 := build/spare/top/final.v
CHAIN_PORTS_CORR_2.0 := build/g1200/rim_corr/final.v
CHAIN_PORTS_TOP_2.0 := build/g1200/route_top/final.v
CHAIN_PORTS_CORR_2.3 := build/g1200lp/rim_corr/final.v
CHAIN_PORTS_TOP_2.3 := build/g1200lp/route_top/final.v
CHAIN_PORTS_RELEASES := 1.0 1.1 1.2 2.0 2.3
CHAIN_PORTS_BUILD ?= build/chain_ports
CHAIN_PORTS_FAULTS := corr-in corr-select corr-out top-in top-select top-out top-end

.PHONY: chain-ports chain-ports-fault $(addprefix chain-ports-,$(CHAIN_PORTS_RELEASES)) \
  $(addprefix chain-ports-fault-,$(CHAIN_PORTS_FAULTS))

chain-ports: $(addprefix chain-ports-,$(CHAIN_PORTS_RELEASES))

$(addprefix chain-ports-,$(CHAIN_PORTS_RELEASES)): chain-ports-%:
	@echo "== release $*"
	python3 tests/chain_ports/check_chain_ports.py corr $(CHAIN_PORTS_CORR_$*)
	python3 tests/chain_ports/check_chain_ports.py top $(CHAIN_PORTS_TOP_$*) --partition $(CHAIN_PORTS_CORR_$*)

# Each fault rewires release 2.3's netlist as read and must fail on the rule that it names.
chain-ports-fault: $(addprefix chain-ports-fault-,$(CHAIN_PORTS_FAULTS))

$(addprefix chain-ports-fault-,$(CHAIN_PORTS_FAULTS)): chain-ports-fault-%:
	@mkdir -p $(CHAIN_PORTS_BUILD)
	@level=$(word 1,$(subst -, ,$*)); rule=$(word 2,$(subst -, ,$*)); log=$(CHAIN_PORTS_BUILD)/fault_$*.log; \
	  if [ $$level = corr ]; then args="corr $(CHAIN_PORTS_CORR_2.3)"; \
	  else args="top $(CHAIN_PORTS_TOP_2.3) --partition $(CHAIN_PORTS_CORR_2.3)"; fi; \
	  python3 tests/chain_ports/check_chain_ports.py $$args --fault $$rule > $$log 2>&1 && status=pass || status=fail; \
	  cat $$log; \
	  if [ $$status = fail ] && grep -q "^$$rule: " $$log && grep -q "^chain ports: .* misses FAIL$$" $$log; then \
	    echo "chain ports fault $*: failed on rule $$rule as it must"; \
	  else echo "chain ports fault $*: did not fail on rule $$rule FAIL"; exit 1; fi
