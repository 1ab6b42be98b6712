// Wire and time regularizer
module tpg_regularizer #(
  parameter int H = 1,
  parameter int HX = 1
) (
  input  logic                      gclk,
  input  logic                      rst_n,
  input  logic [5:0]                slot8,
  input  logic                      apply8,
  input  logic [63:0]               column8,
  input  logic [4*HX-1:0][15:0]     low_words,
  input  logic [4*HX-1:0][15:0]     high_words,
  input  logic [4*(H+1)-1:0][11:0]  g_next,
  output logic [5:0]                slot9,
  output logic [5:0]                slot13,
  output logic                      apply13,
  output logic [5:0]                slot14,
  output logic [15:0]               r14
);

  localparam logic [5:0] BUBBLE = 6'd63;
  localparam int WINDOW = 4 * H + 1;
  localparam int TERMS = 4 * (H + 1);
  localparam int HALF = TERMS / 2;
  localparam logic [TERMS-1:0][11:0] G_RESET = (TERMS * 12)'(tpg_pkg::G_CENTRE_RESET);
  // Slot at which the lagging edge wires take their received columns
  localparam logic [5:0] ROW4_LOAD_SLOT = 6'd30;

  logic [WINDOW-1:0][3:0][15:0] window;
  logic [2*H:0][3:0][15:0]      operand;
  logic [H:0][3:0][16:0]        pair_sum;
  logic [H:0][3:0][16:0]        pair10;
  logic [TERMS-1:0][11:0]       g_active;
  logic [TERMS-1:0][22:0]       high11;
  logic [TERMS-1:0][23:0]       low11;
  logic [3:0][28:0]             partial;
  logic [3:0][28:0]             partial12;
  logic [34:0]                  sum13_a;
  logic [34:0]                  sum13_b;
  logic [34:0]                  total;
  logic [24:0]                  scaled;
  logic [5:0]                   slot10;
  logic [5:0]                   slot11;
  logic [5:0]                   slot12;
  logic                         apply9;
  logic                         apply10;
  logic                         apply11;
  logic                         apply12;

  // Shift each new column into the window
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      window <= '0;
      slot9 <= BUBBLE;
      apply9 <= 1'b0;
    end else begin
      window[0] <= column8;
      for (int i = 1; i < WINDOW; i++) begin
        window[i] <= window[i - 1];
      end
      slot9 <= slot8;
      apply9 <= apply8;
    end
  end

  if (H == 0) begin : g_single

    assign operand = window;

  end else begin : g_edges

    logic [2*H-1:0][3:0][15:0] held_a;
    logic [2*H-1:0][3:0][15:0] held_b;
    logic [3*H-1:0][3:0][15:0] row4;
    logic [H-1:0][3:0][15:0]   low_column;
    logic [H-1:0][3:0][15:0]   high_column;
    logic                      odd;
    logic [4:0]                pair;
    logic                      row4_slot;

    // Arrange the received words as columns, newest tick first
    for (genvar j = 0; j < H; j++) begin : g_received
      for (genvar t = 0; t < 4; t++) begin : g_tick
        assign low_column[j][t] = low_words[j + t * H];
        assign high_column[j][t] = high_words[H - 1 - j + t * H];
      end
    end

    assign odd = slot9[0];
    assign pair = slot9[5:1];
    assign row4_slot = !odd && pair < 5'(H);

    // Take each operand from the window or from the held and received columns
    always_comb begin
      for (int d = -H; d <= H; d++) begin
        operand[d + H] = window[2 * (H - d)];
        if (row4_slot) begin
          operand[d + H] = row4[H + d];
        end else if (int'(pair) < H - d) begin
          if (odd) begin
            operand[d + H] = held_a[H - d - 1];
          end else begin
            for (int j = 0; j < H; j++) begin
              if (j == H - d - 1 - int'(pair)) begin
                operand[d + H] = low_column[j];
              end
            end
          end
        end
      end
    end

    // Hold chain A's last wires for chain B and chain B's last wires for the next partition
    always_ff @(posedge gclk or negedge rst_n) begin
      if (!rst_n) begin
        held_a <= '0;
        held_b <= '0;
      end else if (slot9 == 6'd59) begin
        for (int i = 0; i < 2 * H; i++) begin
          held_a[i] <= window[2 * i + 1];
          held_b[i] <= window[2 * (2 * H - 1 - i)];
        end
      end else if (odd) begin
        held_a <= {held_a[2*H-2:0], 64'h0};
      end
    end

    // Gather the lagging edge wires, then step through them on the first even slots
    always_ff @(posedge gclk or negedge rst_n) begin
      if (!rst_n) begin
        row4 <= '0;
      end else if (slot9 == ROW4_LOAD_SLOT) begin
        row4 <= {high_column, held_b};
      end else if (row4_slot) begin
        row4 <= {64'h0, row4[3*H-1:1]};
      end
    end

  end

  // Add the symmetric neighbours
  always_comb begin
    for (int t = 0; t < 4; t++) begin
      pair_sum[0][t] = {operand[H][t][15], operand[H][t]};
      for (int d = 1; d <= H; d++) begin
        pair_sum[d][t] = $signed({operand[H - d][t][15], operand[H - d][t]})
                       + $signed({operand[H + d][t][15], operand[H + d][t]});
      end
    end
  end

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      pair10 <= '0;
      slot10 <= BUBBLE;
      apply10 <= 1'b0;
    end else begin
      pair10 <= pair_sum;
      slot10 <= slot9;
      apply10 <= apply9;
    end
  end

  // Switch the taps when an applied frame reaches the multipliers
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      g_active <= G_RESET;
    end else if (slot9 == 6'd0 && apply9) begin
      g_active <= g_next;
    end
  end

  // Multiply by the taps, each split in halves
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      high11 <= '0;
      low11 <= '0;
      slot11 <= BUBBLE;
      apply11 <= 1'b0;
    end else begin
      for (int d = 0; d <= H; d++) begin
        for (int t = 0; t < 4; t++) begin
          high11[4 * d + t] <= $signed(g_active[4 * d + t][11:6]) * $signed(pair10[d][t]);
          low11[4 * d + t] <= $signed({1'b0, g_active[4 * d + t][5:0]}) * $signed(pair10[d][t]);
        end
      end
      slot11 <= slot10;
      apply11 <= apply10;
    end
  end

  // Sum the high and the low halves, each in two groups
  always_comb begin
    partial = '0;
    for (int i = 0; i < HALF; i++) begin
      partial[0] = partial[0] + 29'($signed(high11[i]));
      partial[1] = partial[1] + 29'($signed(high11[HALF + i]));
      partial[2] = partial[2] + 29'($signed(low11[i]));
      partial[3] = partial[3] + 29'($signed(low11[HALF + i]));
    end
  end

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      partial12 <= '0;
      slot12 <= BUBBLE;
      apply12 <= 1'b0;
    end else begin
      partial12 <= partial;
      slot12 <= slot11;
      apply12 <= apply11;
    end
  end

  // Weight the high halves and add the rounding constant
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      sum13_a <= '0;
      sum13_b <= '0;
      slot13 <= BUBBLE;
      apply13 <= 1'b0;
    end else begin
      sum13_a <= (35'($signed(partial12[0])) <<< 6) + 35'($signed(partial12[2])) + 35'sd512;
      sum13_b <= (35'($signed(partial12[1])) <<< 6) + 35'($signed(partial12[3]));
      slot13 <= slot12;
      apply13 <= apply12;
    end
  end

  // Round at bit 10 and saturate
  assign total = sum13_a + sum13_b;
  assign scaled = total[34:10];

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      r14 <= '0;
      slot14 <= BUBBLE;
    end else begin
      if (&scaled[24:15] || ~|scaled[24:15]) begin
        r14 <= scaled[15:0];
      end else begin
        r14 <= scaled[24] ? 16'h8000 : 16'h7FFF;
      end
      slot14 <= slot13;
    end
  end

endmodule
