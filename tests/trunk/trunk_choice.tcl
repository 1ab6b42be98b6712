# Trunk choice at a partition clock pin

source $::env(FLOW_DIR)/kit.cfg.tcl
source $::env(FLOW_DIR)/almonte_tpg.cfg.tcl
set case_dir $::env(CASE_DIR)

# Read the kit and the stand-in partition
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
read_lef $case_dir/partition_clock.lef
read_liberty $::env(SLOW_CELL_LIB)
read_liberty $case_dir/partition_clock.lib
read_verilog $case_dir/partition_clock.v
link_design partition_clock
create_clock -name core_clk -period 8.5333 [get_ports clk]

# Choose the trunk nets with the script under test
source $::env(TRUNK_NETS)
set chosen [lsort [lmap net [trunk_nets] {$net getName}]]
set expected {clk tap_net}
puts "trunk-choice: trunk nets: [join $chosen {, }]"
puts "trunk-choice: expected:   [join $expected {, }] (leaf_net ends at a register)"
if {$chosen ne $expected} {
  puts "trunk-choice: FAIL"
  exit 1
}
puts "trunk-choice: PASS"
