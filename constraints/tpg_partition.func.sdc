# Almonte-TPG partition, functional mode at end of life
set long_life_mode func
source [file join [file dirname [info script]] tpg_partition.functional.tcl]
