// Slot sequencing, pedestal subtraction and time recursion
module tpg_front (
  input  logic              gclk,
  input  logic              rst_n,
  input  logic [15:0]       lane_data,
  input  logic              lane_first,
  input  logic [59:0][15:0] pedestal,
  input  logic              apply_request,
  input  logic [15:0]       a1_next,
  input  logic [15:0]       a2_next,
  output logic              frame_start,
  output logic              history_read_valid,
  output logic [7:0]        history_read_addr,
  input  logic [95:0]       history_read_data,
  output logic              coef_load,
  output logic [5:0]        slot6,
  output logic              apply6,
  output logic [15:0]       y6,
  output logic [95:0]       history6
);

  localparam logic [5:0] BUBBLE = 6'd63;
  localparam logic [5:0] LAST_SLOT = 6'd59;

  logic [5:0]  next_slot;
  logic [5:0]  slot1;
  logic [5:0]  slot2;
  logic [5:0]  slot3;
  logic [5:0]  slot4;
  logic [5:0]  slot5;
  logic [5:0]  wire1;
  logic [5:0]  next_wire;
  logic        started;
  logic        first_frame1;
  logic        first_frame2;
  logic        first_frame3;
  logic        apply1;
  logic        apply2;
  logic        apply3;
  logic        apply4;
  logic        apply5;
  logic [15:0] raw1;
  logic [15:0] raw2;
  logic [15:0] pedestal1;
  logic [15:0] pedestal2;
  logic [16:0] difference;
  logic [15:0] x3;
  logic [15:0] x4;
  logic [15:0] x5;
  logic [95:0] history3;
  logic [95:0] history_masked;
  logic [95:0] history4;
  logic [95:0] history5;
  logic [15:0] a1_active;
  logic [15:0] a2_active;
  logic [23:0] a1_high_product;
  logic [24:0] a1_low_product;
  logic [23:0] a2_high_product;
  logic [24:0] a2_low_product;
  logic [33:0] feedback;
  logic [19:0] feedback5;
  logic [20:0] y_sum;

  // Number the slots, realigning on lane_first
  always_comb begin
    if (lane_first || slot1 == LAST_SLOT || slot1 == BUBBLE) begin
      next_slot = 6'd0;
    end else begin
      next_slot = slot1 + 6'd1;
    end
  end

  assign frame_start = (next_slot == 6'd0);

  // Take the pedestal with its sample, so that a write made while the lanes pause reaches only later samples
  assign next_wire = next_slot[0] ? 6'd30 + {1'b0, next_slot[5:1]} : {1'b0, next_slot[5:1]};

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      slot1 <= BUBBLE;
      raw1 <= '0;
      pedestal1 <= '0;
      apply1 <= 1'b0;
      started <= 1'b0;
      first_frame1 <= 1'b0;
    end else begin
      slot1 <= next_slot;
      raw1 <= lane_data;
      pedestal1 <= pedestal[next_wire];
      apply1 <= frame_start && apply_request;
      if (frame_start) begin
        started <= 1'b1;
        first_frame1 <= !started;
      end
    end
  end

  // Read the wire's history at its own slot
  assign wire1 = slot1[0] ? 6'd30 + {1'b0, slot1[5:1]} : {1'b0, slot1[5:1]};
  assign history_read_addr = {2'b00, wire1};
  assign history_read_valid = (slot1 != BUBBLE);

  // Carry the sample and its pedestal
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      slot2 <= BUBBLE;
      raw2 <= '0;
      pedestal2 <= '0;
      apply2 <= 1'b0;
      first_frame2 <= 1'b0;
    end else begin
      slot2 <= slot1;
      raw2 <= raw1;
      pedestal2 <= pedestal1;
      apply2 <= apply1;
      first_frame2 <= first_frame1;
    end
  end

  // Subtract the pedestal and take the history words
  assign difference = {1'b0, raw2} - {1'b0, pedestal2};

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      slot3 <= BUBBLE;
      x3 <= '0;
      history3 <= '0;
      apply3 <= 1'b0;
      first_frame3 <= 1'b0;
    end else begin
      slot3 <= slot2;
      if (difference[16] == difference[15]) begin
        x3 <= difference[15:0];
      end else begin
        x3 <= difference[16] ? 16'h8000 : 16'h7FFF;
      end
      history3 <= history_read_data;
      apply3 <= apply2;
      first_frame3 <= first_frame2;
    end
  end

  // Switch the time coefficients when an applied frame reaches this stage
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      a1_active <= '0;
      a2_active <= '0;
    end else if (slot2 == 6'd0 && apply2) begin
      a1_active <= a1_next;
      a2_active <= a2_next;
    end
  end

  // Clear the history read in the first frame after reset
  assign history_masked = first_frame3 ? 96'h0 : history3;

  // Multiply the two past outputs, each coefficient split in halves
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      slot4 <= BUBBLE;
      x4 <= '0;
      history4 <= '0;
      apply4 <= 1'b0;
      a1_high_product <= '0;
      a1_low_product <= '0;
      a2_high_product <= '0;
      a2_low_product <= '0;
    end else begin
      slot4 <= slot3;
      x4 <= x3;
      history4 <= history_masked;
      apply4 <= apply3;
      a1_high_product <= $signed(a1_active[15:8]) * $signed(history_masked[95:80]);
      a1_low_product <= $signed({1'b0, a1_active[7:0]}) * $signed(history_masked[95:80]);
      a2_high_product <= $signed(a2_active[15:8]) * $signed(history_masked[79:64]);
      a2_low_product <= $signed({1'b0, a2_active[7:0]}) * $signed(history_masked[79:64]);
    end
  end

  // Sum the products and round at bit 14
  assign feedback = (34'($signed(a1_high_product)) <<< 8) + 34'($signed(a1_low_product))
                  + (34'($signed(a2_high_product)) <<< 8) + 34'($signed(a2_low_product)) + 34'sd8192;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      slot5 <= BUBBLE;
      x5 <= '0;
      history5 <= '0;
      apply5 <= 1'b0;
      feedback5 <= '0;
    end else begin
      slot5 <= slot4;
      x5 <= x4;
      history5 <= history4;
      apply5 <= apply4;
      feedback5 <= feedback[33:14];
    end
  end

  // Add the input sample and saturate
  assign y_sum = 21'($signed(x5)) + 21'($signed(feedback5));

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      slot6 <= BUBBLE;
      y6 <= '0;
      history6 <= '0;
      apply6 <= 1'b0;
    end else begin
      slot6 <= slot5;
      if (&y_sum[20:15] || ~|y_sum[20:15]) begin
        y6 <= y_sum[15:0];
      end else begin
        y6 <= y_sum[20] ? 16'h8000 : 16'h7FFF;
      end
      history6 <= history5;
      apply6 <= apply5;
    end
  end

  // Load the coupling coefficient as an applied frame enters the loop
  assign coef_load = (slot5 == 6'd0) && apply5;

endmodule
