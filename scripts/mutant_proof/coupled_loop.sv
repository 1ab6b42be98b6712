// Coupled recursion and regularizer of one partition
module coupled_loop #(
  parameter bit TEST_MODE = 1'b0,
  parameter bit RESET_OVER_EDGE = 1'b0,
  localparam int H = (tpg_pkg::REG_WIRE_TAPS - 1) / 2,
  localparam int HX = (H > 0) ? H : 1,
  localparam int TAPS = 4 * (H + 1)
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,
  input  logic                lane_valid,
  input  logic                plane_upper,
  input  logic [5:0]          slot6,
  input  logic                apply6,
  input  logic [15:0]         y6,
  input  logic [95:0]         history6,
  input  logic                coef_load,
  input  logic [11:0]         c_next,
  input  logic [15:0]         seed_low,
  input  logic [TAPS-1:0][11:0] g_next,
  output logic                history_write_en,
  output logic [7:0]          history_write_addr_seen,
  output logic [95:0]         history_write_data_seen,
  output logic [15:0]         xlo_z_out,
  output logic                xlo_z_out_valid,
  output logic [15:0]         xhi_z_out,
  output logic                xhi_z_out_valid
);

  logic                  reset_pin_n;
  logic                  rst_sync_n;
  logic                  strobe;
  logic                  plane_upper_q;
  logic                  pipeline_enable;
  logic                  loop_clk;
  logic                  regularizer_clk;
  logic [5:0]            slot8;
  logic                  apply8;
  logic [63:0]           column8;
  logic                  history_write_valid;
  logic [7:0]            history_write_addr;
  logic [95:0]           history_write_data;
  logic [4*HX-1:0][15:0] low_columns;
  logic [4*HX-1:0][15:0] high_columns;
  logic [5:0]            slot9;
  logic [5:0]            slot13;
  logic                  apply13;
  logic [5:0]            slot14;
  logic [15:0]           r14;

  // Keep the reset asserted over one rising clock edge at least, where RESET_OVER_EDGE is set
  // The specification's minimum reset length of 16 cycles gives that. It matters in test mode alone, where the
  // reset reaches the registers without a synchronizer, so a shorter pulse would reach them too.
  logic reset_held;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reset_held <= RESET_OVER_EDGE;
    end else begin
      reset_held <= 1'b0;
    end
  end

  assign reset_pin_n = rst_n && !reset_held;

  // Partition reset synchronizer
  tpg_reset_sync u_reset_sync (
    .clk(clk),
    .rst_n_in(reset_pin_n),
    .test_mode(TEST_MODE),
    .rst_n_out(rst_sync_n)
  );

  // Strobe and strap registers and the gate enable of the partition
  always_ff @(posedge clk or negedge rst_sync_n) begin
    if (!rst_sync_n) begin
      strobe <= 1'b0;
      plane_upper_q <= 1'b0;
    end else begin
      strobe <= lane_valid;
      plane_upper_q <= plane_upper;
    end
  end

  assign pipeline_enable = strobe || !rst_sync_n;

  tpg_clock_gate u_loop_gate (
    .clk(clk),
    .enable(pipeline_enable),
    .scan_en(scan_en),
    .gated_clk(loop_clk)
  );

  tpg_clock_gate u_regularizer_gate (
    .clk(clk),
    .enable(pipeline_enable),
    .scan_en(scan_en),
    .gated_clk(regularizer_clk)
  );

  // Units under proof
  tpg_coupled #(
    .H(H)
  ) u_coupled (
    .gclk(loop_clk),
    .clk(clk),
    .rst_n(rst_sync_n),
    .strobe(strobe),
    .plane_upper(plane_upper_q),
    .slot6(slot6),
    .apply6(apply6),
    .y6(y6),
    .history6(history6),
    .coef_load(coef_load),
    .c_next(c_next),
    .seed_low(seed_low),
    .slot8(slot8),
    .apply8(apply8),
    .column8(column8),
    .history_write_valid(history_write_valid),
    .history_write_addr(history_write_addr),
    .history_write_data(history_write_data),
    .xlo_z_out(xlo_z_out),
    .xlo_z_out_valid(xlo_z_out_valid),
    .xhi_z_out(xhi_z_out),
    .xhi_z_out_valid(xhi_z_out_valid)
  );

  assign low_columns = '0;
  assign high_columns = '0;

  // The regularizer's outputs are left open: the proof compares its first stage (window, slot9, apply9)
  // instead, which holds all that it takes from the coupled recursion.
  tpg_regularizer #(
    .H(H),
    .HX(HX)
  ) u_regularizer (
    .gclk(regularizer_clk),
    .rst_n(rst_sync_n),
    .slot8(slot8),
    .apply8(apply8),
    .column8(column8),
    .low_words(low_columns),
    .high_words(high_columns),
    .g_next(g_next),
    .slot9(slot9),
    .slot13(slot13),
    .apply13(apply13),
    .slot14(slot14),
    .r14(r14)
  );

  // History SRAM write port as the macros see it: address and data count only while the port is on
  assign history_write_en = strobe && history_write_valid;
  assign history_write_addr_seen = history_write_en ? history_write_addr : '0;
  assign history_write_data_seen = history_write_en ? history_write_data : '0;

endmodule
