// Configuration register behind its own clock gate
module tpg_config_word #(
  parameter int               WIDTH = 16,
  parameter logic [7:0]       ADDRESS = 8'h00,
  parameter logic [WIDTH-1:0] RESET = '0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             reset_open,
  input  logic             scan_en,
  input  logic             write,
  input  logic [7:0]       address,
  input  logic [WIDTH-1:0] wdata,
  output logic [WIDTH-1:0] value
);

  logic load;
  logic word_clk;

  // Open the gate on a write to this address, and through the reset
  // The register loads only on a write, so that a gated edge that meets the reset's release or follows it keeps the
  // reset value.
  assign load = write && address == ADDRESS;

  tpg_clock_gate u_gate (
    .clk(clk),
    .enable(load || reset_open),
    .scan_en(scan_en),
    .gated_clk(word_clk)
  );

  always_ff @(posedge word_clk or negedge rst_n) begin
    if (!rst_n) begin
      value <= RESET;
    end else if (load) begin
      value <= wdata;
    end
  end

endmodule
