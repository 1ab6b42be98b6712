// Reset synchronizer
module tpg_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out
);

  logic stage1;
  logic stage2;

  // Take both edges of the reset on the clock
  always_ff @(posedge clk) begin
    stage1 <= rst_n_in;
    stage2 <= stage1;
  end

  // Hand reset to the tester in test mode
  assign rst_n_out = test_mode ? rst_n_in : stage2;

endmodule
