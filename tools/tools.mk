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

# Synthesis of level $(1) into $(SYN_BUILD)/$(1)/run, with DESIGN_, SDC_ and SYNTH_OPTIONS_ of the level
synthesize = mkdir -p $(SYN_BUILD)/$(1)/run && \
  $(SYNTH) tools/synth.tcl -design $(DESIGN_$(1)) -sdc $(SDC_$(1)) -kit $(KIT_DIR) -out $(SYN_BUILD)/$(1)/run \
    -threads $(THREADS) $(SYNTH_OPTIONS_$(1)) 2>&1 | tee $(SYN_BUILD)/$(1)/run/synth.log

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
