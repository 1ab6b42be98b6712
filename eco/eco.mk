# Functional ECO of the top: the merge drains a close sample while its entries arrive
#
# Included from the top Makefile after flow/flow.mk. The released RTL, testbench and scripts stay as they are;
# the patches of this folder are applied to a copy, which is synthesized and patched into the routed top.

ECO_BUILD = build/eco
ECO_PATCHES = $(sort $(wildcard eco/*.patch))
ECO_SOURCES = $(sort $(RTL_almonte_tpg) $(shell $(PYTHON) -c 'import json; d = json.load(open("design.json")); \
  print(" ".join(d["bench"]["files"] + [d["model"]]))') design.json)
ECO_DESIGN = $(ECO_BUILD)/design.json
ECO_SYN = $(SYN_BUILD)/almonte_tpg_eco
ECO_NETLIST = $(ECO_SYN)/almonte_tpg.v
ECO_PNR = $(ECO_BUILD)/pnr
ECO_START := $(PNR_BUILD)/almonte_tpg/final.odb
ECO_RESULTS = $(ECO_PNR)/almonte_tpg
ECO_LIBERTY = --liberty $(SLOW_CELL_LIB) --macro-liberty $(MERGE_SRAM_SLOW_LIB) --macro-liberty $(PARTITION_SLOW_LIB)

.PHONY: eco-source eco-synth eco-patch eco-route eco-final eco-views
.PRECIOUS: $(STAMP_DIR)/eco-source $(STAMP_DIR)/eco-synth $(STAMP_DIR)/eco-patch

# Patched copy of the sources, and a design file that names it
$(STAMP_DIR)/eco-source: FORCE
	@$(stamp) $(ECO_PATCHES) $(ECO_SOURCES)

$(ECO_DESIGN): $(STAMP_DIR)/eco-source
	rm -rf $(ECO_BUILD)/source
	mkdir -p $(ECO_BUILD)/source
	tar -cf - $(ECO_SOURCES) | tar -xf - -C $(ECO_BUILD)/source
	for patch in $(ECO_PATCHES); do \
	  echo "eco: applying $$patch"; patch -d $(ECO_BUILD)/source -p1 --no-backup-if-mismatch <$$patch || exit 1; \
	done
	$(PYTHON) eco/design_file.py $(ECO_BUILD)/source/design.json $(ECO_BUILD)/source $@

eco-source: $(ECO_DESIGN)

# Synthesis of the patched top, as the released one
DESIGN_almonte_tpg_eco = $(ECO_DESIGN)
SDC_almonte_tpg_eco = $(SDC_almonte_tpg)
SYNTH_OPTIONS_almonte_tpg_eco = $(SYNTH_OPTIONS_almonte_tpg)

$(STAMP_DIR)/eco-synth: FORCE $(ECO_DESIGN) $(KIT_DIR)/.built
	@$(stamp) tools/synth.tcl tools/tools.mk $(ECO_DESIGN) \
	  $$($(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(ECO_DESIGN)) \
	  $(CONSTRAINTS_almonte_tpg) $(SYNTH_LIBS)

$(ECO_SYN)/synth.done: $(STAMP_DIR)/eco-synth
	$(call synthesize,almonte_tpg_eco)
	cmp -s $(ECO_SYN)/run/almonte_tpg.v $(ECO_NETLIST) || cp $(ECO_SYN)/run/almonte_tpg.v $(ECO_NETLIST)
	touch $@

$(ECO_NETLIST): $(ECO_SYN)/synth.done ;
eco-synth: $(ECO_NETLIST)

# The gates that the routed top lacks, from the routed and the patched netlist, with the terms that read late
# nets of the routed top rewritten for their arrival times (each rewrite is checked against the synthesized form
# over all values of its inputs)
ECO_REWRITES = eco/merge_drain.restructure.tcl

$(STAMP_DIR)/eco-patch: FORCE $(ECO_NETLIST) $(PNR_BUILD)/almonte_tpg/final.v
	@$(stamp) eco/cone_diff.py eco/restructure.tcl $(ECO_REWRITES) $(ECO_NETLIST) $(PNR_BUILD)/almonte_tpg/final.v \
	  $(SLOW_CELL_LIB) $(MERGE_SRAM_SLOW_LIB) $(PARTITION_SLOW_LIB)

$(ECO_BUILD)/patch.tcl: $(STAMP_DIR)/eco-patch
	mkdir -p $(ECO_BUILD)/compare
	$(PYTHON) eco/cone_diff.py --routed $(PNR_BUILD)/almonte_tpg/final.v --changed $(ECO_NETLIST) $(ECO_LIBERTY) \
	  --out $(ECO_BUILD)/compare/patch.tcl 2>&1 | tee $(ECO_BUILD)/compare/cone_diff.log
	tclsh eco/restructure.tcl $(ECO_BUILD)/compare/patch.tcl $(PNR_BUILD)/almonte_tpg/final.v $(ECO_REWRITES) \
	  $(ECO_BUILD)/compare/restructured.tcl 2>&1 | tee $(ECO_BUILD)/compare/restructure.log
	cp $(ECO_BUILD)/compare/restructured.tcl $@

eco-patch: $(ECO_BUILD)/patch.tcl

# The ECO stage and the stages after it take the flow's own scripts, with the ECO's folder and netlist and the
# partition's views where the flow keeps them
$(ECO_PNR)/%: private PNR_BUILD = $(ECO_PNR)
$(ECO_PNR)/%: private NETLIST_almonte_tpg = $(ECO_NETLIST)
$(ECO_PNR)/%: private PARTITION_LEF = build/pnr/tpg_partition/tpg_partition.lef
$(ECO_PNR)/%: private PARTITION_SLOW_LIB = build/pnr/tpg_partition/tpg_partition_slow.lib
$(ECO_PNR)/%: private PARTITION_TYP_LIB = build/pnr/tpg_partition/tpg_partition_typ.lib
$(ECO_PNR)/%: private PARTITION_FAST_LIB = build/pnr/tpg_partition/tpg_partition_fast.lib
$(ECO_PNR)/%: private GDS_almonte_tpg = $(CELL_GDS) $(MERGE_SRAM_GDS) build/pnr/tpg_partition/final.gds

# The ECO stage, and the check that it changed no old cell and no old net outside the patch
$(ECO_PNR)/%/final.odb: $(ECO_START) $(ECO_BUILD)/patch.tcl eco/eco_route.tcl eco/eco_guard.py $(route_settings) \
    flow/almonte_tpg.global_route.tcl $(PNR_ECO_REPAIR)
	@mkdir -p $(ECO_PNR)/$*/reports
	@$(call pnr_corner_stage,../eco/eco_route.tcl,ECO_START=$(abspath $(ECO_START)) \
	  ECO_PATCH=$(abspath $(ECO_BUILD)/patch.tcl) ECO_REPORTS=$(abspath $(ECO_PNR)/$*/reports) \
	  ECO_REPAIR=$(abspath $(PNR_ECO_REPAIR)),\
	  $(subst -threads $(THREADS),-threads $(ROUTE_THREADS),$(PNR_FLAGS)))
	@$(PYTHON) eco/eco_guard.py --start $(ECO_START:.odb=.def) --final $(ECO_PNR)/$*/final.def \
	  --patch $(ECO_BUILD)/patch.tcl --removed $(ECO_PNR)/$*/reports/removed.txt \
	  --report $(ECO_PNR)/$*/reports/confinement.rpt || { rm -f $@; exit 1; }

$(ECO_PNR)/%/final.def $(ECO_PNR)/%/final.v: $(ECO_PNR)/%/final.odb ;

$(ECO_PNR)/%/final.gds: $(ECO_PNR)/%/final.def flow/gds.py build/pnr/tpg_partition/final.gds
	@echo "pnr: $* ECO GDS" && $(KLAYOUT) -zz -r flow/gds.py -rd source=$(ECO_PNR)/$*/final.def \
	  -rd lefs="$(abspath $(TECH_LEF) $(SC_LEF) $(MACRO_LEFS_$*))" -rd cells="$(abspath $(GDS_$*))" \
	  -rd layer_map=$(LAYER_MAP) -rd out=$@ 2>&1 | tee $(ECO_PNR)/$*/logs/gds.log

$(ECO_PNR)/%/reports/trunk.rpt: $(ECO_PNR)/%/final.odb flow/trunk_report.tcl $(route_settings)
	@$(call pnr_corner_stage,trunk_report.tcl)

# Timing of the patched layout, one mode and corner a session
$(ECO_PNR)/%/reports/timing.rpt: $(ECO_PNR)/%/final.odb flow/stage_report.tcl $(route_settings)
	@for run in $(REPORT_RUNS); do \
	  echo "pnr: $* ECO timing, $$run"; \
	  $(pnr_corner_env) TYP_LIB_FILES="$(abspath $(TYP_LIBS_$*))" REPORT_STAGE=final REPORT_MODE=$${run%:*} \
	    REPORT_CORNER=$${run#*:} $(PNR) $(PNR_FLAGS) $(FLOW_DIR)/stage_report.tcl \
	    >$(ECO_PNR)/$*/logs/timing_final_$${run/:/_}.log 2>&1 || exit 1; \
	  head -1 $(ECO_PNR)/$*/reports/timing_final_$${run%:*}_$${run#*:}.rpt; \
	done | tee $@

$(ECO_PNR)/%/routed.png: $(ECO_PNR)/%/final.def flow/routed_picture.tcl
	@echo "pnr: $* ECO routed picture" && $(pnr_env) QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit -no_init \
	  $(FLOW_DIR)/routed_picture.tcl

$(ECO_PNR)/%/views.done: $(ECO_PNR)/%/final.odb flow/views.tcl $(route_settings)
	@for view in lef netlist fast typ slow; do \
	  echo "pnr: $* ECO view $$view"; \
	  $(pnr_corner_env) TYP_LIB_FILES="$(abspath $(TYP_LIBS_$*))" VIEW=$$view $(PNR) $(PNR_FLAGS) \
	    $(FLOW_DIR)/views.tcl >$(ECO_PNR)/$*/logs/view_$$view.log 2>&1 || exit 1; \
	done
	touch $@

# The strip with the cells that the ECO added
$(ECO_PNR)/%/eco_strip.png: $(ECO_PNR)/%/final.def $(ECO_START:.odb=.def) eco/eco_picture.py
	$(PYTHON) eco/eco_picture.py --start $(ECO_START:.odb=.def) --final $(ECO_PNR)/$*/final.def \
	  $(addprefix --lef ,$(SC_LEF) $(MACRO_LEFS_$*)) --height 420 --out $@

# Floorplan and scan check of the patched layout
$(ECO_PNR)/%/reports/check_final.rpt: $(ECO_PNR)/%/final.odb flow/check_floorplan.tcl $(pnr_settings)
	@$(call pnr_stage,check_floorplan.tcl,CHECK_STAGE=final)

# The ECO adds and removes no register, so the chains stay as stitched
$(ECO_PNR)/almonte_tpg/scan_chains.txt: $(PNR_BUILD)/almonte_tpg/scan_chains.txt
	cp $< $@

.SECONDARY: $(addprefix $(ECO_RESULTS)/,final.odb final.def final.v final.gds reports/trunk.rpt reports/timing.rpt \
  reports/check_final.rpt routed.png eco_strip.png views.done scan_chains.txt)

eco-route: $(ECO_RESULTS)/final.odb
eco-final: $(addprefix $(ECO_RESULTS)/,final.def final.gds reports/trunk.rpt reports/timing.rpt routed.png \
  eco_strip.png scan_chains.txt)
eco-views: $(ECO_RESULTS)/views.done

# The testbench's runs on the patched RTL with the merge store probes, which reach into the design and so build
# only on RTL. Each run must end in BENCH PASS.
PROBE_BUILD = build/checks/merge_probes
eco_bench_files = $(shell $(PYTHON) -c 'import json, sys; d = json.load(open(sys.argv[1])); \
  print(" ".join(d["files"] + d["bench"]["files"]))' $(ECO_DESIGN))

.PHONY: merge-probes
merge-probes: $(ECO_DESIGN) merge-probes-taps
	@rm -rf $(PROBE_BUILD) && mkdir -p $(PROBE_BUILD)
	@echo "merge-probes: building the testbench with MERGE_PROBES on $(ECO_BUILD)/source"
	@$(call bench_build,$(PROBE_BUILD)/obj,-DMERGE_PROBES,almonte_tpg_tb,$(GATE_MODELS) $(eco_bench_files))
	@$(PYTHON) -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' \
	  $(ECO_DESIGN) >$(PROBE_BUILD)/runs.txt
	@passed=0; failed=0; while read -r arguments; do \
	  name=$$(echo "$$arguments" | sed 's/.*+test=\([a-z_]*\).*/\1/'); \
	  $(PROBE_BUILD)/obj/Valmonte_tpg_tb $$arguments >$(PROBE_BUILD)/$$name.log 2>&1; \
	  status=$$?; \
	  if [ $$status -eq 0 ] && grep -q '^BENCH PASS$$' $(PROBE_BUILD)/$$name.log && \
	    ! grep -q 'BENCH FAIL\|^ERROR' $(PROBE_BUILD)/$$name.log; then \
	    passed=$$((passed + 1)); echo "merge-probes: $$name passed"; \
	  else failed=$$((failed + 1)); echo "merge-probes: $$name FAILED ($(PROBE_BUILD)/$$name.log)"; fi; \
	done <$(PROBE_BUILD)/runs.txt; \
	echo "merge-probes: $$passed passed, $$failed failed"; [ $$failed -eq 0 ] && [ $$passed -gt 0 ]

# The same probes in builds with more wire taps, where late entries reach the close sample that the drain is on.
# Each build takes a copy of the package with REG_WIRE_TAPS changed, which the RTL, the model and the testbench all
# read, and fails on a BENCH FAIL or on a zero count of a case that it must reach. MERGE_PROBE_TAPS=1 builds the
# released tap count, which reaches none of the cases, so that build fails.
MERGE_PROBE_TAPS ?= 3 5
MERGE_PROBE_RUN ?= +test=merge_drain +seed=5
MERGE_PROBE_REACH ?= D1a D1b D4

# D1b is reached at no tap count: the drain would need 15 reads between taking a sample and the arrival of its
# late entry, two or three cycles later. With three taps no run of the testbench holds a read for a buffered write
# ahead of the watermarks (D4).
MERGE_PROBE_REACH_3 ?= D1a
MERGE_PROBE_REACH_5 ?= D1a D4

merge_probe_reach = $(if $(filter undefined,$(origin MERGE_PROBE_REACH_$(1))),$(MERGE_PROBE_REACH),$(MERGE_PROBE_REACH_$(1)))
merge_probe_build = folder=$(PROBE_BUILD)_taps$(1); start=$$(date +%s); \
  rm -rf $$folder && mkdir -p $$folder && \
  sed 's/REG_WIRE_TAPS = [0-9]*;/REG_WIRE_TAPS = $(1);/' $(ECO_BUILD)/source/rtl/tpg_pkg.sv >$$folder/tpg_pkg.sv; \
  echo "merge-probes: building the testbench with MERGE_PROBES and REG_WIRE_TAPS $(1) in $$folder"; \
  if { $(call bench_build,$$folder/obj,-DMERGE_PROBES,almonte_tpg_tb,$(GATE_MODELS) \
    $(patsubst $(ECO_BUILD)/source/rtl/tpg_pkg.sv,$$folder/tpg_pkg.sv,$(eco_bench_files))); }; then \
    echo "merge-probes: $(1)-tap build done in $$(( $$(date +%s) - start )) s"; \
    scripts/merge_probe_run.sh $$folder/obj/Valmonte_tpg_tb $$folder/run.log $(1) "$(call merge_probe_reach,$(1))" \
      $(MERGE_PROBE_RUN) || failed=$$((failed + 1)); \
  else failed=$$((failed + 1)); echo "merge-probes: $(1)-tap build FAILED ($$folder/obj.log)"; fi;

.PHONY: merge-probes-taps
merge-probes-taps: $(ECO_DESIGN)
	@failed=0; $(foreach taps,$(MERGE_PROBE_TAPS),$(call merge_probe_build,$(taps))) \
	echo "merge-probes: builds with $(MERGE_PROBE_TAPS) wire taps, $$failed failed"; [ $$failed -eq 0 ]

# The rewrite check on a hand-written patch and routed netlist: four right rewrites pass (one reads a copy of a
# net behind two inverters and moves a reader to a second last gate, one reads a routed gate through its inputs,
# one puts a gate beside the routed gate that it reads), and eight wrong ones fail: a wrong function, a removed
# net that another gate still reads, an inverted copy taken for the net, a reader moved to a net of another
# function, a wrong function over an expanded gate's inputs, the inputs of a gate that is not listed for
# expansion, an expanded gate whose input nothing drives, and a gate put beside a routed gate that it does not read
RESTRUCTURE_CASES = tests/cases/restructure
RESTRUCTURE_RIGHT = patch.tcl:right.tcl patch.tcl:alias.tcl patch.tcl:expand.tcl patch.tcl:beside.tcl
RESTRUCTURE_WRONG = patch.tcl:wrong.tcl patch_reader.tcl:shared_net.tcl patch.tcl:alias_inverted.tcl \
  patch.tcl:move_wrong.tcl patch.tcl:expand_wrong.tcl patch.tcl:expand_unlisted.tcl patch.tcl:expand_undriven.tcl \
  patch.tcl:beside_wrong.tcl
.PHONY: restructure-check
restructure-check:
	@mkdir -p $(ECO_BUILD)/restructure_check
	@for case in $(RESTRUCTURE_RIGHT); do \
	  tclsh eco/restructure.tcl $(RESTRUCTURE_CASES)/$${case%:*} $(RESTRUCTURE_CASES)/routed.v \
	    $(RESTRUCTURE_CASES)/$${case#*:} $(ECO_BUILD)/restructure_check/out.tcl || \
	    { echo "restructure-check: FAIL, the right rewrite $${case#*:} failed"; exit 1; }; \
	done
	@for case in $(RESTRUCTURE_WRONG); do \
	  if tclsh eco/restructure.tcl $(RESTRUCTURE_CASES)/$${case%:*} $(RESTRUCTURE_CASES)/routed.v \
	      $(RESTRUCTURE_CASES)/$${case#*:} $(ECO_BUILD)/restructure_check/out.tcl \
	      2>$(ECO_BUILD)/restructure_check/$${case#*:}.log; then \
	    echo "restructure-check: FAIL, the wrong rewrite $${case#*:} passed"; exit 1; \
	  fi; \
	  grep -q '^restructure: FAIL' $(ECO_BUILD)/restructure_check/$${case#*:}.log || \
	    { echo "restructure-check: FAIL, $${case#*:} failed without a finding"; \
	      cat $(ECO_BUILD)/restructure_check/$${case#*:}.log; exit 1; }; \
	  echo "restructure-check: $${case#*:} refused: $$(cat $(ECO_BUILD)/restructure_check/$${case#*:}.log)"; \
	done
	@echo "restructure-check: PASSED"
