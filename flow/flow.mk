# Layout stages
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

# The top reads the partition as a block, by the abstract and timing views of its routed layout. A placeholder
# abstract can still be written from the partition's power grid stage (tpg_partition_placeholder.lef), for a top
# floorplan ahead of the routed partition.
PARTITION_LEF ?= $(PNR_BUILD)/tpg_partition/tpg_partition.lef
PARTITION_SLOW_LIB ?= $(PNR_BUILD)/tpg_partition/tpg_partition_slow.lib
PARTITION_TYP_LIB ?= $(PNR_BUILD)/tpg_partition/tpg_partition_typ.lib
PARTITION_FAST_LIB ?= $(PNR_BUILD)/tpg_partition/tpg_partition_fast.lib

# inputs by level
NETLIST_tpg_partition ?= $(SYN_BUILD)/tpg_partition/tpg_partition.v
NETLIST_almonte_tpg ?= $(SYN_BUILD)/almonte_tpg/almonte_tpg.v
SDC_tpg_partition ?= constraints/tpg_partition.func.sdc
SDC_almonte_tpg ?= constraints/almonte_tpg.func.sdc
MACRO_LEFS_tpg_partition = $(RECORD_SRAM_LEF)
MACRO_LEFS_almonte_tpg = $(MERGE_SRAM_LEF) $(PARTITION_LEF)
LIB_FILES_tpg_partition = $(SLOW_CELL_LIB) $(RECORD_SRAM_SLOW_LIB)
LIB_FILES_almonte_tpg = $(SLOW_CELL_LIB) $(MERGE_SRAM_SLOW_LIB) $(PARTITION_SLOW_LIB)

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

$(PNR_BUILD)/%/6_dpl.odb: $(PNR_BUILD)/%/5_stitch.odb flow/detail_place.tcl flow/spare_cells.tcl flow/spare_sites.py \
    $(pnr_settings)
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
$(PNR_BUILD)/almonte_tpg/1_floorplan.odb: $(NETLIST_almonte_tpg) $(PARTITION_LEF) $(PARTITION_SLOW_LIB)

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

# Clock tree to routed layout
#
# These stages time the slow and the fast corner together, so they read their Liberty by corner and none through
# LIB_FILES.
FAST_CELL_LIB ?= $(KIT_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
TYP_CELL_LIB ?= $(KIT_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib
RECORD_SRAM_FAST_LIB ?= $(KIT_DIR)/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_fast_1p32V_m55C.lib
RECORD_SRAM_TYP_LIB ?= $(KIT_DIR)/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_typ_1p20V_25C.lib
MERGE_SRAM_FAST_LIB ?= $(KIT_DIR)/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C.lib
MERGE_SRAM_TYP_LIB ?= $(KIT_DIR)/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib
SLOW_LIBS_tpg_partition = $(LIB_FILES_tpg_partition)
FAST_LIBS_tpg_partition = $(FAST_CELL_LIB) $(RECORD_SRAM_FAST_LIB)
TYP_LIBS_tpg_partition = $(TYP_CELL_LIB) $(RECORD_SRAM_TYP_LIB)
SLOW_LIBS_almonte_tpg = $(LIB_FILES_almonte_tpg)
FAST_LIBS_almonte_tpg = $(FAST_CELL_LIB) $(MERGE_SRAM_FAST_LIB) $(PARTITION_FAST_LIB)
TYP_LIBS_almonte_tpg = $(TYP_CELL_LIB) $(MERGE_SRAM_TYP_LIB) $(PARTITION_TYP_LIB)

pnr_corner_env = $(pnr_env) LIB_FILES= SLOW_LIB_FILES="$(abspath $(SLOW_LIBS_$*))" \
  FAST_LIB_FILES="$(abspath $(FAST_LIBS_$*))" TRUNK_ROUTING=$(abspath $(PNR_TRUNK_ROUTING)) \
  EXTRACTION_RULES=$(abspath $(PNR_EXTRACTION_RULES))
pnr_corner_stage = echo "pnr: $* $(notdir $(basename $@))" && mkdir -p $(PNR_BUILD)/$*/logs && \
  { $(pnr_corner_env) $(2) $(PNR) $(or $(3),$(PNR_FLAGS)) $(FLOW_DIR)/$(1) 2>&1; echo $$? >$(pnr_log).status; } | \
  tee $(pnr_log).log; exit $$(cat $(pnr_log).status)
ROUTE_THREADS ?= 8
route_settings = $(pnr_settings) flow/corners.tcl flow/trunk_nets.tcl flow/trunk_repair.tcl flow/block_antennas.tcl \
  $(PNR_EXTRACTION_RULES) flow/pin_landings.tcl

# A level may have its own clock trunk and routing capacity scripts, which these stages source
.SECONDEXPANSION:
$(PNR_BUILD)/%/7_cts.odb: $(PNR_BUILD)/%/6_dpl.odb flow/cts.tcl $(route_settings) \
    $$(wildcard flow/$$*.clock_trunk.tcl)
	@$(call pnr_corner_stage,cts.tcl)

$(PNR_BUILD)/%/8_grt.odb: $(PNR_BUILD)/%/7_cts.odb flow/global_route.tcl flow/spare_cells.tcl flow/spare_sites.py \
    $(PNR_TRUNK_ROUTING) $(route_settings) \
    $$(wildcard flow/$$*.global_route.tcl)
	@$(call pnr_corner_stage,global_route.tcl)

# Detailed routing takes more threads than the other stages
$(PNR_BUILD)/%/9_route.odb: $(PNR_BUILD)/%/8_grt.odb flow/detail_route.tcl $(route_settings)
	@$(call pnr_corner_stage,detail_route.tcl,,$(subst -threads $(THREADS),-threads $(ROUTE_THREADS),$(PNR_FLAGS)))

$(PNR_BUILD)/%/final.odb $(PNR_BUILD)/%/final.def $(PNR_BUILD)/%/final.v: $(PNR_BUILD)/%/9_route.odb ;

# Trunk report on the routed layout; it fails on any trunk wire off the trunk layers or under the rule's width
$(PNR_BUILD)/%/reports/trunk.rpt: $(PNR_BUILD)/%/final.odb flow/trunk_report.tcl $(route_settings)
	@$(call pnr_corner_stage,trunk_report.tcl)

# Timing of each stage from the tree on, one mode and corner a session: setup at slow, hold at fast with and
# without aging
REPORT_RUNS = func:slow func:fast func_fresh:fast
# Timing of the stages $(1) of level $* in $(PNR_BUILD)
report_timing = for stage in $(1); do for run in $(REPORT_RUNS); do \
    echo "pnr: $* timing of $$stage, $$run"; \
    $(pnr_corner_env) TYP_LIB_FILES="$(abspath $(TYP_LIBS_$*))" REPORT_STAGE=$$stage REPORT_MODE=$${run%:*} \
      REPORT_CORNER=$${run\#*:} $(PNR) $(PNR_FLAGS) $(FLOW_DIR)/stage_report.tcl \
      >$(PNR_BUILD)/$*/logs/timing_$${stage}_$${run/:/_}.log 2>&1 || exit 1; \
  done; done

$(PNR_BUILD)/%/reports/timing.rpt: $(PNR_BUILD)/%/final.odb flow/stage_report.tcl flow/results.tcl $(route_settings)
	@$(call report_timing,7_cts 8_grt final)
	tclsh flow/results.tcl $(PNR_BUILD)/$* >$@
	@cat $@

$(PNR_BUILD)/%/routed.png: $(PNR_BUILD)/%/final.def flow/routed_picture.tcl
	@echo "pnr: $* routed picture" && $(pnr_env) QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit -no_init \
	  $(FLOW_DIR)/routed_picture.tcl

# GDS: the routed DEF with the layouts of the kit's cells and SRAMs, and at the top the partition's own
KLAYOUT ?= klayout
KIT_LAYOUTS = $(PDK_ROOT)/ihp-sg13g2/libs.ref
LAYER_MAP ?= $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.map
CELL_GDS ?= $(KIT_LAYOUTS)/sg13g2_stdcell/gds/sg13g2_stdcell.gds
RECORD_SRAM_GDS ?= $(KIT_LAYOUTS)/sg13g2_sram/gds/RM_IHPSG13_2P_256x32_c2_bm_bist.gds
MERGE_SRAM_GDS ?= $(KIT_LAYOUTS)/sg13g2_sram/gds/RM_IHPSG13_1P_512x64_c2_bm_bist.gds
GDS_tpg_partition = $(CELL_GDS) $(RECORD_SRAM_GDS)
GDS_almonte_tpg = $(CELL_GDS) $(MERGE_SRAM_GDS) $(PNR_BUILD)/tpg_partition/final.gds

# GDS of level $* from its routed DEF in $(PNR_BUILD), with the layouts $(1)
write_gds = echo "pnr: $* GDS" && $(KLAYOUT) -zz -r flow/gds.py -rd source=$(PNR_BUILD)/$*/final.def \
  -rd lefs="$(abspath $(TECH_LEF) $(SC_LEF) $(MACRO_LEFS_$*))" -rd cells="$(abspath $(1))" \
  -rd layer_map=$(LAYER_MAP) -rd out=$@ 2>&1 | tee $(PNR_BUILD)/$*/logs/gds.log

$(PNR_BUILD)/%/final.gds: $(PNR_BUILD)/%/final.def flow/gds.py
	@$(call write_gds,$(GDS_$*))

$(PNR_BUILD)/almonte_tpg/final.gds: $(PNR_BUILD)/tpg_partition/final.gds

# Partition views: the abstract, and one timing view for each corner, each written in a session of its own
write_views = for view in lef netlist fast typ slow; do \
    echo "pnr: $* view $$view"; \
    $(pnr_corner_env) TYP_LIB_FILES="$(abspath $(TYP_LIBS_$*))" VIEW=$$view $(PNR) $(PNR_FLAGS) \
      $(FLOW_DIR)/views.tcl >$(PNR_BUILD)/$*/logs/view_$$view.log 2>&1 || exit 1; \
  done

$(PNR_BUILD)/%/views.done: $(PNR_BUILD)/%/final.odb flow/views.tcl $(route_settings)
	@$(write_views)
	touch $@

PARTITION_VIEWS = $(PNR_BUILD)/tpg_partition/tpg_partition.lef \
  $(foreach corner,slow typ fast,$(PNR_BUILD)/tpg_partition/tpg_partition_$(corner).lib)
$(PARTITION_VIEWS): $(PNR_BUILD)/tpg_partition/views.done ;

cts-%: $(PNR_BUILD)/%/7_cts.odb ;
grt-%: $(PNR_BUILD)/%/8_grt.odb ;
route-%: $(PNR_BUILD)/%/9_route.odb ;
trunk-%: $(PNR_BUILD)/%/reports/trunk.rpt ;
gds-%: $(PNR_BUILD)/%/final.gds ;
views-%: $(PNR_BUILD)/%/views.done ;
final-%: $(PNR_BUILD)/%/final.def $(PNR_BUILD)/%/final.gds $(PNR_BUILD)/%/reports/trunk.rpt \
  $(PNR_BUILD)/%/reports/timing.rpt $(PNR_BUILD)/%/routed.png ;

ROUTE_STAGES = 7_cts 8_grt 9_route
.SECONDARY: $(foreach level,$(PNR_LEVELS),$(foreach stage,$(ROUTE_STAGES),$(PNR_BUILD)/$(level)/$(stage).odb) \
  $(foreach file,final.odb final.def final.v final.gds routed.png reports/trunk.rpt reports/timing.rpt views.done,\
  $(PNR_BUILD)/$(level)/$(file)))

# A level's own hooks of the tree and routing stages, where it has them
$(PNR_BUILD)/almonte_tpg/7_cts.odb: flow/almonte_tpg.clock_trunk.tcl flow/almonte_tpg.clock_balance.tcl \
  flow/almonte_tpg.repair.tcl
$(PNR_BUILD)/almonte_tpg/8_grt.odb: flow/almonte_tpg.global_route.tcl flow/almonte_tpg.repair.tcl
