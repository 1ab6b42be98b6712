# Almonte-TPG build

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DEFAULT_GOAL := synth

PYTHON ?= python3
SIGNOFF ?= signoff
# Options of the whole sign-off runs of make signoff, such as --record or -j 8
SIGNOFF_FLAGS ?=
PDK_ROOT ?= /opt/pdk
KIT_SOURCE = $(PDK_ROOT)/ihp-sg13g2/libs.ref

# Build folders
BUILD_REAL := $(shell mkdir -p build && readlink -f build)
KIT_DIR = build/kit
SYN_BUILD = build/syn
PNR_BUILD = build/pnr
STAMP_DIR = build/stamps

# Designs and their RTL, as the design JSON files list it
DESIGN_almonte_tpg = design.json
DESIGN_tpg_partition = designs/tpg_partition.json
design_files = $(shell $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))
RTL_almonte_tpg := $(call design_files,$(DESIGN_almonte_tpg))
RTL_tpg_partition := $(call design_files,$(DESIGN_tpg_partition))

# Constraints; synthesis times the aged functional mode
SDC_almonte_tpg = constraints/almonte_tpg.func.sdc
SDC_tpg_partition = constraints/tpg_partition.func.sdc
CONSTRAINTS_almonte_tpg = $(sort $(wildcard constraints/almonte_tpg.*)) constraints/long_life.tcl
CONSTRAINTS_tpg_partition = $(sort $(wildcard constraints/tpg_partition.*)) constraints/long_life.tcl

# Synthesized netlists; the top keeps the partition as a black box
NETLIST_almonte_tpg = $(SYN_BUILD)/almonte_tpg/almonte_tpg.v
NETLIST_tpg_partition = $(SYN_BUILD)/tpg_partition/tpg_partition.v
SYNTH_OPTIONS_almonte_tpg = -blackbox tpg_partition
SYNTH_OPTIONS_tpg_partition =
SYNTH_LIBS = $(KIT_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(KIT_DIR)/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib \
  $(KIT_DIR)/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib \
  $(KIT_DIR)/lef/sg13g2_tech.lef $(KIT_DIR)/lef/sg13g2_stdcell.lef

# Placed partition, as the layout stages leave it, for the checks of every landing
PLACED_NETLIST_tpg_partition ?= $(PNR_BUILD)/tpg_partition/6_dpl.v
PLACED_DEF_tpg_partition ?= $(PNR_BUILD)/tpg_partition/6_dpl.def

include tools/tools.mk
include flow/flow.mk
include eco/eco.mk
include tests/lockstep/lockstep.mk
include tests/merge_store/merge_store.mk
include tests/hit_queue/hit_queue.mk
include tests/rated_load/rated_load.mk
include tests/spares/spares.mk
include tests/trunk/trunk.mk

stamp = scripts/stamp.sh $@

.PHONY: FORCE kit synth synth-partition synth-top equiv-partition equiv-mutant mutant-proofs test signoff clean
FORCE:

# Keep stamps and markers, which pattern rules would otherwise delete as intermediate files
.PRECIOUS: $(STAMP_DIR)/synth-% $(SYN_BUILD)/%/synth.done

# Run-time kit copy under the long-life rules
$(STAMP_DIR)/kit: FORCE
	@$(stamp) constraints/long_life.tcl $$(tclsh constraints/long_life.tcl inputs $(KIT_SOURCE))

$(KIT_DIR)/.built: $(STAMP_DIR)/kit
	tclsh constraints/long_life.tcl $(KIT_SOURCE) $(KIT_DIR)
	touch $@

kit: $(KIT_DIR)/.built

# Synthesis. The netlist is replaced only when its content changes, so that later stages follow content.
$(STAMP_DIR)/synth-%: FORCE $(KIT_DIR)/.built
	@$(stamp) tools/synth.tcl tools/tools.mk $(DESIGN_$*) $(RTL_$*) $(CONSTRAINTS_$*) $(SYNTH_LIBS)

$(SYN_BUILD)/%/synth.done: $(STAMP_DIR)/synth-%
	$(call synthesize,$*)
	cmp -s $(SYN_BUILD)/$*/run/$*.v $(NETLIST_$*) || cp $(SYN_BUILD)/$*/run/$*.v $(NETLIST_$*)
	touch $@

$(NETLIST_almonte_tpg): $(SYN_BUILD)/almonte_tpg/synth.done ;
$(NETLIST_tpg_partition): $(SYN_BUILD)/tpg_partition/synth.done ;

synth-partition: $(NETLIST_tpg_partition)
synth-top: $(NETLIST_almonte_tpg)
synth: synth-partition synth-top

# Equivalence of the partition netlist (by default the synthesized one) with its RTL
$(STAMP_DIR)/equiv-tpg_partition: FORCE $(EQUIV_NETLIST_tpg_partition) $(KIT_DIR)/.built
	@$(stamp) $(EQUIV_NETLIST_tpg_partition) $(RTL_tpg_partition) tools/equiv_tpg_partition.yaml \
	  tools/drop_ports.tcl tools/tools.mk $(EQUIV_LIBS_tpg_partition)

build/equiv/tpg_partition.pass: $(STAMP_DIR)/equiv-tpg_partition
	rm -f $@
	$(call equivalence,tpg_partition)
	touch $@

equiv-partition: build/equiv/tpg_partition.pass

# Equivalence of the partition with one mutation (MUTANT, a patch of tests/cases/mutants) against its RTL
equiv-mutant: $(KIT_DIR)/.built
	@test -n "$(MUTANT)" || { echo "equiv-mutant: give MUTANT=PATCH" >&2; exit 2; }
	$(call mutant_equivalence,$(MUTANT))

# Proofs that the surviving mutants change nothing that their assemblies pass on
mutant-proofs:
	sh scripts/mutant_proofs.sh $(BUILD_REAL)/mutant_proofs

# Checks of every landing: each step runs, and the last line counts them
CI_ONLY ?= lock,design,bench,coverage,mutants
ci_step = echo "test: $(1)"; if $(2); then passed=$$((passed + 1)); echo "test: $(1) passed"; \
  else failed=$$((failed + 1)); echo "test: $(1) FAILED"; fi;

test: kit
	@passed=0; failed=0; \
	$(call ci_step,top bench,$(SIGNOFF) run signoff/almonte_tpg.toml --only $(CI_ONLY)) \
	$(call ci_step,partition placement and floorplan check,$(MAKE) check-tpg_partition) \
	$(call ci_step,partition placement gate,$(MAKE) gate-tpg_partition) \
	$(call ci_step,partition equivalence,$(MAKE) equiv-partition EQUIV_NETLIST_tpg_partition=$(PLACED_NETLIST_tpg_partition)) \
	$(call ci_step,partition early sign-off,$(SIGNOFF) run signoff/tpg_partition.toml --early $(PLACED_DEF_tpg_partition)) \
	$(call ci_step,top synthesis,$(MAKE) synth-top) \
	$(call ci_step,top early sign-off,$(SIGNOFF) run signoff/almonte_tpg.toml --early $(NETLIST_almonte_tpg)) \
	$(call ci_step,merge drain run,$(MAKE) merge-drain-run) \
	$(call ci_step,merge store test,$(MAKE) merge-store-test) \
	$(call ci_step,hit queue test,$(MAKE) hit-queue-test) \
	$(call ci_step,rated load test,$(MAKE) rated-load-test) \
	$(call ci_step,trunk choice at a partition clock pin,$(MAKE) trunk-choice-test) \
	$(call ci_step,partition lockstep beside release 1.3.1,$(MAKE) lockstep) \
	$(call ci_step,lockstep fails on a deliberate change,$(MAKE) lockstep-check-fails) \
	$(call ci_step,spare cell report fails on bad layouts,$(MAKE) spare-report-check-fails) \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# Every level to GDS, then the full sign-off of each, partition first
signoff: kit
	$(MAKE) final-tpg_partition views-tpg_partition
	$(SIGNOFF) run $(SIGNOFF_FLAGS) signoff/tpg_partition.toml
	$(MAKE) final-almonte_tpg
	$(SIGNOFF) run $(SIGNOFF_FLAGS) signoff/almonte_tpg.toml
	$(MAKE) handoff
	$(MAKE) -k -j 2 project-checks

# Everything built; build/ itself is a link and stays
clean:
	rm -rf build/*

# Project checks beyond the sign-off command, on each level's routed netlist where there is one
CHECKS_BUILD = build/checks
CHECK_NETLIST_tpg_partition ?= $(firstword $(wildcard $(PNR_BUILD)/tpg_partition/final.v) \
  $(PNR_BUILD)/tpg_partition/6_dpl.v)
# The top's routed layout and sign-off run, which the checks and the hand-off take
TOP_RESULTS = $(PNR_BUILD)/almonte_tpg
TOP_SIGNOFF = almonte_tpg
CHECK_NETLIST_almonte_tpg ?= $(firstword $(wildcard $(TOP_RESULTS)/final.v) $(PNR_BUILD)/almonte_tpg/6_dpl.v)
SCAN_CHAINS_tpg_partition ?= $(PNR_BUILD)/tpg_partition/scan_chains.txt
SCAN_CHAINS_almonte_tpg ?= $(TOP_RESULTS)/scan_chains.txt
require_files = for file in $(1); do [ -f $$file ] || { echo "$@: $$file is missing" >&2; exit 1; }; done

.PHONY: scan-shift four-state flat-timing

# Shift through every chain of the partition alone, then of the block at its 20 scan pins
scan-shift:
	@$(call require_files,$(CHECK_NETLIST_tpg_partition) $(CHECK_NETLIST_almonte_tpg) \
	  $(SCAN_CHAINS_tpg_partition) $(SCAN_CHAINS_almonte_tpg))
	@echo "scan-shift: partition $(CHECK_NETLIST_tpg_partition)"
	@$(call gate_simulation,$(CHECKS_BUILD)/scan/partition,scan_shift_tb,tests/scan/scan_shift_tb.sv, \
	  $(CHECK_NETLIST_tpg_partition),+chains=$(SCAN_CHAINS_tpg_partition))
	@echo "scan-shift: block $(CHECK_NETLIST_almonte_tpg) with four partitions"
	@$(call gate_simulation,$(CHECKS_BUILD)/scan/block,scan_shift_tb,-DBLOCK tests/scan/scan_shift_tb.sv, \
	  $(CHECK_NETLIST_almonte_tpg) $(CHECK_NETLIST_tpg_partition), \
	  +top_chains=$(SCAN_CHAINS_almonte_tpg) +partition_chains=$(SCAN_CHAINS_tpg_partition))

# Reset the block from unknown flops and memories, and keep every control output known
four-state:
	@$(call require_files,$(CHECK_NETLIST_tpg_partition) $(CHECK_NETLIST_almonte_tpg))
	@echo "four-state: block $(CHECK_NETLIST_almonte_tpg) with four partitions"
	@$(call gate_simulation,$(CHECKS_BUILD)/four_state/block,four_state_tb,tests/four_state/four_state_tb.sv, \
	  $(CHECK_NETLIST_almonte_tpg) $(CHECK_NETLIST_tpg_partition))

# Flat timing of the top with four partitions, each level from the netlist and the corner's parasitics of its
# own sign-off run, which must be newer than the level's routed layout. FLAT_SPEF_DIR_<level> and
# FLAT_NETLIST_<level> name others; an empty FLAT_SPEF_DIR_<level> extracts the routed layout, or estimates the
# placement, once for both corners.
FLAT_BUILD = $(CHECKS_BUILD)/flat
FLAT_MODES = func func_fresh shift
FLAT_CORNERS = slow fast
FLAT_LIBS_slow = $(KIT_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(KIT_DIR)/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib \
  $(KIT_DIR)/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib
FLAT_LIBS_fast = $(KIT_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $(KIT_DIR)/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_fast_1p32V_m55C.lib \
  $(KIT_DIR)/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C.lib
FLAT_SPEF_NAME_slow = slow_1p08V_125C
FLAT_SPEF_NAME_fast = fast_1p32V_m40C
SIGNOFF_BUILD = build/signoff
FLAT_SPEF_DIR_tpg_partition ?= $(SIGNOFF_BUILD)/tpg_partition/parasitics
FLAT_SPEF_DIR_almonte_tpg ?= $(SIGNOFF_BUILD)/$(TOP_SIGNOFF)/parasitics
FLAT_DB_tpg_partition ?= $(firstword $(wildcard $(PNR_BUILD)/tpg_partition/final.odb) \
  $(PNR_BUILD)/tpg_partition/6_dpl.odb)
FLAT_DB_almonte_tpg ?= $(firstword $(wildcard $(TOP_RESULTS)/final.odb) $(PNR_BUILD)/almonte_tpg/6_dpl.odb)
FLAT_NETLIST_tpg_partition ?= $(if $(FLAT_SPEF_DIR_tpg_partition),$(SIGNOFF_BUILD)/tpg_partition/layout/final.v,$(FLAT_DB_tpg_partition:.odb=.v))
FLAT_NETLIST_almonte_tpg ?= $(if $(FLAT_SPEF_DIR_almonte_tpg),$(SIGNOFF_BUILD)/$(TOP_SIGNOFF)/layout/final.v,$(FLAT_DB_almonte_tpg:.odb=.v))
flat_kind = $(if $(FLAT_SPEF_DIR_$(1)),signed-off,$(if $(filter %/final.odb,$(FLAT_DB_$(1))),extracted,estimated))
flat_spef = $(if $(FLAT_SPEF_DIR_$(1)),$(FLAT_SPEF_DIR_$(1))/$(FLAT_SPEF_NAME_$(2)).spef,$(FLAT_BUILD)/$(1).spef)
flat_method = $(if $(filter extracted,$(call flat_kind,$(1))),extract,estimate)
flat_parasitics = $(if $(FLAT_SPEF_DIR_$(1)),,$(call level_parasitics,$(1),$(FLAT_DB_$(1)),$(call flat_method,$(1)),$(FLAT_BUILD)/$(1).spef))
# A level's sign-off parasitics must be newer than its routed layout
FLAT_DEF_tpg_partition = $(PNR_BUILD)/tpg_partition/final.def
FLAT_DEF_almonte_tpg = $(TOP_RESULTS)/final.def
flat_fresh = $(if $(FLAT_SPEF_DIR_$(1)),$(foreach corner,$(FLAT_CORNERS),[ $(call flat_spef,$(1),$(corner)) -nt \
  $(FLAT_DEF_$(1)) ] || { echo "flat-timing: $(call flat_spef,$(1),$(corner)) is older than the routed $(1):\
  run its sign-off first" >&2; exit 1; };) true,true)
# Clocks are propagated only when both levels have their trees; a placed level has none, so clocks stay ideal.
FLAT_CLOCK_TREE_BUILT = $(if $(filter estimated,$(call flat_kind,almonte_tpg) $(call flat_kind,tpg_partition)),0,1)
FLAT_NOTE = top $(call flat_kind,almonte_tpg), partition $(call flat_kind,tpg_partition), clocks $(if $(filter \
  1,$(FLAT_CLOCK_TREE_BUILT)),propagated,ideal)

# Release 2.0's floors for the flat view: setup at least +0.13 ns and hold at least +0.013 ns in every mode and
# corner, on paths inside and across the partitions' edges
FLAT_SETUP_FLOOR ?= 0.13
FLAT_HOLD_FLOOR ?= 0.013

flat-timing:
	@$(call require_files,$(FLAT_NETLIST_almonte_tpg) $(FLAT_NETLIST_tpg_partition) \
	  $(if $(FLAT_SPEF_DIR_almonte_tpg),,$(FLAT_DB_almonte_tpg)) $(if $(FLAT_SPEF_DIR_tpg_partition),,$(FLAT_DB_tpg_partition)) \
	  $(foreach corner,$(FLAT_CORNERS),$(if $(FLAT_SPEF_DIR_almonte_tpg),$(call flat_spef,almonte_tpg,$(corner))) \
	    $(if $(FLAT_SPEF_DIR_tpg_partition),$(call flat_spef,tpg_partition,$(corner)))))
	@$(call flat_fresh,almonte_tpg)
	@$(call flat_fresh,tpg_partition)
	@echo "flat-timing: top $(FLAT_NETLIST_almonte_tpg), $(call flat_kind,almonte_tpg) parasitics"
	@echo "flat-timing: partition $(FLAT_NETLIST_tpg_partition), $(call flat_kind,tpg_partition) parasitics"
	rm -rf $(FLAT_BUILD)
	$(call flat_parasitics,almonte_tpg)
	$(call flat_parasitics,tpg_partition)
	@$(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),echo "flat-timing: $(mode) at $(corner)" && \
	  $(call flat_timing_run,$(mode),$(corner),$(FLAT_BUILD)/$(mode)_$(corner)) && )) true
	@tclsh scripts/flat_timing_table.tcl $(FLAT_BUILD) "$(FLAT_MODES)" "$(FLAT_CORNERS)" "$(FLAT_NOTE)" \
	  $(FLAT_SETUP_FLOOR) $(FLAT_HOLD_FLOOR)

# Metal2 under the partition's pins: every landing at least PIN_METAL2_LEAST um2, a margin over the kit's 0.144 um2
# (rule M2.d) that a grid snap or a moved pin cannot take
PIN_METAL2_LEAST ?= 0.16
PIN_METAL2_GDS ?= $(PNR_BUILD)/tpg_partition/final.gds

.PHONY: pin-metal2
pin-metal2: $(PIN_METAL2_GDS)
	@mkdir -p $(CHECKS_BUILD)
	$(KLAYOUT) -b -r scripts/pin_metal2.py -rd gds=$(PIN_METAL2_GDS) -rd edge=1 -rd least=$(PIN_METAL2_LEAST) \
	  -rd report=$(CHECKS_BUILD)/pin_metal2.rpt

# Signal and supply tracks that cross the top's vertical channel and rings, by what the wires carry
.PHONY: channel-usage
channel-usage: $(PNR_BUILD)/almonte_tpg/final.odb
	@mkdir -p $(CHECKS_BUILD)
	CHANNEL_DB=$(PNR_BUILD)/almonte_tpg/final.odb CHANNEL_REPORT=$(CHECKS_BUILD)/channel_usage.rpt \
	  $(PNR) $(PNR_FLAGS) scripts/channel_usage.tcl

# Antenna check of each level's routed GDS by a stricter copy of the kit's antenna deck. The kit's deck takes any
# diffusion on a net as its diode, even one that only a higher metal joins, so it passes a long wire from the
# partition edge to a gate whose driver lies across the edge. The copy counts a layer's area unless a diode is
# joined by that layer or one below, and judges every gate by the limit without diode. Markers up to
# ANTENNA_STANDING times a rule's limit stand and are listed. A marker above that, or one without a ratio, fails.
ANTENNA_BUILD ?= $(CHECKS_BUILD)/antenna
ANTENNA_KIT_DECKS = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
ANTENNA_DECK = $(ANTENNA_BUILD)/strict_antenna.drc
ANTENNA_GDS_tpg_partition ?= $(PNR_BUILD)/tpg_partition/final.gds
ANTENNA_GDS_almonte_tpg ?= $(TOP_RESULTS)/final.gds
ANTENNA_LEVELS ?= tpg_partition almonte_tpg
ANTENNA_STANDING ?= 1.1
# The deck hands its thread count to KLayout, which uses it only in tiling mode. The deck has no tiles and runs
# in deep mode, so a level keeps one core busy for most of its run.
ANTENNA_THREADS ?= 4

.PHONY: antenna-check
.PRECIOUS: $(ANTENNA_BUILD)/%/inputs.stamp $(ANTENNA_BUILD)/%/antenna.lyrdb

# Derive the strict deck, and fail unless each of the four edits applies exactly once
$(ANTENNA_DECK): FORCE
	@mkdir -p $(dir $@)
	@sed -e 's/area(d) > 0.16 ? 1 : 0/0/' -e 's/{ var =>/{ "d" => diode, var =>/' \
	  -e 's/area(#{var})/area(d) > 0.16 ? 0 : &/' -e "s|^ *script_dir = .*|script_dir = '$(ANTENNA_KIT_DECKS)'|" \
	  $(ANTENNA_KIT_DECKS)/antenna.drc >$@.new
	@changed=$$(diff $(ANTENNA_KIT_DECKS)/antenna.drc $@.new | grep -c '^>'); \
	for edit in "put('has_diode', 0)" '{ "d" => diode, var =>' 'area(d) > 0.16 ? 0 : area(#{var})' \
	    "script_dir = '$(ANTENNA_KIT_DECKS)'"; do \
	  count=$$(grep -cF "$$edit" $@.new); \
	  if [ $$count -ne 1 ]; then echo "antenna: the kit's deck has changed: '$$edit' occurs $$count times" >&2; \
	    rm -f $@.new; exit 1; fi; \
	done; \
	if [ $$changed -ne 4 ]; then echo "antenna: the kit's deck has changed: $$changed lines edited, not 4" >&2; \
	  rm -f $@.new; exit 1; fi
	@cmp -s $@.new $@ && rm $@.new || { mv $@.new $@; echo "antenna: derived $@"; }

$(ANTENNA_BUILD)/%/inputs.stamp: FORCE $(ANTENNA_DECK)
	@scripts/stamp.sh $@ $(ANTENNA_GDS_$*) $(ANTENNA_DECK)

# Run the deck on one level; the report is kept only when KLayout ends cleanly
$(ANTENNA_BUILD)/%/antenna.lyrdb: $(ANTENNA_BUILD)/%/inputs.stamp
	@rm -f $@ $(@:.lyrdb=.part.lyrdb)
	@echo "antenna: $* from $(ANTENNA_GDS_$*), $(ANTENNA_THREADS) threads"
	@start=$$(date +%s); \
	$(KLAYOUT) -b -r $(ANTENNA_DECK) -rd input=$(ANTENNA_GDS_$*) -rd topcell=$* \
	  -rd report=$(abspath $(@:.lyrdb=.part.lyrdb)) -rd run_mode=deep -rd threads=$(ANTENNA_THREADS) 2>&1 | \
	  tee $(ANTENNA_BUILD)/$*/klayout.log || { echo "antenna: KLayout failed on $*" >&2; exit 1; }; \
	echo "antenna: $* ran for $$(( $$(date +%s) - start )) s" | tee $(ANTENNA_BUILD)/$*/time.txt
	@mv $(@:.lyrdb=.part.lyrdb) $@

antenna-check: $(foreach level,$(ANTENNA_LEVELS),$(ANTENNA_BUILD)/$(level)/antenna.lyrdb)
	@$(PYTHON) scripts/antenna_report.py --standing $(ANTENNA_STANDING) $(foreach level,$(ANTENNA_LEVELS), \
	  --level $(level) $(ANTENNA_BUILD)/$(level)/antenna.lyrdb $(ANTENNA_BUILD)/$(level)/klayout.log)

# The testbench's runs with the merge store probes, which reach into the design and so build only on RTL. Each run
# must end in BENCH PASS.
PROBE_BUILD = $(CHECKS_BUILD)/merge_probes
probe_files = $(shell $(PYTHON) -c 'import json, sys; d = json.load(open(sys.argv[1])); \
  print(" ".join(d["files"] + d["bench"]["files"]))' $(DESIGN_almonte_tpg))

# The runs in the design's own build and the builds with more taps stand apart, so that make -k runs both
.PHONY: merge-probes merge-probes-runs
merge-probes: merge-probes-runs merge-probes-taps

merge-probes-runs:
	@rm -rf $(PROBE_BUILD) && mkdir -p $(PROBE_BUILD)
	@echo "merge-probes: building the testbench with MERGE_PROBES"
	@$(call bench_build,$(PROBE_BUILD)/obj,-DMERGE_PROBES,almonte_tpg_tb,$(GATE_MODELS) $(probe_files))
	@$(PYTHON) -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' \
	  $(DESIGN_almonte_tpg) >$(PROBE_BUILD)/runs.txt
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
# design's own tap count, which reaches none of the cases, so that build fails.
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
  sed 's/REG_WIRE_TAPS = [0-9]*;/REG_WIRE_TAPS = $(1);/' rtl/tpg_pkg.sv >$$folder/tpg_pkg.sv; \
  echo "merge-probes: building the testbench with MERGE_PROBES and REG_WIRE_TAPS $(1) in $$folder"; \
  if { $(call bench_build,$$folder/obj,-DMERGE_PROBES,almonte_tpg_tb,$(GATE_MODELS) \
    $(patsubst rtl/tpg_pkg.sv,$$folder/tpg_pkg.sv,$(probe_files))); }; then \
    echo "merge-probes: $(1)-tap build done in $$(( $$(date +%s) - start )) s"; \
    scripts/merge_probe_run.sh $$folder/obj/Valmonte_tpg_tb $$folder/run.log $(1) "$(call merge_probe_reach,$(1))" \
      $(MERGE_PROBE_RUN) || failed=$$((failed + 1)); \
  else failed=$$((failed + 1)); echo "merge-probes: $(1)-tap build FAILED ($$folder/obj.log)"; fi;

.PHONY: merge-probes-taps
merge-probes-taps:
	@failed=0; $(foreach taps,$(MERGE_PROBE_TAPS),$(call merge_probe_build,$(taps))) \
	echo "merge-probes: builds with $(MERGE_PROBE_TAPS) wire taps, $$failed failed"; [ $$failed -eq 0 ]

# The bench's merge_drain run on the RTL, with no probes
# The bench's twelfth run, queue_boundary, ends with the same sequence, so every sign-off runs it there. The bench
# takes at most twelve runs and the project's list holds twelve, so the sequence alone, under its own name and seed,
# stands beside the list, in make test and in the project's checks, where a failure names the drain.
MERGE_DRAIN_BUILD = $(CHECKS_BUILD)/merge_drain
MERGE_DRAIN_RUN ?= +test=merge_drain +seed=5

.PHONY: merge-drain-run
merge-drain-run:
	@rm -rf $(MERGE_DRAIN_BUILD) && mkdir -p $(MERGE_DRAIN_BUILD)
	@echo "merge-drain: building the testbench"
	@$(call bench_build,$(MERGE_DRAIN_BUILD)/obj,,almonte_tpg_tb,$(GATE_MODELS) $(probe_files))
	@echo "merge-drain: running $(MERGE_DRAIN_RUN)"
	@$(MERGE_DRAIN_BUILD)/obj/Valmonte_tpg_tb $(MERGE_DRAIN_RUN) >$(MERGE_DRAIN_BUILD)/run.log 2>&1; status=$$?; \
	if [ $$status -eq 0 ] && grep -q '^BENCH PASS$$' $(MERGE_DRAIN_BUILD)/run.log && \
	  ! grep -q 'BENCH FAIL\|^ERROR' $(MERGE_DRAIN_BUILD)/run.log; then \
	  echo "merge-drain: passed"; \
	else echo "merge-drain: FAILED (exit $$status, $(MERGE_DRAIN_BUILD)/run.log)"; exit 1; fi

# The project's own checks beside the sign-off command, on the routed levels
.PHONY: project-checks
project-checks: scan-shift four-state flat-timing trunk-tpg_partition $(TOP_RESULTS)/reports/trunk.rpt \
  check-tpg_partition check-almonte_tpg $(TOP_RESULTS)/reports/check_final.rpt antenna-check mutant-proofs merge-probes \
  merge-drain-run merge-store-test hit-queue-test rated-load-test trunk-choice-test lockstep lockstep-check-fails spare-report spare-report-check-fails \
  pin-metal2

# Floorplan and scan check of a routed level
$(PNR_BUILD)/%/reports/check_final.rpt: $(PNR_BUILD)/%/final.odb flow/check_floorplan.tcl $(pnr_settings)
	@$(call pnr_stage,check_floorplan.tcl,CHECK_STAGE=final)

# Hand-off views of both levels, from the routed databases and the sign-off runs' parasitics
HANDOFF_BUILD = build/handoff
HANDOFF_FROM_tpg_partition = $(PNR_BUILD)/tpg_partition
HANDOFF_FROM_almonte_tpg = $(TOP_RESULTS)
HANDOFF_SIGNOFF_tpg_partition = tpg_partition
HANDOFF_SIGNOFF_almonte_tpg = $(TOP_SIGNOFF)
handoff_level = out=$(HANDOFF_BUILD)/$(1); from=$(HANDOFF_FROM_$(1)); rm -rf $$out; mkdir -p $$out; \
  cp $$from/final.gds $$out/$(1).gds; \
  cp $$from/final.def $$out/$(1).def; \
  cp $$from/$(1).lef $$out/$(1).lef; \
  for corner in slow typ fast; do cp $$from/$(1)_$$corner.lib $$out/; done; \
  cp $$from/final.v $$out/$(1).v; \
  cp $$from/$(1)_pg.v $$out/$(1)_pg.v; \
  for mode in func func_fresh shift; do cp constraints/$(1).$$mode.sdc $$out/$(1)_$$mode.sdc; done; \
  cp constraints/$(1).*.tcl constraints/long_life.tcl $$out/; \
  cp $$from/reports/trunk.rpt $$out/$(1)_trunks.rpt; \
  for corner in slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C; do \
    spef=$(SIGNOFF_BUILD)/$(HANDOFF_SIGNOFF_$(1))/parasitics/$$corner.spef; \
    if [ ! $$spef -nt $$from/final.def ]; then \
      echo "handoff: $$spef is missing or older than the routed $(1): run its sign-off first" >&2; exit 1; fi; \
    cp $$spef $$out/$(1)_$${corner%%_*}.spef; \
  done; \
  for file in $$out/*; do \
    if [ ! -s $$file ]; then echo "handoff: $$file is empty" >&2; exit 1; fi; \
  done; \
  echo "handoff: $$out, $$(ls $$out | wc -l) files"; ls $$out

.PHONY: handoff
handoff: views-tpg_partition trunk-tpg_partition $(TOP_RESULTS)/views.done $(TOP_RESULTS)/reports/trunk.rpt
	@$(call handoff_level,tpg_partition)
	@$(call handoff_level,almonte_tpg)