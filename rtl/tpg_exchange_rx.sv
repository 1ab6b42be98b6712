// Edge exchange receiver
module tpg_exchange_rx #(
  parameter int WORDS = 4
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic [15:0]            z_in,
  input  logic                   z_in_valid,
  output logic [WORDS-1:0][15:0] words
);

  logic [15:0] z_q;
  logic        valid_q;

  // Register the channel
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      z_q <= '0;
      valid_q <= 1'b0;
    end else begin
      z_q <= z_in;
      valid_q <= z_in_valid;
    end
  end

  // Shift each received word in, newest at index 0
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      words <= '0;
    end else if (valid_q) begin
      words[0] <= z_q;
      for (int i = 1; i < WORDS; i++) begin
        words[i] <= words[i - 1];
      end
    end
  end

endmodule
