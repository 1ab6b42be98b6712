// Edge exchange of one plane with the upper half's receiver
module plane_exchange #(
  parameter bit TEST_MODE = 1'b0,
  parameter bit RESET_OVER_EDGE = 1'b0,
  localparam int H = (tpg_pkg::REG_WIRE_TAPS - 1) / 2,
  localparam int LOW_WORDS = (H > 0) ? 4 * H : 1
) (
  input  logic                        clk,
  input  logic                        core_rst_n,
  input  logic [15:0]                 lower_z_next,
  input  logic                        lower_z_valid_next,
  input  logic [15:0]                 upper_z_out,
  input  logic                        upper_z_out_valid,
  output logic [15:0]                 lower_z_in,
  output logic                        lower_z_in_valid,
  output logic [LOW_WORDS-1:0][15:0]  upper_low_words
);

  logic        reset_pin_n;
  logic        core_reset_n;
  logic        lower_rst_sync_n;
  logic        upper_rst_sync_n;
  logic [15:0] lower_z_out;
  logic        lower_z_out_valid;
  logic [15:0] upper_z_in;
  logic        upper_z_in_valid;

  // Keep the reset asserted over one rising clock edge at least, where RESET_OVER_EDGE is set
  // The specification's minimum reset length of 16 cycles gives that. It matters in test mode alone, where the
  // reset reaches the registers without a synchronizer, so a shorter pulse would reach them too.
  logic reset_held;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      reset_held <= RESET_OVER_EDGE;
    end else begin
      reset_held <= 1'b0;
    end
  end

  assign reset_pin_n = core_rst_n && !reset_held;

  // Reset synchronizers of the top and of both partitions
  tpg_reset_sync u_core_reset_sync (
    .clk(clk),
    .rst_n_in(reset_pin_n),
    .test_mode(TEST_MODE),
    .rst_n_out(core_reset_n)
  );

  tpg_reset_sync u_lower_reset_sync (
    .clk(clk),
    .rst_n_in(core_reset_n),
    .test_mode(TEST_MODE),
    .rst_n_out(lower_rst_sync_n)
  );

  tpg_reset_sync u_upper_reset_sync (
    .clk(clk),
    .rst_n_in(core_reset_n),
    .test_mode(TEST_MODE),
    .rst_n_out(upper_rst_sync_n)
  );

  // Lower half's output registers (xhi_z_out, xhi_z_out_valid of its coupled recursion) with free data
  always_ff @(posedge clk or negedge lower_rst_sync_n) begin
    if (!lower_rst_sync_n) begin
      lower_z_out <= '0;
      lower_z_out_valid <= 1'b0;
    end else begin
      lower_z_out <= lower_z_next;
      lower_z_out_valid <= lower_z_valid_next;
    end
  end

  // Units under proof
  tpg_exchange u_exchange (
    .clk(clk),
    .rst_n(core_reset_n),
    .lower_z_out(lower_z_out),
    .lower_z_out_valid(lower_z_out_valid),
    .upper_z_out(upper_z_out),
    .upper_z_out_valid(upper_z_out_valid),
    .lower_z_in(lower_z_in),
    .lower_z_in_valid(lower_z_in_valid),
    .upper_z_in(upper_z_in),
    .upper_z_in_valid(upper_z_in_valid)
  );

  tpg_exchange_rx #(
    .WORDS(LOW_WORDS)
  ) u_upper_low_rx (
    .clk(clk),
    .rst_n(upper_rst_sync_n),
    .z_in(upper_z_in),
    .z_in_valid(upper_z_in_valid),
    .words(upper_low_words)
  );

endmodule
