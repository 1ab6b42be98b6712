# Almonte-TPG build

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DEFAULT_GOAL := synth

PYTHON ?= python3
SIGNOFF ?= signoff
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

stamp = scripts/stamp.sh $@

.PHONY: FORCE kit synth synth-partition synth-top equiv-partition test signoff clean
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

# Checks of every landing: each step runs, and the last line counts them
CI_ONLY ?= lock,design,bench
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
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# Every level to GDS, then the full sign-off of each, partition first
signoff: kit
	$(MAKE) final-tpg_partition views-tpg_partition
	$(SIGNOFF) run signoff/tpg_partition.toml
	$(MAKE) final-almonte_tpg
	$(SIGNOFF) run signoff/almonte_tpg.toml
	$(MAKE) project-checks

# Everything built; build/ itself is a link and stays
clean:
	rm -rf build/*
