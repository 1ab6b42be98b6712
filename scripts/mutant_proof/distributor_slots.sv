// Slot order from the distributor to an upper half's front
module distributor_slots #(
  parameter bit TEST_MODE = 1'b0,
  parameter bit SCAN_EN = 1'b0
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
  output logic              slot_order_error
);

  import tpg_pkg::*;

  localparam logic [5:0] BUBBLE = 6'd63;
  localparam logic [5:0] LAST_SLOT = 6'(SLOTS - 1);

  logic [5:0] slot;
  logic       error;

  distributor_front #(
    .TEST_MODE(TEST_MODE),
    .SCAN_EN(SCAN_EN)
  ) u_assembly (
    .clk(clk),
    .core_rst_n(core_rst_n),
    .core_ready(core_ready),
    .smp_data(smp_data),
    .smp_valid(smp_valid),
    .smp_first(smp_first),
    .pedestal(pedestal),
    .apply_request(apply_request),
    .a1_next(a1_next),
    .a2_next(a2_next),
    .history_read_data(history_read_data),
    .frame_start_seen(),
    .history_read_en(),
    .history_read_addr_seen(),
    .coef_load(),
    .slot6(),
    .apply6(),
    .y6(),
    .history6()
  );

  // Step a slot number over one strobe as the front counts
  function automatic logic [5:0] follow(input logic [5:0] previous, input logic first);
    if (first || previous == LAST_SLOT || previous == BUBBLE) begin
      return 6'd0;
    end
    return previous + 6'd1;
  endfunction

  // Walk the strobes in flight from the front's slot to the distributor's count
  // Each strobe without a frame start must follow a numbered slot below 59, and once the distributor has started,
  // its next slot must follow the newest strobe. The partition's strobe register is the oldest strobe, the
  // distributor's own lane register the newest.
  always_comb begin
    slot = u_assembly.u_front.slot1;
    error = 1'b0;
    if (u_assembly.strobe) begin
      error = error || (!u_assembly.lane_first_q && (slot == LAST_SLOT || slot == BUBBLE));
      slot = follow(slot, u_assembly.lane_first_q);
    end
    for (int stage = UPPER_OFFSET - 1; stage >= 0; stage--) begin
      if (u_assembly.u_distributor.upper_valid[stage]) begin
        error = error || (!u_assembly.u_distributor.upper_first[stage] && (slot == LAST_SLOT || slot == BUBBLE));
        slot = follow(slot, u_assembly.u_distributor.upper_first[stage]);
      end
    end
    if (u_assembly.u_distributor.lower_valid) begin
      error = error || (!u_assembly.u_distributor.lower_first && (slot == LAST_SLOT || slot == BUBBLE));
      slot = follow(slot, u_assembly.u_distributor.lower_first);
    end
    if (u_assembly.u_distributor.started) begin
      error = error || slot == BUBBLE || u_assembly.u_distributor.next_slot != follow(slot, 1'b0);
    end

    // Hold the counters to their ranges and the lanes empty until the start
    error = error || u_assembly.u_front.slot1 inside {6'd60, 6'd61, 6'd62};
    error = error || u_assembly.u_distributor.next_slot > LAST_SLOT;
    if (!u_assembly.u_distributor.started) begin
      error = error || u_assembly.u_distributor.next_slot != 6'd0 || u_assembly.u_distributor.lower_valid
                    || u_assembly.u_distributor.upper_valid != '0;
    end

    // Keep the partition's reset behind the top's
    // A partition whose synchronizer holds a reset saw the top in reset one or two edges before, so the
    // distributor has not sent a strobe that could reach the partition's lane register since then.
    if (!TEST_MODE && !u_assembly.u_reset_sync.stage1) begin
      error = error || u_assembly.u_distributor.started || u_assembly.u_distributor.lower_valid
                    || u_assembly.u_distributor.upper_valid != '0;
    end
    if (!TEST_MODE && !u_assembly.u_reset_sync.stage2) begin
      error = error || u_assembly.u_distributor.upper_valid != '0;
    end
  end

  assign slot_order_error = error;

endmodule
