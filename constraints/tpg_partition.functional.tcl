# Partition functional constraints

# Create the core clock
create_clock -name core_clk -period 8.5333 [get_ports clk]

# Keep the reset synchronizer
set_case_analysis 0 [get_ports test_mode]

# Let clock gates follow enables
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] tpg_partition.common.tcl]

# Take the mean clock arrival
# Every port but hit_ready is registered at the boundary, so each side of a path between two partitions, or between
# a partition and the top, gets 40% of the period.
set core_budget [at_mean_arrival core_clk]

# Constrain the outer edge
set outer_inputs [get_ports {lane_data lane_valid lane_first hit_ready scan_in}]
set outer_outputs [get_ports {hit_data hit_valid hit_last hit_mark scan_out}]
set_input_delay {*}$core_budget -max 3.4 $outer_inputs
set_input_delay {*}$core_budget -min 0.0 $outer_inputs
set_output_delay {*}$core_budget -max 3.4 $outer_outputs
set_output_delay {*}$core_budget -min 0.0 $outer_outputs

# Constrain the inner edge
set inner_inputs [get_ports {cfg_addr cfg_wdata cfg_wen cfg_ren xlo_z_in xlo_z_in_valid xhi_z_in xhi_z_in_valid
    plane_upper}]
set inner_outputs [get_ports {cfg_rdata cfg_rvalid xlo_z_out xlo_z_out_valid xhi_z_out xhi_z_out_valid}]
set_input_delay {*}$core_budget -max 3.4 $inner_inputs
set_input_delay {*}$core_budget -min 0.0 $inner_inputs
set_output_delay {*}$core_budget -max 3.4 $inner_outputs
set_output_delay {*}$core_budget -min 0.0 $inner_outputs

# Bound the raw reset
# The partition synchronizes rst_n again with its own two stages, so rst_n is an asynchronous input. Its wire is
# bounded to one core period, so the synchronizer sees each edge within one cycle.
set_max_delay -ignore_clock_latency 8.5 -from [get_ports rst_n]

# Drop hold on the raw reset
# The synchronizer's first stage may go metastable anyway, so the raw reset has no hold requirement.
set_false_path -hold -from [get_ports rst_n]
