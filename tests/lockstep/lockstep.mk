# Lockstep simulation of the partition beside release 1.3.1
#
# Included from the top Makefile after tools/tools.mk. Every partition of the top runs beside release 1.3.1's
# partition on the same inputs, and every output port is compared in every cycle after reset. The release's RTL is
# the generated copy in tests/lockstep/release_1_3_1, which tests/lockstep/make_reference.py writes from its commit.

LOCKSTEP_BUILD = build/checks/lockstep
LOCKSTEP_RUNS ?= workload reset_mid reset_min reset_sweep restart config burst lanes stall test_mode dense queue_boundary
LOCKSTEP_PARTITIONS ?= 4
LOCKSTEP_PATCH = tests/lockstep/deliberate.patch
LOCKSTEP_CHECK_RUNS ?= workload

# Source copy in folder $(1), with the patch $(2) if given, and the testbench build from it
lockstep_build = rm -rf $(1) && mkdir -p $(1) && tests/lockstep/lockstep.sh prepare $(1) $(2) && \
  echo "lockstep: building the testbench in $(1)/obj" && start=$$(date +%s) && \
  { $(call bench_build,$(1)/obj,,almonte_tpg_tb,$(GATE_MODELS) $$(cat $(1)/files.txt)); } && \
  echo "lockstep: build done in $$(( $$(date +%s) - start )) s"

.PHONY: lockstep lockstep-check-fails

# Each run must end in BENCH PASS and LOCKSTEP PASS
lockstep:
	@$(call lockstep_build,$(LOCKSTEP_BUILD))
	@tests/lockstep/lockstep.sh run $(LOCKSTEP_BUILD) $(LOCKSTEP_PARTITIONS) $(LOCKSTEP_RUNS)

# The same check on a copy with the deliberate change, which must end in LOCKSTEP FAIL
lockstep-check-fails:
	@$(call lockstep_build,$(LOCKSTEP_BUILD)_deliberate,$(LOCKSTEP_PATCH))
	@tests/lockstep/lockstep.sh expect-fail $(LOCKSTEP_BUILD)_deliberate $(LOCKSTEP_PARTITIONS) $(LOCKSTEP_CHECK_RUNS)
