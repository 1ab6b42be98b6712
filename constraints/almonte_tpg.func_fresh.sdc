# Top functional mode, not aged
set long_life_mode func_fresh
source [file join [file dirname [info script]] almonte_tpg.functional.tcl]
