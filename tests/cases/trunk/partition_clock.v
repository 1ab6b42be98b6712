// Clock into a partition and into a register
module partition_clock (
  input  wire clk,
  input  wire data_in,
  output wire flop_out,
  output wire block_out
);

  wire tap_net;
  wire leaf_net;

  sg13g2_buf_16 u_tap (.A(clk), .X(tap_net));
  tpg_partition u_block (.clk(tap_net), .data_in(data_in), .data_out(block_out));
  sg13g2_antennanp u_diode (.A(tap_net));

  sg13g2_buf_8 u_leaf (.A(clk), .X(leaf_net));
  sg13g2_dfrbpq_1 u_flop (.CLK(leaf_net), .D(data_in), .RESET_B(data_in), .Q(flop_out));

endmodule
