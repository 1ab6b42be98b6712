# Top power grid

source $::env(FLOW_DIR)/load.tcl
open_stage 2_scan_swap

# Connect the cell, SRAM and partition supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
foreach pin $SRAM_POWER_PINS {
  add_global_connection -net VDD -inst_pattern .* -pin_pattern "^$pin\$" -power
}
foreach pin $SRAM_GROUND_PINS {
  add_global_connection -net VSS -inst_pattern .* -pin_pattern "^$pin\$" -ground
}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build the core grid: rails, row straps in the strip and channels, and the top straps that are the supply pins
define_pdn_grid -name core -voltage_domains CORE -pins $PDN_STRAP_LAYER
add_pdn_stripe -grid core -layer Metal1 -width $PDN_RAIL_WIDTH -followpins
add_pdn_stripe -grid core -layer $PDN_ROW_STRAP_LAYER -width $PDN_ROW_STRAP_WIDTH -pitch $PDN_ROW_STRAP_PITCH \
  -offset $PDN_ROW_STRAP_OFFSET
add_pdn_stripe -grid core -layer $PDN_STRAP_LAYER -width $PDN_STRAP_WIDTH -pitch $PDN_STRAP_PITCH \
  -offset $PDN_STRAP_OFFSET
add_pdn_connect -grid core -layers [list Metal1 $PDN_ROW_STRAP_LAYER]
add_pdn_connect -grid core -layers [list $PDN_ROW_STRAP_LAYER $PDN_STRAP_LAYER]

# Join the partitions' own straps from above
define_pdn_grid -name partition -macro -cells $PARTITION_MASTER -voltage_domains CORE
add_pdn_connect -grid partition -layers [list $PDN_ROW_STRAP_LAYER $PDN_STRAP_LAYER]

# Cross the merge SRAMs' Metal4 supply pins with straps
define_pdn_grid -name sram -macro -cells $SRAM_MASTER -voltage_domains CORE
add_pdn_stripe -grid sram -layer $PDN_MACRO_LAYER -width $PDN_MACRO_WIDTH -pitch $PDN_MACRO_PITCH \
  -offset $PDN_MACRO_OFFSET
add_pdn_connect -grid sram -layers [list Metal4 $PDN_MACRO_LAYER]
add_pdn_connect -grid sram -layers [list $PDN_MACRO_LAYER $PDN_ROW_STRAP_LAYER]

pdngen
check_power_grid -net VDD
check_power_grid -net VSS
save_stage 3_pdn
