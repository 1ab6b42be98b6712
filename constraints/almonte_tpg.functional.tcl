# Top functional constraints

# Create the core clock
create_clock -name core_clk -period 8.5333 [get_ports core_clk]

# Create the AXI clock
# The AXI clock is the core clock divided by two outside the block, so it is created at exactly twice the core
# period, 0.1 ps under the rounded 17.0667 ns. At 17.0667 ns the timer finds no common period and times core to AXI
# paths against an AXI edge 0.1 ps after a core edge.
create_clock -name axi_clk -period 17.0666 [get_ports s_axi_aclk]

# Select functional clocks and resets
set_case_analysis 0 [get_ports test_mode]

# Let clock gates follow enables
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] almonte_tpg.common.tcl]

# Add the AXI phase tolerance
# The AXI edge may lie 150 ps either side of its core edge at the pins, so every path between the two clocks carries
# that in both directions on top of the setup and hold uncertainty.
set_clock_uncertainty -from core_clk -to axi_clk -setup [expr {0.256 + 0.150}]
set_clock_uncertainty -from core_clk -to axi_clk -hold [expr {0.05 + 0.150}]
set_clock_uncertainty -from axi_clk -to core_clk -setup [expr {0.256 + 0.150}]
set_clock_uncertainty -from axi_clk -to core_clk -hold [expr {0.05 + 0.150}]

# Constrain the west edge
set core_budget [at_mean_arrival core_clk]
set lanes [get_ports {smp_data smp_valid smp_first}]
set_input_delay {*}$core_budget -max 3.4 $lanes
set_input_delay {*}$core_budget -min 0.0 $lanes
set_input_delay {*}$core_budget -max 3.8 [get_ports raw_in]
set_input_delay {*}$core_budget -min 0.0 [get_ports raw_in]

# Constrain the east edge
set_output_delay {*}$core_budget -max 3.8 [get_ports raw_out]
set_output_delay {*}$core_budget -min 0.0 [get_ports raw_out]
set_input_delay {*}$core_budget -max 3.4 [get_ports prim_ready]
set_input_delay {*}$core_budget -min 0.0 [get_ports prim_ready]
set primitives [get_ports {prim_data prim_valid}]
set_output_delay {*}$core_budget -max 3.4 $primitives
set_output_delay {*}$core_budget -min 0.0 $primitives

# Constrain the south scan ports
set_input_delay {*}$core_budget -max 3.4 [get_ports scan_in]
set_input_delay {*}$core_budget -min 0.0 [get_ports scan_in]
set_output_delay {*}$core_budget -max 3.4 [get_ports scan_out]
set_output_delay {*}$core_budget -min 0.0 [get_ports scan_out]

# Constrain the north AXI4-Lite ports
set axi_budget [at_mean_arrival axi_clk]
set axi_inputs [get_ports {s_axi_awvalid s_axi_awaddr s_axi_wvalid s_axi_wdata s_axi_wstrb s_axi_bready
    s_axi_arvalid s_axi_araddr s_axi_rready}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp s_axi_arready s_axi_rvalid
    s_axi_rdata s_axi_rresp}]
set_input_delay {*}$axi_budget -max 8.5 $axi_inputs
set_input_delay {*}$axi_budget -min 0.0 $axi_inputs
set_output_delay {*}$axi_budget -max 8.5 $axi_outputs
set_output_delay {*}$axi_budget -min 0.0 $axi_outputs

# Bound the raw resets
# Both resets are asynchronous and reach only the first stage of their synchronizers. Their wires are bounded to one
# core period, so every synchronizer sees an edge within one cycle of its clock.
set_max_delay -ignore_clock_latency 8.5 -from [get_ports {core_rst_n s_axi_aresetn}]

# Drop hold on raw resets
# A synchronizer's first stage may go metastable anyway, so the raw reset has no hold requirement.
set_false_path -hold -from [get_ports {core_rst_n s_axi_aresetn}]
