# Spare clusters of release 1.2 on the routed partition and top

.PHONY: check-spares-corr check-spares-top check-spares-fault spare-lists spare-maps

SPARE_CORR_DEF ?= build/spare/corr/final.def
SPARE_TOP_DEF ?= build/spare/top/final.def
SPARE_CHECKS ?= build/spare/checks
SPARE_IMAGES ?= $(IMAGES)
SPARE_NOTE ?= Hinsdale-RIM release 1.2
# The spares leave the partition's outline and pins alone, so the released abstract serves the top.
SPARE_CORR_ABSTRACT ?= $(FLAT_TOP)/abstract/rim_corr.lef
SPARE_CORR_LEFS = $(SC_LEFS) $(MACRO_LEFS)
SPARE_TOP_LEFS = $(SC_LEFS) $(SPARE_CORR_ABSTRACT)

# Targets
SPARE_CORR_LIMIT := 30
SPARE_CORR_CLUSTERS := 9
SPARE_TOP_LIMIT := 40
SPARE_TOP_CLUSTERS := 12
SPARE_TOP_NEAR := u_regs/ u_report/

check-spares-corr:
	@mkdir -p $(SPARE_CHECKS)
	python3 scripts/check_spare_distance.py $(SPARE_CORR_DEF) --lef $(SPARE_CORR_LEFS) \
	  --limit $(SPARE_CORR_LIMIT) --min-clusters $(SPARE_CORR_CLUSTERS) | tee $(SPARE_CHECKS)/rim_corr.log

check-spares-top:
	@mkdir -p $(SPARE_CHECKS)
	python3 scripts/check_spare_distance.py $(SPARE_TOP_DEF) --lef $(SPARE_TOP_LEFS) \
	  --limit $(SPARE_TOP_LIMIT) --min-clusters $(SPARE_TOP_CLUSTERS) --near $(SPARE_TOP_NEAR) \
	  | tee $(SPARE_CHECKS)/rim_top.log

# Both levels run, and the target fails if either fault run did.
check-spares-fault:
	@mkdir -p $(SPARE_CHECKS)/fault
	@status=0; \
	SPARE_FAULT_BUILD=$(SPARE_CHECKS)/fault scripts/check_spare_distance_fault.sh $(SPARE_CORR_DEF) \
	  $(SPARE_CORR_LEFS) $(SPARE_CORR_LIMIT) $(SPARE_CORR_CLUSTERS) || status=1; \
	SPARE_FAULT_BUILD=$(SPARE_CHECKS)/fault scripts/check_spare_distance_fault.sh $(SPARE_TOP_DEF) \
	  $(SPARE_TOP_LEFS) $(SPARE_TOP_LIMIT) $(SPARE_TOP_CLUSTERS) || status=1; \
	exit $$status

spare-lists: $(SPARE_CHECKS)/rim_corr_spares.csv $(SPARE_CHECKS)/rim_top_spares.csv

$(SPARE_CHECKS)/rim_corr_spares.csv: $(SPARE_CORR_DEF)
	@mkdir -p $(@D)
	python3 scripts/spare_list.py $< --lef $(SPARE_CORR_LEFS) -o $@

$(SPARE_CHECKS)/rim_top_spares.csv: $(SPARE_TOP_DEF)
	@mkdir -p $(@D)
	python3 scripts/spare_list.py $< --lef $(SPARE_TOP_LEFS) -o $@

spare-maps: $(SPARE_IMAGES)/rim_corr_spares.png $(SPARE_IMAGES)/rim_top_spares.png

$(SPARE_IMAGES)/rim_corr_spares.png: $(SPARE_CORR_DEF)
	@mkdir -p $(@D)
	python3 scripts/spare_map.py $< --lef $(SPARE_CORR_LEFS) $(SPARE_MAP_FLAGS) --note "$(SPARE_NOTE), partition, run $(SPARE_CORR_RUN)" -o $@

$(SPARE_IMAGES)/rim_top_spares.png: $(SPARE_TOP_DEF)
	@mkdir -p $(@D)
	python3 scripts/spare_map.py $< --lef $(SPARE_TOP_LEFS) $(SPARE_MAP_FLAGS) --note "$(SPARE_NOTE), top, run $(SPARE_TOP_RUN)" -o $@

# Copies of the lists for the documents, each with a first line that names its source
SPARE_DOC ?= doc/spares

.PHONY: spare-lists-doc
spare-lists-doc: spare-lists
	@mkdir -p $(SPARE_DOC)
	{ echo "# written by make spare-lists-doc (scripts/spare_list.py) from the layout of run $(SPARE_CORR_RUN)"; \
	  cat $(SPARE_CHECKS)/rim_corr_spares.csv; } > $(SPARE_DOC)/rim_corr_spares.csv
	{ echo "# written by make spare-lists-doc (scripts/spare_list.py) from the layout of run $(SPARE_TOP_RUN)"; \
	  cat $(SPARE_CHECKS)/rim_top_spares.csv; } > $(SPARE_DOC)/rim_top_spares.csv
