# Spare cell report

# CHECKS_BUILD is set further down the Makefile, so it is read only in recipes and in recursive variables.
SPARE_LEVELS = tpg_partition almonte_tpg
SPARE_DEF_tpg_partition ?= $(PNR_BUILD)/tpg_partition/final.def
SPARE_DEF_almonte_tpg ?= $(PNR_BUILD)/almonte_tpg/final.def
SPARE_DISTANCE_tpg_partition = 100
SPARE_DISTANCE_almonte_tpg = 160
SPARE_SHARE = 1 3
SPARE_BUILD = $(CHECKS_BUILD)/spares
SPARE_FIXTURES = tests/spares
SPARE_SCRIPT ?= scripts/spare_report.py

# Report of level $(1) from DEF $(2), with further options $(3)
spare_report = $(PYTHON) $(SPARE_SCRIPT) --level $(1) --def $(2) --lef $(SC_LEF) \
  --max-distance $(SPARE_DISTANCE_$(1)) --share $(SPARE_SHARE) $(3)

# Figures of the good fixture, worked out by hand from its cell sizes and places
SPARE_GOOD_FIGURES = 'placed standard cells +96 +6038\.3 um2' 'physical-only cells +5 ' \
  'Share .*: 2\.67% \(161\.5 of 6038\.3 um2\)' 'largest +74\.9 um +u_core\.stage\\\[11\\\]' \
  'kind\): 3 clusters of 2 cells' 'kind\): 2 clusters of 3 cells' '12 spares, 0 used; 2 of 2 spare flops'

# One fixture $(1): the script must end with status $(2) and a last line that matches $(3)
spare_case = log=$(SPARE_BUILD)/fixtures/$(1).log; \
  $(call spare_report,tpg_partition,$(SPARE_FIXTURES)/$(1).def,--unused --out $(SPARE_BUILD)/fixtures/$(1).rpt) \
    >$$log 2>&1; \
  status=$$?; last=$$(tail -n 1 $$log); \
  if [ $$status -eq $(2) ] && grep -Eq '^spare-report: tpg_partition $(3)$$' <<<"$$last"; then \
    echo "spare-report-check-fails: $(1): $$last"; \
  else \
    echo "spare-report-check-fails: $(1): expected status $(2) and '$(3)', got status $$status and '$$last'"; \
    failed=$$((failed + 1)); \
  fi;

.PHONY: spare-report spare-report-check-fails

# Both levels' routed layouts, each with its own distance limit
spare-report:
	@mkdir -p $(SPARE_BUILD)
	@failed=; \
	$(foreach level,$(SPARE_LEVELS),$(call spare_report,$(level),$(SPARE_DEF_$(level)), \
	  --unused --out $(SPARE_BUILD)/$(level).rpt) || failed="$$failed $(level)";) \
	if [ -n "$$failed" ]; then echo "spare-report: FAILED at$$failed"; exit 1; fi; \
	echo "spare-report: passed at $(SPARE_LEVELS)"

# The fixtures, rewritten from their generator and compared, then the good one must pass and each bad one fail
spare-report-check-fails:
	@test -f $(SC_LEF) || { echo "spare-report-check-fails: $(SC_LEF) is missing (make kit)"; exit 1; }
	@rm -rf $(SPARE_BUILD)/fixtures && mkdir -p $(SPARE_BUILD)/fixtures
	@$(PYTHON) $(SPARE_FIXTURES)/make_fixtures.py $(SPARE_BUILD)/fixtures/written
	@for written in $(SPARE_BUILD)/fixtures/written/*.def; do \
	  cmp -s $$written $(SPARE_FIXTURES)/$$(basename $$written) || \
	    { echo "spare-report-check-fails: $(SPARE_FIXTURES)/$$(basename $$written) is not what its generator writes"; \
	      exit 1; }; \
	done
	@failed=0; \
	$(call spare_case,good,0,passed) \
	$(call spare_case,far,1,FAILED \(largest distance [0-9.]+ um over 100 um\)) \
	$(call spare_case,share,1,FAILED \(share [0-9.]+% outside 1 to 3%\)) \
	$(call spare_case,missing,1,FAILED \(1 cluster with a cell missing\)) \
	$(call spare_case,used,1,FAILED \(4 spares used\)) \
	$(call spare_case,truncated,1,FAILED \(the DEF ends inside NETS[^;]*\)) \
	$(call spare_case,nospares,1,FAILED \(no spares\)) \
	for figure in $(SPARE_GOOD_FIGURES); do \
	  grep -Eq "$$figure" $(SPARE_BUILD)/fixtures/good.rpt || \
	    { echo "spare-report-check-fails: good: no line matches '$$figure'"; failed=$$((failed + 1)); }; \
	done; \
	if [ $$failed -ne 0 ]; then echo "spare-report-check-fails: FAILED, checks not met: $$failed"; exit 1; fi; \
	echo "spare-report-check-fails: passed, every fixture judged as expected"

# Pictures of both routed levels with the spares in red over the placed cells
SPARE_PICTURE_LEFS_tpg_partition = $(SC_LEF) $(RECORD_SRAM_LEF)
SPARE_PICTURE_LEFS_almonte_tpg = $(SC_LEF) $(MERGE_SRAM_LEF) $(PARTITION_LEF)

.PHONY: spare-pictures
spare-pictures:
	@mkdir -p $(SPARE_BUILD)
	@$(foreach level,$(SPARE_LEVELS),$(PYTHON) scripts/spare_picture.py --def $(SPARE_DEF_$(level)) \
	  $(addprefix --lef ,$(SPARE_PICTURE_LEFS_$(level))) --out $(SPARE_BUILD)/$(level).png &&) true
