// Scan clock multiplexer
module tpg_clock_mux (
  input  logic clk_in,
  input  logic scan_clk,
  input  logic test_mode,
  output logic clk_out
);

  // take the scan clock in test mode
  sg13g2_mux2_2 u_mux (
    .A0(clk_in),
    .A1(scan_clk),
    .S (test_mode),
    .X (clk_out)
  );

endmodule
