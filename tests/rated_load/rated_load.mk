# Directed tests of the merge drain and the hit queue at rated load, and of the saturation of HITDROP, MISMATCH,
# REALIGN and MERGEDROP

# The test's script names this file on the make command line beside the Makefile. The guard keeps that working
# once the Makefile includes it too.
ifndef rated_load_included
rated_load_included := yes

RATED_LOAD_RTL ?= rtl
RATED_LOAD_BENCH = tests/rated_load/tpg_rated_load_tb.sv
rated_load_files = $(patsubst rtl/%,$(1)/%,$(RTL_almonte_tpg))

.PHONY: rated-load-test rated-load-build

# The tests on the RTL of RATED_LOAD_RTL, and on copies of it without each mend or with a short count, which must fail
rated-load-test:
	@MAKE="$(MAKE)" tests/rated_load/run.sh $(RATED_LOAD_RTL)

# One build of the testbench, from the RTL folder RATED_LOAD_SOURCE into RATED_LOAD_OBJ
rated-load-build:
	@test -n "$(RATED_LOAD_SOURCE)" -a -n "$(RATED_LOAD_OBJ)" || \
	  { echo "rated-load: RATED_LOAD_SOURCE and RATED_LOAD_OBJ must be given"; false; }
	@ls $(GATE_MODELS) $(call rated_load_files,$(RATED_LOAD_SOURCE)) $(RATED_LOAD_BENCH) >/dev/null
	@rm -rf $(RATED_LOAD_OBJ)
	@$(call bench_build,$(RATED_LOAD_OBJ),,tpg_rated_load_tb,$(GATE_MODELS) \
	  $(call rated_load_files,$(RATED_LOAD_SOURCE)) $(RATED_LOAD_BENCH))

endif
