// Edge exchange between the two halves of a plane
module tpg_exchange (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [15:0] lower_z_out,
  input  logic        lower_z_out_valid,
  input  logic [15:0] upper_z_out,
  input  logic        upper_z_out_valid,
  output logic [15:0] lower_z_in,
  output logic        lower_z_in_valid,
  output logic [15:0] upper_z_in,
  output logic        upper_z_in_valid
);

  // Register the lower half's words for the upper half: its chain seed and regularizer columns
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      upper_z_in_valid <= 1'b0;
    end else begin
      upper_z_in_valid <= lower_z_out_valid;
    end
  end

  always_ff @(posedge clk) begin
    upper_z_in <= lower_z_out;
  end

  // Register the upper half's words for the lower half's regularizer
  // With one wire tap the regularizer takes no neighbour column, so nothing crosses this way.
  if (tpg_pkg::REG_WIRE_TAPS > 1) begin : g_to_lower
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        lower_z_in_valid <= 1'b0;
      end else begin
        lower_z_in_valid <= upper_z_out_valid;
      end
    end

    always_ff @(posedge clk) begin
      lower_z_in <= upper_z_out;
    end
  end else begin : g_no_lower
    assign lower_z_in = '0;
    assign lower_z_in_valid = 1'b0;
  end

endmodule
