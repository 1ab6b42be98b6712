// Wire-coupled recursion and edge exchange output
module tpg_coupled #(
  parameter int H = 1
) (
  input  logic        gclk,
  input  logic        clk,
  input  logic        rst_n,
  input  logic        strobe,
  input  logic        plane_upper,
  input  logic [5:0]  slot6,
  input  logic        apply6,
  input  logic [15:0] y6,
  input  logic [95:0] history6,
  input  logic        coef_load,
  input  logic [11:0] c_next,
  input  logic [15:0] seed_low,
  output logic [5:0]  slot8,
  output logic        apply8,
  output logic [63:0] column8,
  output logic        history_write_valid,
  output logic [7:0]  history_write_addr,
  output logic [95:0] history_write_data,
  output logic [15:0] xlo_z_out,
  output logic        xlo_z_out_valid,
  output logic [15:0] xhi_z_out,
  output logic        xhi_z_out_valid
);

  localparam int HX = (H > 0) ? H : 1;
  localparam logic [5:0] BUBBLE = 6'd63;
  localparam logic [5:0] HIGH_FIRST = 6'(61 - 2 * HX);
  localparam logic [5:0] LOW_LAST = 6'(2 * (HX - 1));

  logic [11:0] c_active;
  logic [15:0] y_in;
  logic [15:0] z_feedback;
  logic [15:0] seed_chain_b;
  logic [5:0]  slot7;
  logic        apply7;
  logic [15:0] y7;
  logic [15:0] fresh7;
  logic [15:0] y1_7;
  logic [15:0] y2_7;
  logic [15:0] z1_7;
  logic [15:0] z2_7;
  logic [15:0] z3_7;
  logic [21:0] product_high;
  logic [22:0] product_low;
  logic [29:0] total;
  logic [18:0] scaled;
  logic [15:0] z_next;
  logic [15:0] z8;
  logic [15:0] fresh8;
  logic [15:0] y1_8;
  logic [15:0] y2_8;
  logic [15:0] z1_8;
  logic [15:0] z2_8;
  logic [15:0] z3_8;
  logic [5:0]  wire8;
  logic        send_high;
  logic        send_low;

  // Switch the coupling coefficient with the applied frame
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      c_active <= '0;
    end else if (coef_load) begin
      c_active <= c_next;
    end
  end

  // Pick the chain's sample from the fresh output or the history
  always_comb begin
    case ({plane_upper, slot6[0]})
      2'b00:   y_in = y6;
      2'b01:   y_in = history6[95:80];
      2'b10:   y_in = history6[79:64];
      default: y_in = history6[63:48];
    endcase
  end

  // Seed each chain's first wire, else feed back the wire two slots earlier
  always_comb begin
    if (slot6 == 6'd0) begin
      z_feedback = seed_low;
    end else if (slot6 == 6'd1) begin
      z_feedback = seed_chain_b;
    end else begin
      z_feedback = z8;
    end
  end

  // Multiply with the coefficient split in halves (first loop cycle)
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      slot7 <= BUBBLE;
      apply7 <= 1'b0;
      y7 <= '0;
      fresh7 <= '0;
      y1_7 <= '0;
      y2_7 <= '0;
      z1_7 <= '0;
      z2_7 <= '0;
      z3_7 <= '0;
      product_high <= '0;
      product_low <= '0;
    end else begin
      slot7 <= slot6;
      apply7 <= apply6;
      y7 <= y_in;
      fresh7 <= y6;
      y1_7 <= history6[95:80];
      y2_7 <= history6[79:64];
      z1_7 <= history6[47:32];
      z2_7 <= history6[31:16];
      z3_7 <= history6[15:0];
      product_high <= $signed(c_active[11:6]) * $signed(z_feedback);
      product_low <= $signed({1'b0, c_active[5:0]}) * $signed(z_feedback);
    end
  end

  // Add the scaled sample, round at bit 11 and saturate (second loop cycle)
  assign total = (30'($signed(y7)) <<< 11) + 30'sd1024 + (30'($signed(product_high)) <<< 6) + 30'($signed(product_low));
  assign scaled = total[29:11];

  always_comb begin
    if (&scaled[18:15] || ~|scaled[18:15]) begin
      z_next = scaled[15:0];
    end else begin
      z_next = scaled[18] ? 16'h8000 : 16'h7FFF;
    end
  end

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      slot8 <= BUBBLE;
      apply8 <= 1'b0;
      z8 <= '0;
      fresh8 <= '0;
      y1_8 <= '0;
      y2_8 <= '0;
      z1_8 <= '0;
      z2_8 <= '0;
      z3_8 <= '0;
    end else begin
      slot8 <= slot7;
      apply8 <= apply7;
      z8 <= z_next;
      fresh8 <= fresh7;
      y1_8 <= y1_7;
      y2_8 <= y2_7;
      z1_8 <= z1_7;
      z2_8 <= z2_7;
      z3_8 <= z3_7;
    end
  end

  // Keep chain A's last wire as the seed of chain B's first wire
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      seed_chain_b <= '0;
    end else if (slot7 == 6'd59) begin
      seed_chain_b <= z8;
    end
  end

  // Write back the history seven slots after its read
  assign wire8 = slot8[0] ? 6'd30 + {1'b0, slot8[5:1]} : {1'b0, slot8[5:1]};
  assign history_write_addr = {2'b00, wire8};
  assign history_write_valid = (slot8 != BUBBLE);
  assign history_write_data = {fresh8, y1_8, y2_8, z8, z1_8, z2_8};
  assign column8 = {z3_8, z2_8, z1_8, z8};

  // Send the edge wires to the neighbouring partitions as they leave the loop
  assign send_high = slot7[0] && slot7 >= HIGH_FIRST && slot7 <= 6'd59;
  assign send_low = !slot7[0] && slot7 <= LOW_LAST;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      xhi_z_out <= '0;
      xlo_z_out <= '0;
    end else begin
      if (send_high) begin
        xhi_z_out <= z_next;
      end
      if (send_low) begin
        xlo_z_out <= z_next;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      xhi_z_out_valid <= 1'b0;
      xlo_z_out_valid <= 1'b0;
    end else begin
      xhi_z_out_valid <= strobe && send_high;
      xlo_z_out_valid <= strobe && send_low;
    end
  end

endmodule
