# Placed layout picture

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
read_def $::env(RESULTS_DIR)/6_dpl.def

# Draw the placed cells, macros and pins, without the supply grid over them
save_image -width 1600 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $::env(RESULTS_DIR)/placed.png
