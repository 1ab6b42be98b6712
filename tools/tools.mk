# Tools of the flow

# Tools
SYNTH ?= gatesyn
PNR ?= laypnr
SIM ?= poppy
EQUIV ?= eqcheck
THREADS ?= 4

# Stop early where a tool is missing
.PHONY: check-tools
check-tools:
	@for tool in $(SYNTH) $(PNR) $(SIM) $(EQUIV) $(SIGNOFF) openroad; do \
	  if command -v $$tool >/dev/null; then echo "tools: $$tool found"; \
	  else echo "tools: $$tool is not installed" >&2; exit 1; fi; \
	done

# Router command line, before a stage script
PNR_FLAGS ?= -no_init -no_splash -exit -threads $(THREADS)

# Router commands that the stages from the clock tree on source: wire estimates by the extraction rules, and
# trunk nets held to their layers
PNR_EXTRACTION_RULES ?= tools/extraction_rules.tcl
PNR_TRUNK_ROUTING ?= tools/trunk_routing.tcl

# Synthesis of level $(1) into $(SYN_BUILD)/$(1)/run, with DESIGN_, SDC_ and SYNTH_OPTIONS_ of the level.
# gatesyn reports an SDC line that fails, such as the long-life script's stop on an unknown mode, only as
# warning SDC-002 and goes on, so the run fails here on that warning.
synthesize = mkdir -p $(SYN_BUILD)/$(1)/run && \
  $(SYNTH) tools/synth.tcl -design $(DESIGN_$(1)) -sdc $(SDC_$(1)) -kit $(KIT_DIR) -out $(SYN_BUILD)/$(1)/run \
    -threads $(THREADS) $(SYNTH_OPTIONS_$(1)) 2>&1 | tee $(SYN_BUILD)/$(1)/run/synth.log && \
  if grep -q 'SDC-002' $(SYN_BUILD)/$(1)/run/synth.log; then \
    echo "synthesis: $(1): an SDC line failed (SDC-002 in $(SYN_BUILD)/$(1)/run/synth.log)"; false; fi

# Equivalence of the partition netlist with its RTL. The checker refuses paths through a link and inputs in
# its working folder, so it runs in the real build folder with its inputs one folder below. Scan outputs are
# taken off both sides, and scan_en and test_mode are held at 0 by the job.
EQUIV_NETLIST_tpg_partition ?= $(NETLIST_tpg_partition)
EQUIV_DIR_tpg_partition = $(BUILD_REAL)/equiv/tpg_partition
EQUIV_LIBS_tpg_partition = $(KIT_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(KIT_DIR)/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib

equivalence = rm -rf $(EQUIV_DIR_$(1)) && mkdir -p $(EQUIV_DIR_$(1))/in && \
  cp $(EQUIV_LIBS_$(1)) $(EQUIV_DIR_$(1))/in/ && \
  if [ -d $(SYN_BUILD)/$(1)/run/stages ]; then cp -r $(SYN_BUILD)/$(1)/run/stages $(EQUIV_DIR_$(1))/in/stages; \
  else mkdir $(EQUIV_DIR_$(1))/in/stages; fi && \
  $(SYNTH) ref --top $(1) $(addprefix --lib ,$(EQUIV_LIBS_$(1))) --remove-port scan_out \
    --findings $(EQUIV_DIR_$(1))/in/findings.txt -o $(EQUIV_DIR_$(1))/in/ref.v $(RTL_$(1)) && \
  tclsh tools/drop_ports.tcl $(EQUIV_NETLIST_$(1)) $(EQUIV_DIR_$(1))/in/net.v $(1) scan_out && \
  cp tools/equiv_$(1).yaml $(EQUIV_DIR_$(1))/job.yaml && \
  cd $(EQUIV_DIR_$(1)) && $(EQUIV) --config job.yaml 2>&1 | tee eqcheck.out

# Equivalence of the partition with one mutation against its RTL, for a mutant that no testbench run can see.
# $(1) is a patch for the RTL, applied to a copy. Both sides take the record SRAM wrapper of tests/cases/mutants,
# which holds address and data at 0 while a port is off, so that pins the macro ignores do not count. The mutated
# copy is synthesized as the partition is, and the job is the partition's own with a wall budget of
# MUTANT_BUDGET seconds.
MUTANT_DIR = $(BUILD_REAL)/equiv/mutant
MUTANT_BUDGET ?= 1800
MUTANT_WRAPPER = tests/cases/mutants/tpg_sram_2p_256x32.sv
mutant_files = $(addprefix $(1)/,$(notdir $(RTL_tpg_partition)))

mutant_equivalence = rm -rf $(MUTANT_DIR) && \
  mkdir -p $(MUTANT_DIR)/in $(MUTANT_DIR)/syn $(MUTANT_DIR)/golden $(MUTANT_DIR)/mutant && \
  cp -r rtl $(MUTANT_DIR)/golden/ && cp -r rtl $(MUTANT_DIR)/mutant/ && \
  cp $(MUTANT_WRAPPER) $(MUTANT_DIR)/golden/rtl/ && cp $(MUTANT_WRAPPER) $(MUTANT_DIR)/mutant/rtl/ && \
  patch -d $(MUTANT_DIR)/mutant -p1 < $(1) && \
  cp $(EQUIV_LIBS_tpg_partition) $(MUTANT_DIR)/in/ && \
  $(SYNTH) ref --top tpg_partition $(addprefix --lib ,$(EQUIV_LIBS_tpg_partition)) --remove-port scan_out \
    --findings $(MUTANT_DIR)/in/findings.txt -o $(MUTANT_DIR)/in/ref.v \
    $(call mutant_files,$(MUTANT_DIR)/golden/rtl) && \
  $(PYTHON) -c 'import json, sys; d = json.load(open(sys.argv[1])); d["files"] = sys.argv[3:]; \
    json.dump(d, open(sys.argv[2], "w"), indent=1)' $(DESIGN_tpg_partition) $(MUTANT_DIR)/design.json \
    $(call mutant_files,$(MUTANT_DIR)/mutant/rtl) && \
  $(SYNTH) tools/synth.tcl -design $(MUTANT_DIR)/design.json -sdc $(SDC_tpg_partition) -kit $(KIT_DIR) \
    -out $(MUTANT_DIR)/syn -threads $(THREADS) 2>&1 | tee $(MUTANT_DIR)/syn/synth.log && \
  cp -r $(MUTANT_DIR)/syn/stages $(MUTANT_DIR)/in/stages && \
  tclsh tools/drop_ports.tcl $(MUTANT_DIR)/syn/tpg_partition.v $(MUTANT_DIR)/in/net.v tpg_partition scan_out && \
  sed 's/^budget_wall_s: .*/budget_wall_s: $(MUTANT_BUDGET)/' tools/equiv_tpg_partition.yaml >$(MUTANT_DIR)/job.yaml && \
  cd $(MUTANT_DIR) && $(EQUIV) --config job.yaml 2>&1 | tee eqcheck.out

# Equivalence of a partition netlist $(2) with the RTL files $(3), in folder $(1), with the synthesis stages $(4) as
# hints and the partition's own job. The checker's status is kept in $(1)/status: 0 equal, 1 not equal, other
# values no answer.
netlist_equivalence = rm -rf $(1) && mkdir -p $(1)/in && \
  cp $(EQUIV_LIBS_tpg_partition) $(1)/in/ && cp -r $(4) $(1)/in/stages && \
  $(SYNTH) ref --top tpg_partition $(addprefix --lib ,$(EQUIV_LIBS_tpg_partition)) --remove-port scan_out \
    --findings $(1)/in/findings.txt -o $(1)/in/ref.v $(3) && \
  tclsh tools/drop_ports.tcl $(2) $(1)/in/net.v tpg_partition scan_out && \
  cp tools/equiv_tpg_partition.yaml $(1)/job.yaml && \
  { cd $(1) && $(EQUIV) --config job.yaml >eqcheck.out 2>&1; echo $$? >status; tail -n 5 eqcheck.out; }

# ------------------------------------------------------------------------------------------------------------
# Project checks beyond the sign-off command: scan shift and four-state simulation, flat timing

# Kit cell and SRAM models, read where they lie. Specify blocks are off, so cells have no delay and every flop
# and memory word starts unknown.
GATE_MODELS = $(KIT_SOURCE)/sg13g2_stdcell/verilog/sg13g2_udp.v \
  $(KIT_SOURCE)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
  $(addprefix $(KIT_SOURCE)/sg13g2_sram/verilog/,RM_IHPSG13_2P_256x32_c2_bm_bist.v \
    RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v RM_IHPSG13_1P_512x64_c2_bm_bist.v \
    RM_IHPSG13_1P_core_behavioral_bm_bist.v)
GATE_SIM_SECONDS ?= 900

# Gate-level run of testbench $(2) from $(3) with the netlists $(4) and plusargs $(5), logged to $(1).log. It
# passes on exit 0 with the testbench's own PASSED line, within GATE_SIM_SECONDS of wall time.
gate_simulation = mkdir -p $(dir $(1)) && \
  { timeout $(GATE_SIM_SECONDS) $(SIM) sim -nospecify --threads $(THREADS) --seed 1 --top $(2) $(3) $(4) \
      $(GATE_MODELS) $(5) 2>&1; echo $$? >$(1).status; } | tee $(1).log; \
  status=$$(cat $(1).status); \
  if [ $$status -eq 124 ]; then echo "simulation: time-out after $(GATE_SIM_SECONDS) s" | tee -a $(1).log; fi; \
  [ $$status -eq 0 ] && grep -q ': PASSED' $(1).log

# Parasitics of level $(1) from its layout database $(2), extracted (routed) or estimated (placed) as $(3)
level_parasitics = mkdir -p $(dir $(4)) && \
  PARASITICS_DB=$(2) PARASITICS_KIND=$(3) PARASITICS_SPEF=$(4) PLATFORM_DIR=$(PLATFORM_DIR) \
  LIB_FILES="$(FLAT_LIBS_slow)" $(PNR) $(PNR_FLAGS) scripts/level_parasitics.tcl 2>&1 | tee $(4).log

# Flat timing of mode $(1) at corner $(2) in the router's timer, logged to $(3)/flat.log. Parasitics that
# match no net of the netlist are only warnings of the timer, so they are counted here.
flat_timing_run = mkdir -p $(3) && \
  FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_REPORTS=$(3) FLAT_LIB_FILES="$(FLAT_LIBS_$(2))" \
  FLAT_TOP_NETLIST=$(FLAT_NETLIST_almonte_tpg) FLAT_PARTITION_NETLIST=$(FLAT_NETLIST_tpg_partition) \
  FLAT_TOP_SPEF=$(call flat_spef,almonte_tpg,$(2)) FLAT_PARTITION_SPEF=$(call flat_spef,tpg_partition,$(2)) \
  FLAT_CLOCK_TREE_BUILT=$(FLAT_CLOCK_TREE_BUILT) $(PNR) $(PNR_FLAGS) scripts/flat_timing.tcl >$(3)/flat.log 2>&1 \
  && { grep -c 'WARNING STA-16[0-9][0-9]' $(3)/flat.log || true; } >$(3)/spef_misfits.txt \
  || { tail -20 $(3)/flat.log; false; }

# Simulator build of testbench top $(3) into folder $(1), with options $(2) and the files $(4), in the simulator's
# two-state compiled mode, as the sign-off command runs the testbench
bench_build = mkdir -p $(1) && $(SIM) verilate --binary --timing -j $(THREADS) -Wno-fatal -Wno-lint -Wno-style $(2) \
  --top-module $(3) -Mdir $(1) $(4) >$(1).log 2>&1 || { tail -30 $(1).log; false; }
