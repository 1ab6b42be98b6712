# Almonte-TPG top, functional mode at end of life
set long_life_mode func
source [file join [file dirname [info script]] almonte_tpg.functional.tcl]
