// Sample distributor with an upper half's front
module distributor_front #(
  parameter bit TEST_MODE = 1'b0,
  parameter bit SCAN_EN = 1'b0,
  parameter bit FRAME_AT_WRAP = 1'b0
) (
  input  logic              clk,
  input  logic              core_rst_n,
  input  logic              core_ready,
  input  logic [63:0]       smp_data,
  input  logic [3:0]        smp_valid,
  input  logic              smp_first,
  input  logic [59:0][15:0] pedestal,
  input  logic              apply_request,
  input  logic [15:0]       a1_next,
  input  logic [15:0]       a2_next,
  input  logic [95:0]       history_read_data,
  output logic              frame_start_seen,
  output logic              history_read_en,
  output logic [7:0]        history_read_addr_seen,
  output logic              coef_load,
  output logic [5:0]        slot6,
  output logic              apply6,
  output logic [15:0]       y6,
  output logic [95:0]       history6
);

  logic             core_reset_n;
  logic             rst_sync_n;
  logic [3:0][15:0] lane_data;
  logic [3:0]       lane_valid;
  logic [3:0]       lane_first;
  logic             started;
  logic [15:0]      frame;
  logic             mismatch;
  logic             realign;
  logic [15:0]      lane_data_q;
  logic             lane_first_q;
  logic             front_first;
  logic             strobe;
  logic             pipeline_enable;
  logic             front_clk;
  logic             frame_start;
  logic             history_read_valid;
  logic [7:0]       history_read_addr;

  // Reset synchronizers of the top and of the partition
  tpg_reset_sync u_core_reset_sync (
    .clk(clk),
    .rst_n_in(core_rst_n),
    .test_mode(TEST_MODE),
    .rst_n_out(core_reset_n)
  );

  tpg_reset_sync u_reset_sync (
    .clk(clk),
    .rst_n_in(core_reset_n),
    .test_mode(TEST_MODE),
    .rst_n_out(rst_sync_n)
  );

  // Distributor, with the register file's ready flag left free
  // A free flag may start the lanes as soon as the top leaves reset, two cycles before the partitions do. The
  // upper half's lane is UPPER_OFFSET cycles later, so the partition is out of reset before its first strobe.
  tpg_distributor u_distributor (
    .clk(clk),
    .rst_n(core_reset_n),
    .core_ready(core_ready),
    .smp_data(smp_data),
    .smp_valid(smp_valid),
    .smp_first(smp_first),
    .lane_data(lane_data),
    .lane_valid(lane_valid),
    .lane_first(lane_first),
    .started(started),
    .frame(frame),
    .mismatch(mismatch),
    .realign(realign)
  );

  // Lane registers and gate enable of the partition on lane 1
  always_ff @(posedge clk or negedge rst_sync_n) begin
    if (!rst_sync_n) begin
      lane_data_q <= '0;
      lane_first_q <= 1'b0;
      strobe <= 1'b0;
    end else begin
      lane_data_q <= lane_data[1];
      lane_first_q <= lane_first[1];
      strobe <= lane_valid[1];
    end
  end

  assign pipeline_enable = strobe || !rst_sync_n;

  // Hold scan_en at 0 as in function, where SCAN_EN is clear
  // A raised scan_en opens the gate in every cycle, so the slot counter runs without strobes or frame starts.
  tpg_clock_gate u_front_gate (
    .clk(clk),
    .enable(pipeline_enable),
    .scan_en(SCAN_EN),
    .gated_clk(front_clk)
  );

  // Raise the front's frame start on every strobe after slot 59, where FRAME_AT_WRAP is set
  // This is the assembly's own behaviour in every reachable state, which the slot order proof shows, so the
  // mutation of the count wrap can be judged without the distributor's count.
  assign front_first = lane_first_q || (FRAME_AT_WRAP && strobe && u_front.slot1 == 6'd59);

  // Unit under proof
  tpg_front u_front (
    .gclk(front_clk),
    .rst_n(rst_sync_n),
    .lane_data(lane_data_q),
    .lane_first(front_first),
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

  // Frame start as the configuration's apply takes it, on a strobe only
  assign frame_start_seen = strobe && frame_start;

  // History SRAM read port as the macros see it: the address counts only while the port is on
  assign history_read_en = strobe && history_read_valid;
  assign history_read_addr_seen = history_read_en ? history_read_addr : '0;

endmodule
