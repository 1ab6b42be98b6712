# Directed test of the merge store

# The test's script names this file on the make command line beside the Makefile. The guard keeps that working
# once the Makefile includes it too.
ifndef merge_store_included
merge_store_included := yes

MERGE_STORE_RTL ?= rtl
MERGE_STORE_BENCH = tests/merge_store/tpg_merge_store_tb.sv
MERGE_STORE_SRAM_MODELS = $(addprefix $(KIT_SOURCE)/sg13g2_sram/verilog/,RM_IHPSG13_1P_512x64_c2_bm_bist.v \
  RM_IHPSG13_1P_core_behavioral_bm_bist.v)
merge_store_files = $(addprefix $(1)/,tpg_pkg.sv tpg_sram_1p_512x64.sv tpg_merge_bank.sv tpg_merge_store.sv)

.PHONY: merge-store-test merge-store-build

# The test on the RTL of MERGE_STORE_RTL, and on a copy of it without the drain's hold, which must fail
merge-store-test:
	@MAKE="$(MAKE)" tests/merge_store/run.sh $(MERGE_STORE_RTL)

# One build of the test, from the RTL folder MERGE_STORE_SOURCE into MERGE_STORE_OBJ. The bench comes first, so
# that its time scale also stands for the SRAM model, which has none.
merge-store-build:
	@test -n "$(MERGE_STORE_SOURCE)" -a -n "$(MERGE_STORE_OBJ)" || \
	  { echo "merge-store: MERGE_STORE_SOURCE and MERGE_STORE_OBJ must be given"; false; }
	@ls $(MERGE_STORE_SRAM_MODELS) $(call merge_store_files,$(MERGE_STORE_SOURCE)) $(MERGE_STORE_BENCH) >/dev/null
	@rm -rf $(MERGE_STORE_OBJ)
	@$(call bench_build,$(MERGE_STORE_OBJ),,tpg_merge_store_tb,$(MERGE_STORE_BENCH) \
	  $(call merge_store_files,$(MERGE_STORE_SOURCE)) $(MERGE_STORE_SRAM_MODELS))

endif
