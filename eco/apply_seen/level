tpg_partition
