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

  // channel registers, valid bits cleared
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      upper_z_in_valid <= 1'b0;
      lower_z_in_valid <= 1'b0;
    end else begin
      upper_z_in_valid <= lower_z_out_valid;
      lower_z_in_valid <= upper_z_out_valid;
    end
  end

  always_ff @(posedge clk) begin
    upper_z_in <= lower_z_out;
    lower_z_in <= upper_z_out;
  end

endmodule
