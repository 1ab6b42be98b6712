# Top scan shift mode
set long_life_mode shift

# Create the scan clock
create_clock -name scan_clk -period 40.0 [get_ports scan_clk]

# Select the scan clock
# test_mode also bypasses the reset synchronizers, so the tester drives the resets.
set_case_analysis 1 [get_ports test_mode]

# Shift and open every clock gate
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] almonte_tpg.common.tcl]

# Constrain the tester ports
set scan_budget [at_mean_arrival scan_clk]
set tester_inputs [all_inputs -no_clocks]
set_input_delay {*}$scan_budget -max 12.0 $tester_inputs
set_input_delay {*}$scan_budget -min 0.0 $tester_inputs
set_output_delay {*}$scan_budget -max 12.0 [all_outputs]
set_output_delay {*}$scan_budget -min 0.0 [all_outputs]
