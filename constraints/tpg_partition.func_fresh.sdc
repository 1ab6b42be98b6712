# Partition functional mode, not aged
set long_life_mode func_fresh
source [file join [file dirname [info script]] tpg_partition.functional.tcl]
