// Almonte-TPG partition
module tpg_partition #(
  parameter int REG_WIRE_TAPS = tpg_pkg::REG_WIRE_TAPS
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [15:0] lane_data,
  input  logic        lane_valid,
  input  logic        lane_first,
  output logic [31:0] hit_data,
  output logic        hit_valid,
  output logic        hit_last,
  output logic        hit_mark,
  input  logic        hit_ready,
  input  logic [7:0]  cfg_addr,
  input  logic [15:0] cfg_wdata,
  input  logic        cfg_wen,
  input  logic        cfg_ren,
  output logic [15:0] cfg_rdata,
  output logic        cfg_rvalid,
  input  logic [15:0] xlo_z_in,
  input  logic        xlo_z_in_valid,
  output logic [15:0] xlo_z_out,
  output logic        xlo_z_out_valid,
  input  logic [15:0] xhi_z_in,
  input  logic        xhi_z_in_valid,
  output logic [15:0] xhi_z_out,
  output logic        xhi_z_out_valid,
  input  logic        plane_upper,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out,
  input  logic        scan_en,
  input  logic        test_mode
);

  localparam int H = (REG_WIRE_TAPS - 1) / 2;
  localparam int HX = (H > 0) ? H : 1;
  localparam int TAPS = 4 * (H + 1);
  localparam int LOW_WORDS = (H > 0) ? 4 * H : 1;

  logic                    rst_sync_n;
  logic [15:0]             lane_data_q;
  logic                    lane_first_q;
  logic                    strobe;
  logic                    plane_upper_q;
  logic                    pipeline_enable;
  logic                    front_clk;
  logic                    loop_clk;
  logic                    regularizer_clk;
  logic                    hit_clk;

  logic                    apply_request;
  logic                    apply_arm;
  logic                    apply_done;
  logic                    drop;
  logic [59:0][15:0]       pedestal;
  logic [15:0]             a1_next;
  logic [15:0]             a2_next;
  logic [11:0]             c_next;
  logic [14:0]             th_next;
  logic [14:0]             tl_next;
  logic [TAPS-1:0][11:0]   g_next;

  logic                    frame_start;
  logic                    history_read_valid;
  logic [7:0]              history_read_addr;
  logic [95:0]             history_read_data;
  logic                    history_write_valid;
  logic [7:0]              history_write_addr;
  logic [95:0]             history_write_data;
  logic                    coef_load;
  logic [5:0]              slot6;
  logic                    apply6;
  logic [15:0]             y6;
  logic [95:0]             history6;
  logic [5:0]              slot8;
  logic                    apply8;
  logic [63:0]             column8;
  logic [LOW_WORDS-1:0][15:0] low_words;
  logic [4*HX-1:0][15:0]   low_columns;
  logic [4*HX-1:0][15:0]   high_columns;
  logic [5:0]              slot9;
  logic [5:0]              slot13;
  logic                    apply13;
  logic [5:0]              slot14;
  logic [15:0]             r14;
  logic                    record_read_valid;
  logic [7:0]              record_read_addr;
  logic [31:0]             record_read_data;
  logic                    record_write_valid;
  logic [7:0]              record_write_addr;
  logic [31:0]             record_write_data;
  logic                    push;
  logic [63:0]             hit_word;
  logic                    mark_push;
  logic [15:0]             mark_value;

  // Synchronize the reset
  tpg_reset_sync u_reset_sync (
    .clk(clk),
    .rst_n_in(rst_n),
    .test_mode(test_mode),
    .rst_n_out(rst_sync_n)
  );

  // Register the lane and the half strap; the lane's valid is the strobe that moves the pipeline
  always_ff @(posedge clk or negedge rst_sync_n) begin
    if (!rst_sync_n) begin
      lane_data_q <= '0;
      lane_first_q <= 1'b0;
      strobe <= 1'b0;
      plane_upper_q <= 1'b0;
    end else begin
      lane_data_q <= lane_data;
      lane_first_q <= lane_first;
      strobe <= lane_valid;
      plane_upper_q <= plane_upper;
    end
  end

  // Gate the pipeline clocks with the strobe
  // The gated clocks also run while reset is asserted, so that a simulator which starts with the reset already
  // low still clears the gated registers.
  assign pipeline_enable = strobe || !rst_sync_n;

  tpg_clock_gate u_front_gate (
    .clk(clk),
    .enable(pipeline_enable),
    .scan_en(scan_en),
    .gated_clk(front_clk)
  );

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

  tpg_clock_gate u_hit_gate (
    .clk(clk),
    .enable(pipeline_enable),
    .scan_en(scan_en),
    .gated_clk(hit_clk)
  );

  // Configuration registers
  assign apply_arm = strobe && frame_start && apply_request;

  tpg_config #(
    .H(H)
  ) u_config (
    .clk(clk),
    .rst_n(rst_sync_n),
    .scan_en(scan_en),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_wen(cfg_wen),
    .cfg_ren(cfg_ren),
    .cfg_rdata(cfg_rdata),
    .cfg_rvalid(cfg_rvalid),
    .apply_arm(apply_arm),
    .apply_done(apply_done),
    .drop(drop),
    .apply_request(apply_request),
    .pedestal(pedestal),
    .a1_next(a1_next),
    .a2_next(a2_next),
    .c_next(c_next),
    .th_next(th_next),
    .tl_next(tl_next),
    .g_next(g_next)
  );

  // Slot sequencing, pedestal and time recursion
  tpg_front u_front (
    .gclk(front_clk),
    .rst_n(rst_sync_n),
    .lane_data(lane_data_q),
    .lane_first(lane_first_q),
    .pedestal(pedestal),
    .apply_request(apply_request),
    .a1_next(a1_next),
    .a2_next(a2_next),
    .frame_start(frame_start),
    .history_read_valid(history_read_valid),
    .history_read_addr(history_read_addr),
    .history_read_data(history_read_data),
    .coef_load(coef_load),
    .slot6(slot6),
    .apply6(apply6),
    .y6(y6),
    .history6(history6)
  );

  // History records: {y1, y2}, {y3, z1}, {z2, z3}
  for (genvar i = 0; i < 3; i++) begin : g_history
    tpg_sram_2p_256x32 u_sram (
      .clk(clk),
      .read_en(strobe && history_read_valid),
      .read_addr(history_read_addr),
      .read_data(history_read_data[95-32*i -: 32]),
      .write_en(strobe && history_write_valid),
      .write_addr(history_write_addr),
      .write_data(history_write_data[95-32*i -: 32])
    );
  end

  // Received edge wires
  tpg_exchange_rx #(
    .WORDS(LOW_WORDS)
  ) u_low_rx (
    .clk(clk),
    .rst_n(rst_sync_n),
    .z_in(xlo_z_in),
    .z_in_valid(xlo_z_in_valid),
    .words(low_words)
  );

  if (H > 0) begin : g_high_rx
    assign low_columns = low_words;

    tpg_exchange_rx #(
      .WORDS(4 * H)
    ) u_high_rx (
      .clk(clk),
      .rst_n(rst_sync_n),
      .z_in(xhi_z_in),
      .z_in_valid(xhi_z_in_valid),
      .words(high_columns)
    );
  end else begin : g_no_high_rx
    assign low_columns = '0;
    assign high_columns = '0;
  end

  // Wire-coupled recursion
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
    .seed_low(low_words[0]),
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

  // Regularizer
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

  // Hit finder and its open-hit record
  tpg_hit_finder #(
    .H(H)
  ) u_hit_finder (
    .gclk(hit_clk),
    .clk(clk),
    .rst_n(rst_sync_n),
    .strobe(strobe),
    .plane_upper(plane_upper_q),
    .slot9(slot9),
    .slot13(slot13),
    .apply13(apply13),
    .slot14(slot14),
    .r14(r14),
    .th_next(th_next),
    .tl_next(tl_next),
    .apply_done(apply_done),
    .record_read_valid(record_read_valid),
    .record_read_addr(record_read_addr),
    .record_read_data(record_read_data),
    .record_write_valid(record_write_valid),
    .record_write_addr(record_write_addr),
    .record_write_data(record_write_data),
    .push(push),
    .hit_word(hit_word),
    .mark_push(mark_push),
    .mark_value(mark_value)
  );

  tpg_sram_2p_256x32 u_open_hit_sram (
    .clk(clk),
    .read_en(strobe && record_read_valid),
    .read_addr(record_read_addr),
    .read_data(record_read_data),
    .write_en(strobe && record_write_valid),
    .write_addr(record_write_addr),
    .write_data(record_write_data)
  );

  // Hit queue and port
  tpg_hit_queue u_hit_queue (
    .clk(clk),
    .rst_n(rst_sync_n),
    .scan_en(scan_en),
    .push(push),
    .hit_word(hit_word),
    .mark_push(mark_push),
    .mark_value(mark_value),
    .hit_ready(hit_ready),
    .hit_data(hit_data),
    .hit_valid(hit_valid),
    .hit_last(hit_last),
    .hit_mark(hit_mark),
    .drop(drop)
  );

  // Scan chains are stitched in the layout
  assign scan_out = 4'h0;

endmodule
