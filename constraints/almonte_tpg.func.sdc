# Top functional mode, aged
set long_life_mode func
source [file join [file dirname [info script]] almonte_tpg.functional.tcl]
