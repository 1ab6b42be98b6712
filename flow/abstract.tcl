# Placeholder partition abstract

source $::env(FLOW_DIR)/load.tcl
open_stage 3_pdn

# Write the outline, pins and supply straps of the planned partition
write_abstract_lef -bloat_occupied_layers $results/tpg_partition_placeholder.lef
