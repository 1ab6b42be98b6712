# Almonte-TPG partition, scan shift
set long_life_mode shift

# Scan clock
create_clock -name scan_clk -period 40.0 [get_ports clk]

# Shift mode
# Bypass the reset synchronizer, so the tester drives the reset.
set_case_analysis 1 [get_ports test_mode]
# Hold the scan flops on their scan inputs and every clock gate open.
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] tpg_partition.common.tcl]

# Tester ports, 40% of the scan period each way
set scan_budget [at_mean_arrival scan_clk]
set tester_inputs [all_inputs -no_clocks]
set_input_delay {*}$scan_budget -max 16.0 $tester_inputs
set_input_delay {*}$scan_budget -min 0.0 $tester_inputs
set_output_delay {*}$scan_budget -max 16.0 [all_outputs]
set_output_delay {*}$scan_budget -min 0.0 [all_outputs]
