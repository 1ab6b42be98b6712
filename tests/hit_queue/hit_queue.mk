# Directed test of the hit queue

# The test's script names this file on the make command line beside the Makefile. The guard keeps that working
# once the Makefile includes it too.
ifndef hit_queue_included
hit_queue_included := yes

HIT_QUEUE_RTL ?= rtl
HIT_QUEUE_BENCH = tests/hit_queue/tpg_hit_queue_tb.sv
HIT_QUEUE_CELL_MODELS = $(filter %/sg13g2_udp.v %/sg13g2_stdcell.v,$(GATE_MODELS))
hit_queue_files = $(addprefix $(1)/,tpg_pkg.sv tpg_clock_gate.sv tpg_hit_queue.sv)

.PHONY: hit-queue-test hit-queue-build

# The test on the RTL of HIT_QUEUE_RTL, and on mutated copies of it, which must fail
hit-queue-test:
	@MAKE="$(MAKE)" tests/hit_queue/run.sh $(HIT_QUEUE_RTL)

# One build of the test, from the RTL folder HIT_QUEUE_SOURCE into HIT_QUEUE_OBJ. The package comes first, as
# the bench reads the queue depth from it.
hit-queue-build:
	@test -n "$(HIT_QUEUE_SOURCE)" -a -n "$(HIT_QUEUE_OBJ)" || \
	  { echo "hit-queue: HIT_QUEUE_SOURCE and HIT_QUEUE_OBJ must be given"; false; }
	@test -n "$(HIT_QUEUE_CELL_MODELS)" || { echo "hit-queue: no cell models in GATE_MODELS"; false; }
	@ls $(HIT_QUEUE_CELL_MODELS) $(call hit_queue_files,$(HIT_QUEUE_SOURCE)) $(HIT_QUEUE_BENCH) >/dev/null
	@rm -rf $(HIT_QUEUE_OBJ)
	@$(call bench_build,$(HIT_QUEUE_OBJ),,tpg_hit_queue_tb,$(HIT_QUEUE_BENCH) \
	  $(call hit_queue_files,$(HIT_QUEUE_SOURCE)) $(HIT_QUEUE_CELL_MODELS))

endif
