# Placed layout picture

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
read_def $::env(RESULTS_DIR)/6_dpl.def

# Draw the placed cells, macros, pins and supply straps
save_image -width 1600 $::env(RESULTS_DIR)/placed.png
