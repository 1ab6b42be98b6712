# Layout stages through detailed placement
#
# Included from the top Makefile, which runs in the repository root, after tools/tools.mk, which names the router
# and its flags ($(PNR), $(PNR_FLAGS)). Pictures are drawn with OpenROAD from the DEF.

FLOW_DIR := $(abspath flow)
PNR_BUILD ?= build/pnr
SYN_BUILD ?= build/syn
KIT_DIR ?= build/kit
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/ihp-sg13g2
OPENROAD ?= openroad

# kit views
TECH_LEF ?= $(KIT_DIR)/lef/sg13g2_tech.lef
SC_LEF ?= $(KIT_DIR)/lef/sg13g2_stdcell.lef
RECORD_SRAM_LEF ?= $(KIT_DIR)/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef
MERGE_SRAM_LEF ?= $(KIT_DIR)/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef
SLOW_CELL_LIB ?= $(KIT_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
RECORD_SRAM_SLOW_LIB ?= $(KIT_DIR)/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib
MERGE_SRAM_SLOW_LIB ?= $(KIT_DIR)/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib

# The top reads the partition as a block. Until the partition's own abstract is made from its routed layout, a
# placeholder is written from its power grid stage.
PARTITION_LEF ?= $(PNR_BUILD)/tpg_partition/tpg_partition_placeholder.lef

# inputs by level
NETLIST_tpg_partition ?= $(SYN_BUILD)/tpg_partition/tpg_partition.v
NETLIST_almonte_tpg ?= $(SYN_BUILD)/almonte_tpg/almonte_tpg.v
SDC_tpg_partition ?= constraints/tpg_partition.func.sdc
SDC_almonte_tpg ?= constraints/almonte_tpg.func.sdc
MACRO_LEFS_tpg_partition = $(RECORD_SRAM_LEF)
MACRO_LEFS_almonte_tpg = $(MERGE_SRAM_LEF) $(PARTITION_LEF)
LIB_FILES_tpg_partition = $(SLOW_CELL_LIB) $(RECORD_SRAM_SLOW_LIB)
LIB_FILES_almonte_tpg = $(SLOW_CELL_LIB) $(MERGE_SRAM_SLOW_LIB)

# Run one stage script of level $* with its log
pnr_env = FLOW_DIR=$(FLOW_DIR) LEVEL=$* RESULTS_DIR=$(abspath $(PNR_BUILD)/$*) PLATFORM_DIR=$(PLATFORM_DIR) \
  NETLIST=$(abspath $(NETLIST_$*)) SDC_FILE=$(abspath $(SDC_$*)) \
  TECH_LEF=$(abspath $(TECH_LEF)) SC_LEF=$(abspath $(SC_LEF)) \
  MACRO_LEFS="$(abspath $(MACRO_LEFS_$*))" LIB_FILES="$(abspath $(LIB_FILES_$*))"
pnr_stage = echo "pnr: $* $(notdir $(basename $@))" && mkdir -p $(PNR_BUILD)/$*/logs && \
  { $(2) $(pnr_env) $(PNR) $(PNR_FLAGS) $(FLOW_DIR)/$(1) 2>&1; echo $$? >$(pnr_log).status; } | tee $(pnr_log).log; \
  exit $$(cat $(pnr_log).status)
pnr_log = $(PNR_BUILD)/$*/logs/$(notdir $(basename $@))
pnr_settings = flow/%.cfg.tcl flow/load.tcl flow/kit.cfg.tcl

$(PNR_BUILD)/%/1_floorplan.odb: flow/%.floorplan.tcl $(pnr_settings)
	@$(call pnr_stage,$*.floorplan.tcl)

$(PNR_BUILD)/%/2_scan_swap.odb: $(PNR_BUILD)/%/1_floorplan.odb flow/scan_swap.tcl $(pnr_settings)
	@$(call pnr_stage,scan_swap.tcl)

$(PNR_BUILD)/%/3_pdn.odb: $(PNR_BUILD)/%/2_scan_swap.odb flow/%.pdn.tcl $(pnr_settings)
	@$(call pnr_stage,$*.pdn.tcl)

$(PNR_BUILD)/%/4_gpl.odb: $(PNR_BUILD)/%/3_pdn.odb flow/global_place.tcl $(pnr_settings)
	@$(call pnr_stage,global_place.tcl)

$(PNR_BUILD)/%/5_stitch.odb: $(PNR_BUILD)/%/4_gpl.odb flow/scan_stitch.tcl $(pnr_settings)
	@$(call pnr_stage,scan_stitch.tcl)

$(PNR_BUILD)/%/6_dpl.odb: $(PNR_BUILD)/%/5_stitch.odb flow/detail_place.tcl $(pnr_settings)
	@$(call pnr_stage,detail_place.tcl)

$(PNR_BUILD)/%/reports/placed.rpt: $(PNR_BUILD)/%/6_dpl.odb flow/report.tcl $(pnr_settings)
	@$(call pnr_stage,report.tcl)

$(PNR_BUILD)/%/placed.png: $(PNR_BUILD)/%/6_dpl.odb flow/picture.tcl
	@echo "pnr: $* picture" && $(pnr_env) QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit -no_init $(FLOW_DIR)/picture.tcl

$(PNR_BUILD)/%/reports/check_1_floorplan.rpt: $(PNR_BUILD)/%/1_floorplan.odb flow/check_floorplan.tcl $(pnr_settings)
	@$(call pnr_stage,check_floorplan.tcl,CHECK_STAGE=1_floorplan)

$(PNR_BUILD)/%/reports/check_6_dpl.rpt: $(PNR_BUILD)/%/6_dpl.odb flow/check_floorplan.tcl $(pnr_settings)
	@$(call pnr_stage,check_floorplan.tcl,CHECK_STAGE=6_dpl)

$(PNR_BUILD)/%/tpg_partition_placeholder.lef: $(PNR_BUILD)/%/3_pdn.odb flow/abstract.tcl $(pnr_settings)
	@$(call pnr_stage,abstract.tcl)

$(PNR_BUILD)/tpg_partition/1_floorplan.odb: $(NETLIST_tpg_partition)
$(PNR_BUILD)/almonte_tpg/1_floorplan.odb: $(NETLIST_almonte_tpg) $(PARTITION_LEF)

$(PNR_BUILD)/%/6_dpl.def $(PNR_BUILD)/%/6_dpl.v: $(PNR_BUILD)/%/6_dpl.odb ;

# stage targets, such as floorplan-tpg_partition
floorplan-%: $(PNR_BUILD)/%/1_floorplan.odb ;
scan_swap-%: $(PNR_BUILD)/%/2_scan_swap.odb ;
pdn-%: $(PNR_BUILD)/%/3_pdn.odb ;
gpl-%: $(PNR_BUILD)/%/4_gpl.odb ;
stitch-%: $(PNR_BUILD)/%/5_stitch.odb ;
dpl-%: $(PNR_BUILD)/%/6_dpl.odb ;
report-%: $(PNR_BUILD)/%/reports/placed.rpt $(PNR_BUILD)/%/placed.png ;
check-%: $(PNR_BUILD)/%/reports/check_1_floorplan.rpt $(PNR_BUILD)/%/reports/check_6_dpl.rpt ;
gate-%: $(PNR_BUILD)/%/reports/gate.rpt ;

# Landing gate: no unmatched SDC query, no unconstrained endpoint, legal macros, every supply pin connected
$(PNR_BUILD)/%/reports/gate.rpt: $(PNR_BUILD)/%/6_dpl.odb flow/gate.tcl $(wildcard constraints/*) $(pnr_settings)
	@$(call pnr_stage,gate.tcl)

.PHONY: placement
placement: report-tpg_partition check-tpg_partition report-almonte_tpg check-almonte_tpg

# Keep every stage's database, so that a stage can be run again from the one before
PNR_LEVELS = tpg_partition almonte_tpg
PNR_STAGES = 1_floorplan 2_scan_swap 3_pdn 4_gpl 5_stitch 6_dpl
.SECONDARY: $(foreach level,$(PNR_LEVELS),$(foreach stage,$(PNR_STAGES),$(PNR_BUILD)/$(level)/$(stage).odb) \
  $(PNR_BUILD)/$(level)/reports/placed.rpt $(PNR_BUILD)/$(level)/placed.png \
  $(PNR_BUILD)/$(level)/reports/check_1_floorplan.rpt $(PNR_BUILD)/$(level)/reports/check_6_dpl.rpt \
  $(PNR_BUILD)/$(level)/reports/gate.rpt) \
  $(PNR_BUILD)/tpg_partition/tpg_partition_placeholder.lef
