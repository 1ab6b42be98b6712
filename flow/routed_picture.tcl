# Routed layout picture

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
read_def $::env(RESULTS_DIR)/final.def

# Draw the cells, macros and signal wires, without the supply grid or the fill over them
save_image -width 1600 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $::env(RESULTS_DIR)/routed.png
