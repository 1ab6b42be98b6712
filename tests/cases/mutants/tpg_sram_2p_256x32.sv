// Record SRAM wrapper for equivalence runs
module tpg_sram_2p_256x32 (
  input  logic        clk,
  input  logic        read_en,
  input  logic [7:0]  read_addr,
  output logic [31:0] read_data,
  input  logic        write_en,
  input  logic [7:0]  write_addr,
  input  logic [31:0] write_data
);

  // Hold address and data at 0 while a port is off, since the macro ignores them then
  logic [7:0]  read_addr_on;
  logic [7:0]  write_addr_on;
  logic [31:0] write_data_on;

  assign read_addr_on = read_en ? read_addr : 8'h0;
  assign write_addr_on = write_en ? write_addr : 8'h0;
  assign write_data_on = write_en ? write_data : 32'h0;

  // Port A reads, port B writes, BIST tied off
  RM_IHPSG13_2P_256x32_c2_bm_bist u_macro (
    .A_CLK(clk),
    .A_MEN(read_en),
    .A_WEN(1'b0),
    .A_REN(1'b1),
    .A_ADDR(read_addr_on),
    .A_DIN(32'h0),
    .A_DLY(1'b1),
    .A_DOUT(read_data),
    .A_BM(32'hFFFF_FFFF),
    .A_BIST_CLK(1'b0),
    .A_BIST_EN(1'b0),
    .A_BIST_MEN(1'b0),
    .A_BIST_WEN(1'b0),
    .A_BIST_REN(1'b0),
    .A_BIST_ADDR(8'h0),
    .A_BIST_DIN(32'h0),
    .A_BIST_BM(32'h0),
    .B_CLK(clk),
    .B_MEN(write_en),
    .B_WEN(1'b1),
    .B_REN(1'b0),
    .B_ADDR(write_addr_on),
    .B_DIN(write_data_on),
    .B_DLY(1'b1),
    .B_DOUT(),
    .B_BM(32'hFFFF_FFFF),
    .B_BIST_CLK(1'b0),
    .B_BIST_EN(1'b0),
    .B_BIST_MEN(1'b0),
    .B_BIST_WEN(1'b0),
    .B_BIST_REN(1'b0),
    .B_BIST_ADDR(8'h0),
    .B_BIST_DIN(32'h0),
    .B_BIST_BM(32'h0)
  );

endmodule
