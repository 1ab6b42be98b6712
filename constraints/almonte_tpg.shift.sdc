# Almonte-TPG top, scan shift
set long_life_mode shift

# Scan clock
create_clock -name scan_clk -period 40.0 [get_ports scan_clk]

# Shift mode
# Select the scan clock at every clock mux and bypass the reset synchronizers, so the tester drives the resets.
set_case_analysis 1 [get_ports test_mode]
# Hold the scan flops on their scan inputs and every clock gate open.
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] almonte_tpg.common.tcl]

# Tester ports
set scan_budget [at_mean_arrival scan_clk]
set tester_inputs [all_inputs -no_clocks]
set_input_delay {*}$scan_budget -max 12.0 $tester_inputs
set_input_delay {*}$scan_budget -min 0.0 $tester_inputs
set_output_delay {*}$scan_budget -max 12.0 [all_outputs]
set_output_delay {*}$scan_budget -min 0.0 [all_outputs]
