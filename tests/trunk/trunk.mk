# Trunk choice at a partition clock pin

.PHONY: trunk-choice-test

# The choice on a stand-in partition, with the partition clock rule and on a copy without it, which must fail
trunk-choice-test: $(KIT_DIR)/.built
	@PNR="$(PNR)" PNR_FLAGS="$(PNR_FLAGS)" TECH_LEF=$(abspath $(TECH_LEF)) SC_LEF=$(abspath $(SC_LEF)) \
	  SLOW_CELL_LIB=$(abspath $(SLOW_CELL_LIB)) tests/trunk/run.sh
