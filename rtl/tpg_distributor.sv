// Sample distributor
module tpg_distributor (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             core_ready,

  // west lanes
  input  logic [63:0]      smp_data,
  input  logic [3:0]       smp_valid,
  input  logic             smp_first,

  // partition lanes
  output logic [3:0][15:0] lane_data,
  output logic [3:0]       lane_valid,
  output logic [3:0]       lane_first,

  // status
  output logic             started,
  output logic [15:0]      frame,
  output logic             mismatch,
  output logic             realign
);

  import tpg_pkg::*;

  logic [63:0] pin_data;
  logic [3:0]  pin_valid;
  logic        pin_first;
  logic [5:0]  next_slot;
  logic [3:0][15:0] lower_data;
  logic        lower_valid;
  logic        lower_first;
  logic [UPPER_OFFSET-1:0][1:0][15:0] upper_data;
  logic [UPPER_OFFSET-1:0] upper_valid;
  logic [UPPER_OFFSET-1:0] upper_first;

  logic start_now;
  logic taking;
  logic strobe;
  logic slot_zero;
  logic frame_start_now;
  logic realign_now;
  logic mismatch_now;

  // lane registers at the pins
  always_ff @(posedge clk) begin
    pin_data <= smp_data;
    pin_valid <= smp_valid;
    pin_first <= smp_first;
  end

  // start on the first frame marker once every partition is out of reset
  assign start_now = ~started & core_ready & pin_valid[0] & pin_first;
  assign taking = started | start_now;
  assign strobe = taking & pin_valid[0];

  // slot counter and frame starts
  assign slot_zero = pin_first | (next_slot == 6'd0);
  assign frame_start_now = strobe & slot_zero;
  assign realign_now = strobe & started & pin_first & (next_slot != 6'd0);
  assign mismatch_now = taking & (pin_valid != 4'b0000) & (pin_valid != 4'b1111);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      started <= 1'b0;
      next_slot <= 6'd0;
      frame <= 16'h0000;
      lower_valid <= 1'b0;
      lower_first <= 1'b0;
      mismatch <= 1'b0;
      realign <= 1'b0;
    end else begin
      started <= taking;
      if (strobe) begin
        if (slot_zero) begin
          next_slot <= 6'd1;
        end else if (next_slot == 6'(SLOTS - 1)) begin
          next_slot <= 6'd0;
        end else begin
          next_slot <= next_slot + 6'd1;
        end
      end
      if (frame_start_now && started) begin
        frame <= frame + 16'h0001;
      end
      lower_valid <= strobe;
      lower_first <= frame_start_now;
      mismatch <= mismatch_now;
      realign <= realign_now;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      lower_data[i] <= pin_data[16*i +: 16];
    end
  end

  // delay lanes 1 and 3 for the upper halves
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      upper_valid <= '0;
      upper_first <= '0;
    end else begin
      upper_valid <= {upper_valid[UPPER_OFFSET-2:0], lower_valid};
      upper_first <= {upper_first[UPPER_OFFSET-2:0], lower_first};
    end
  end

  always_ff @(posedge clk) begin
    upper_data[0] <= {lower_data[3], lower_data[1]};
    for (int i = 1; i < UPPER_OFFSET; i++) begin
      upper_data[i] <= upper_data[i-1];
    end
  end

  assign lane_data = {upper_data[UPPER_OFFSET-1][1], lower_data[2], upper_data[UPPER_OFFSET-1][0], lower_data[0]};
  assign lane_valid = {upper_valid[UPPER_OFFSET-1], lower_valid, upper_valid[UPPER_OFFSET-1], lower_valid};
  assign lane_first = {upper_first[UPPER_OFFSET-1], lower_first, upper_first[UPPER_OFFSET-1], lower_first};

endmodule
