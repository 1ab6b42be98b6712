# Metal-only ECO stage
#
# Included from the top Makefile after flow/flow.mk. A change is a folder eco/NAME with the level that it changes
# (level), its RTL patch (rtl.patch) and the netlist edit that maps the patch onto the level's spares (edit.tcl).
# The stage takes the level's routed release from build/pnr and writes the patched layout, with its own views,
# to build/eco/NAME, a flow variant of its own. make eco ECO=NAME runs it and its checks.

ECO ?= apply_seen
ECO_DIR = eco/$(ECO)
ECO_LEVEL = $(strip $(file <$(ECO_DIR)/level))
ECO_BUILD = build/eco/$(ECO)
ECO_PNR = $(ECO_BUILD)/pnr
ECO_RESULTS = $(ECO_PNR)/$(ECO_LEVEL)
ECO_RELEASE = $(PNR_BUILD)/$(ECO_LEVEL)
ECO_CHECKS = $(ECO_BUILD)/checks
ECO_LAYER_NAMES = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp
# Layers that a metal-only change may draw: the metals and the vias between them, Metal1 up
ECO_METAL_LAYERS = Metal1 Via1 Metal2 Via2 Metal3 Via3 Metal4 Via4 Metal5 TopVia1 TopMetal1 TopVia2 TopMetal2
ECO_SIGNOFF = signoff/$(ECO_LEVEL)_eco.toml
ECO_SIGNOFF_GROUPS = logic timing decks placement,macros,grid,routing,antenna
ECO_SIGNOFF_OUT = $(BUILD_REAL)/eco/$(ECO)/signoff

.PHONY: eco eco-source eco-synth eco-route eco-layout eco-checks eco-compare eco-xor eco-top-xor eco-abstract \
  eco-equiv eco-signoff eco-check-fails
.PRECIOUS: $(STAMP_DIR)/eco-source-% $(STAMP_DIR)/eco-synth-%

# Patched copy of the level's RTL, and a design file that names it
$(STAMP_DIR)/eco-source-$(ECO): FORCE
	@$(stamp) $(ECO_DIR)/rtl.patch $(ECO_DIR)/level $(DESIGN_$(ECO_LEVEL)) $(RTL_$(ECO_LEVEL))

$(ECO_BUILD)/design.json: $(STAMP_DIR)/eco-source-$(ECO)
	rm -rf $(ECO_BUILD)/source && mkdir -p $(ECO_BUILD)/source
	tar -cf - $(RTL_$(ECO_LEVEL)) | tar -xf - -C $(ECO_BUILD)/source
	patch -d $(ECO_BUILD)/source -p1 --no-backup-if-mismatch <$(ECO_DIR)/rtl.patch
	$(PYTHON) -c 'import json, sys; d = json.load(open(sys.argv[1])); \
	  d["files"] = [sys.argv[3] + "/" + name for name in d["files"]]; \
	  json.dump(d, open(sys.argv[2], "w"), indent=2)' $(DESIGN_$(ECO_LEVEL)) $@ $(ECO_BUILD)/source

eco-source: $(ECO_BUILD)/design.json

# Synthesis of the patched RTL, for the sign-off's equivalence of the patched layout
DESIGN_eco = $(ECO_BUILD)/design.json
SDC_eco = $(SDC_$(ECO_LEVEL))
SYNTH_OPTIONS_eco = $(SYNTH_OPTIONS_$(ECO_LEVEL))
ECO_SYN = $(ECO_BUILD)/syn
ECO_NETLIST = $(ECO_SYN)/$(ECO_LEVEL).v

$(ECO_NETLIST): $(ECO_BUILD)/design.json $(KIT_DIR)/.built tools/synth.tcl
	$(call synthesize,eco)
	mkdir -p $(ECO_SYN) && cp $(SYN_BUILD)/eco/run/$(ECO_LEVEL).v $@

eco-synth: $(ECO_NETLIST)

# The stage: reconnect spares by the edit, route the changed nets alone, and write the patched layout
$(ECO_PNR)/%: private PNR_BUILD = $(ECO_PNR)

# A try that leaves routing violations at spares names them, and the next try takes other spares, up to
# ECO_TRIES tries
ECO_TRIES ?= 6
$(ECO_PNR)/%/final.odb: $(PNR_BUILD)/%/final.odb flow/eco.tcl $(ECO_DIR)/edit.tcl $(route_settings)
	@mkdir -p $(ECO_PNR)/$*/reports
	@rm -f $(ECO_PNR)/$*/reports/excluded.txt
	@for try in $$(seq $(ECO_TRIES)); do \
	  rm -f $(ECO_PNR)/$*/reports/unroutable.txt; \
	  echo "eco: try $$try"; \
	  if ( $(call pnr_corner_stage,eco.tcl,ECO_START=$(abspath $<) ECO_EDIT=$(abspath $(ECO_DIR)/edit.tcl) \
	    ECO_REPORTS=$(abspath $(ECO_PNR)/$*/reports) ECO_EXCLUDE=$(abspath $(ECO_PNR)/$*/reports/excluded.txt)) ); \
	  then exit 0; fi; \
	  if [ ! -s $(ECO_PNR)/$*/reports/unroutable.txt ]; then exit 1; fi; \
	  cat $(ECO_PNR)/$*/reports/unroutable.txt >>$(ECO_PNR)/$*/reports/excluded.txt; \
	done; echo "eco: no try routed clean"; exit 1

$(ECO_PNR)/%/final.def $(ECO_PNR)/%/final.v: $(ECO_PNR)/%/final.odb ;

$(ECO_PNR)/%/final.gds: $(ECO_PNR)/%/final.def flow/gds.py
	@$(call write_gds,$(GDS_$*))

$(ECO_PNR)/%/views.done: $(ECO_PNR)/%/final.odb flow/views.tcl $(route_settings)
	@$(write_views)
	touch $@

$(ECO_PNR)/%/reports/timing.rpt: $(ECO_PNR)/%/final.odb flow/stage_report.tcl $(route_settings)
	@$(call report_timing,final)
	@grep -h '^timing:' $(ECO_PNR)/$*/reports/timing_final_*.rpt | tee $@

$(ECO_PNR)/%/reports/trunk.rpt: $(ECO_PNR)/%/final.odb flow/trunk_report.tcl $(route_settings)
	@$(call pnr_corner_stage,trunk_report.tcl)

eco-route: $(ECO_RESULTS)/final.odb
eco-layout: $(ECO_RESULTS)/final.gds $(ECO_RESULTS)/views.done $(ECO_RESULTS)/reports/timing.rpt \
  $(ECO_RESULTS)/reports/trunk.rpt

# The top's GDS with the patched partition in place of the released one, from the top's released DEF
ECO_TOP_GDS = $(ECO_BUILD)/top/almonte_tpg.gds
$(ECO_TOP_GDS): $(ECO_RESULTS)/final.gds $(PNR_BUILD)/almonte_tpg/final.def flow/gds.py
	@mkdir -p $(dir $@)
	$(KLAYOUT) -zz -r flow/gds.py -rd source=$(PNR_BUILD)/almonte_tpg/final.def \
	  -rd lefs="$(abspath $(TECH_LEF) $(SC_LEF) $(MACRO_LEFS_almonte_tpg))" \
	  -rd cells="$(abspath $(CELL_GDS) $(MERGE_SRAM_GDS) $(ECO_RESULTS)/final.gds)" \
	  -rd layer_map=$(LAYER_MAP) -rd out=$@ 2>&1 | tee $(ECO_BUILD)/top/gds.log

# Checks of the stage
gds_xor = $(KLAYOUT) -b -r scripts/gds_xor.py -rd release=$(1) -rd patched=$(2) -rd layers=$(ECO_LAYER_NAMES) \
  -rd report=$(3) $(4)

# Every instance of the release in its place, and only the edit's pins moved
eco-compare: $(ECO_RESULTS)/final.def
	@mkdir -p $(ECO_CHECKS)
	$(PYTHON) scripts/eco_compare.py --release $(ECO_RELEASE)/final.def --patched $(ECO_RESULTS)/final.def \
	  --edits $(ECO_RESULTS)/reports/edits.txt --out $(ECO_CHECKS)/compare.rpt

# No layer below Metal1 differs from the release's
eco-xor: $(ECO_RESULTS)/final.gds
	@mkdir -p $(ECO_CHECKS)
	$(call gds_xor,$(ECO_RELEASE)/final.gds,$(ECO_RESULTS)/final.gds,$(ECO_CHECKS)/xor.rpt,\
	  -rd metal="$(ECO_METAL_LAYERS)")

# The top with the patched partition differs from the release's only inside the partitions
eco-top-xor: $(ECO_TOP_GDS)
	@mkdir -p $(ECO_CHECKS)
	$(call gds_xor,$(PNR_BUILD)/almonte_tpg/final.gds,$(ECO_TOP_GDS),$(ECO_CHECKS)/top_xor.rpt,\
	  -rd inside=$(ECO_LEVEL))

# The partition's abstract, which the top reads, is the release's
eco-abstract: $(ECO_RESULTS)/views.done
	@diff <(grep -v '^#' $(ECO_RELEASE)/$(ECO_LEVEL).lef) <(grep -v '^#' $(ECO_RESULTS)/$(ECO_LEVEL).lef) \
	  >$(ECO_CHECKS)/abstract.diff && echo "eco-abstract: $(ECO_LEVEL).lef equals the release's" || \
	  { echo "eco-abstract: FAILED, $(ECO_LEVEL).lef differs from the release's ($(ECO_CHECKS)/abstract.diff)"; \
	    exit 1; }

# The patched netlist equals the patched RTL and differs from the released RTL
ECO_EQUIV = $(BUILD_REAL)/eco/$(ECO)/equiv
eco-equiv: $(ECO_RESULTS)/final.v $(ECO_BUILD)/design.json
	@echo "eco-equiv: patched netlist against the patched RTL"
	@$(call netlist_equivalence,$(ECO_EQUIV)/patched,$(abspath $(ECO_RESULTS)/final.v),\
	  $(addprefix $(abspath $(ECO_BUILD)/source)/,$(RTL_$(ECO_LEVEL))),$(abspath $(SYN_BUILD)/$(ECO_LEVEL)/run/stages))
	@echo "eco-equiv: patched netlist against the released RTL"
	@$(call netlist_equivalence,$(ECO_EQUIV)/released,$(abspath $(ECO_RESULTS)/final.v),\
	  $(abspath $(RTL_$(ECO_LEVEL))),$(abspath $(SYN_BUILD)/$(ECO_LEVEL)/run/stages))
	@patched=$$(cat $(ECO_EQUIV)/patched/status); released=$$(cat $(ECO_EQUIV)/released/status); \
	echo "eco-equiv: against the patched RTL status $$patched (0 is equal), against the released RTL status \
	  $$released (1 is not equal)"; \
	[ "$$patched" = 0 ] && [ "$$released" = 1 ] || { echo "eco-equiv: FAILED"; exit 1; }; \
	echo "eco-equiv: passed"

# The sign-off groups that read no bench, each in a folder of its own
eco-signoff: $(ECO_RESULTS)/final.gds $(ECO_NETLIST)
	@failed=0; for group in $(ECO_SIGNOFF_GROUPS); do \
	  echo "eco-signoff: $$group"; \
	  $(SIGNOFF) run $(ECO_SIGNOFF) -D change=$(ECO) --only $$group --out $(ECO_SIGNOFF_OUT)/$${group%%,*} \
	    >$(ECO_CHECKS)/signoff_$${group%%,*}.log 2>&1 || failed=$$((failed + 1)); \
	  tail -n 1 $(ECO_CHECKS)/signoff_$${group%%,*}.log; \
	done; [ $$failed -eq 0 ]

eco-checks: eco-compare eco-xor eco-top-xor eco-abstract eco-equiv
eco: eco-layout eco-checks eco-signoff

# The stage's checks on bad inputs: a patched DEF and a patched GDS with one released cell moved, and the top's GDS
# with one of its own cells moved, must each fail
ECO_BAD = $(ECO_CHECKS)/bad
eco-check-fails: $(ECO_RESULTS)/final.def $(ECO_RESULTS)/final.gds $(ECO_TOP_GDS)
	@rm -rf $(ECO_BAD) && mkdir -p $(ECO_BAD)
	@$(PYTHON) scripts/move_cell.py def $(ECO_RESULTS)/final.def $(ECO_BAD)/moved.def
	@$(KLAYOUT) -b -r scripts/move_cell.py -rd source=$(ECO_RESULTS)/final.gds -rd out=$(ECO_BAD)/moved.gds
	@$(KLAYOUT) -b -r scripts/move_cell.py -rd source=$(ECO_TOP_GDS) -rd out=$(ECO_BAD)/top_moved.gds
	@failed=0; \
	if $(PYTHON) scripts/eco_compare.py --release $(ECO_RELEASE)/final.def --patched $(ECO_BAD)/moved.def \
	  --edits $(ECO_RESULTS)/reports/edits.txt --out $(ECO_BAD)/compare.rpt >$(ECO_BAD)/compare.log 2>&1; then \
	  echo "eco-check-fails: the comparison passed a layout with a moved cell"; failed=1; \
	else echo "eco-check-fails: comparison: $$(tail -n 1 $(ECO_BAD)/compare.log)"; fi; \
	if $(call gds_xor,$(ECO_RELEASE)/final.gds,$(ECO_BAD)/moved.gds,$(ECO_BAD)/xor.rpt,\
	  -rd metal="$(ECO_METAL_LAYERS)") >$(ECO_BAD)/xor.log 2>&1; then \
	  echo "eco-check-fails: the XOR passed a GDS with a moved cell"; failed=1; \
	else echo "eco-check-fails: XOR: $$(tail -n 1 $(ECO_BAD)/xor.log)"; fi; \
	if $(call gds_xor,$(PNR_BUILD)/almonte_tpg/final.gds,$(ECO_BAD)/top_moved.gds,$(ECO_BAD)/top_xor.rpt,\
	  -rd inside=$(ECO_LEVEL)) >$(ECO_BAD)/top_xor.log 2>&1; then \
	  echo "eco-check-fails: the top's XOR passed a top with a moved cell"; failed=1; \
	else echo "eco-check-fails: top XOR: $$(tail -n 1 $(ECO_BAD)/top_xor.log)"; fi; \
	[ $$failed -eq 0 ] && echo "eco-check-fails: passed, each check failed on its bad input"
