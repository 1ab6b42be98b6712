// Hit finder on the regularizer's output schedule
module tpg_hit_finder #(
  parameter int H = 1
) (
  input  logic        gclk,
  input  logic        clk,
  input  logic        rst_n,
  input  logic        strobe,
  input  logic        plane_upper,
  input  logic [5:0]  slot9,
  input  logic [5:0]  slot13,
  input  logic        apply13,
  input  logic [5:0]  slot14,
  input  logic [15:0] r14,
  input  logic [14:0] th_next,
  input  logic [14:0] tl_next,
  output logic        apply_done,
  output logic        record_read_valid,
  output logic [7:0]  record_read_addr,
  input  logic [31:0] record_read_data,
  output logic        record_write_valid,
  output logic [7:0]  record_write_addr,
  output logic [31:0] record_write_data,
  output logic        push,
  output logic [63:0] hit_word,
  output logic        mark_push,
  output logic [15:0] mark_value
);

  localparam logic [5:0] HALF_TAPS = 6'(H);
  localparam logic [5:0] BUBBLE = 6'd63;
  localparam logic [13:0] INTEGRAL_MAX = 14'h3FFF;

  logic [4:0]  pair;
  logic [5:0]  out_wire;
  logic [2:0]  out_lag;
  logic [5:0]  wire10;
  logic [5:0]  wire11;
  logic [5:0]  wire12;
  logic [5:0]  wire13;
  logic [5:0]  wire14;
  logic [2:0]  lag10;
  logic [2:0]  lag11;
  logic [2:0]  lag12;
  logic [2:0]  lag13;
  logic [2:0]  lag14;
  logic [31:0] record14;
  logic [15:0] frame14;
  logic [2:0]  age14;
  logic [14:0] th_active;
  logic [14:0] tl_active;
  logic [15:0] sample;
  logic        record_clear;
  logic        emit_allowed;
  logic [6:0]  tot;
  logic [10:0] peak;
  logic [13:0] integral;
  logic        open_hit;
  logic        above_high;
  logic        above_low;
  logic [10:0] level;
  logic [6:0]  tot_next;
  logic [10:0] peak_next;
  logic [14:0] integral_sum;
  logic [13:0] integral_next;
  logic        emit;
  logic [15:0] start_closed;
  logic [15:0] start_forced;
  logic [15:0] emit_start;
  logic [15:0] mark_lower;
  logic [15:0] mark_upper;
  logic [6:0]  emit_tot;
  logic [10:0] emit_peak;
  logic [13:0] emit_integral;
  logic [31:0] record_next;
  logic [7:0]  wire_id;
  logic [5:0]  wire15;
  logic [31:0] record15;
  logic [59:0] hit_open;
  logic        read12;
  logic        read13;

  // Map the output slot to its wire and lag, keeping startup bubbles apart
  assign pair = slot9[5:1];

  always_comb begin
    if (slot9 == BUBBLE) begin
      out_wire = BUBBLE;
      out_lag = {1'b0, plane_upper, 1'b1};
    end else if (slot9[0]) begin
      out_wire = 6'd30 + {1'b0, pair} - HALF_TAPS;
      out_lag = {1'b0, plane_upper, 1'b1};
    end else if ({1'b0, pair} >= HALF_TAPS) begin
      out_wire = {1'b0, pair} - HALF_TAPS;
      out_lag = {1'b0, plane_upper, 1'b0};
    end else begin
      out_wire = 6'd60 + {1'b0, pair} - HALF_TAPS;
      out_lag = {plane_upper, !plane_upper, 1'b1};
    end
  end

  // Carry the wire to the record read and the hit stage
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      wire10 <= BUBBLE;
      wire11 <= BUBBLE;
      wire12 <= BUBBLE;
      wire13 <= BUBBLE;
      wire14 <= BUBBLE;
      lag10 <= '0;
      lag11 <= '0;
      lag12 <= '0;
      lag13 <= '0;
      lag14 <= '0;
    end else begin
      wire10 <= out_wire;
      wire11 <= wire10;
      wire12 <= wire11;
      wire13 <= wire12;
      wire14 <= wire13;
      lag10 <= out_lag;
      lag11 <= lag10;
      lag12 <= lag11;
      lag13 <= lag12;
      lag14 <= lag13;
    end
  end

  // Read the open hit only for a wire that holds one; every other wire's record reads as zero
  assign read12 = (wire12 != BUBBLE) && hit_open[wire12];
  assign record_read_addr = {2'b00, wire12};
  assign record_read_valid = read12;

  // Take the open hit and count frames at the hit stage
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      read13 <= 1'b0;
      record14 <= '0;
      frame14 <= 16'hFFFF;
      age14 <= '0;
    end else begin
      read13 <= read12;
      record14 <= read13 ? record_read_data : '0;
      if (slot13 == 6'd0) begin
        frame14 <= frame14 + 16'd1;
        if (age14 != 3'd7) begin
          age14 <= age14 + 3'd1;
        end
      end
    end
  end

  // Switch the thresholds when an applied frame reaches the hit stage
  assign apply_done = strobe && slot13 == 6'd0 && apply13;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      th_active <= tpg_pkg::TH_RESET[14:0];
      tl_active <= '0;
    end else if (slot13 == 6'd0 && apply13) begin
      th_active <= th_next;
      tl_active <= tl_next;
    end
  end

  // Find the sample and whether its record and its hits count
  assign sample = frame14 - {13'd0, lag14};
  assign record_clear = age14 <= lag14 + 3'd1;
  assign emit_allowed = age14 > lag14;

  assign tot = record_clear ? 7'd0 : record14[31:25];
  assign peak = record_clear ? 11'd0 : record14[24:14];
  assign integral = record_clear ? 14'd0 : record14[13:0];
  assign open_hit = (tot != 7'd0);

  // Compare with the thresholds
  assign above_high = $signed(r14) >= $signed({1'b0, th_active});
  assign above_low = $signed(r14) >= $signed({1'b0, tl_active});
  assign level = r14[15] ? 11'd0 : r14[14:4];

  // Form both possible start samples ahead of the threshold decision
  assign start_closed = sample - {9'd0, tot};
  assign start_forced = sample - 16'd126;

  // Extend the open hit by this sample
  assign tot_next = tot + 7'd1;
  assign peak_next = (level > peak) ? level : peak;
  assign integral_sum = {1'b0, integral} + {4'd0, level};
  assign integral_next = integral_sum[14] ? INTEGRAL_MAX : integral_sum[13:0];

  always_comb begin
    emit = 1'b0;
    emit_start = start_closed;
    emit_tot = tot;
    emit_peak = peak;
    emit_integral = integral;
    record_next = '0;
    if (!open_hit) begin
      if (above_high) begin
        record_next = {7'd1, level, 3'd0, level};
      end
    end else if (above_low) begin
      if (tot_next == 7'd127) begin
        emit = 1'b1;
        emit_start = start_forced;
        emit_tot = tot_next;
        emit_peak = peak_next;
        emit_integral = integral_next;
      end else begin
        record_next = {tot_next, peak_next, integral_next};
      end
    end else begin
      emit = 1'b1;
    end
  end

  assign wire_id = plane_upper ? 8'd60 + {2'b00, wire14} : {2'b00, wire14};

  // Write back the open hit
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      wire15 <= BUBBLE;
      record15 <= '0;
    end else begin
      wire15 <= wire14;
      record15 <= record_next;
    end
  end

  // Write back only an open hit, and note for each wire whether it holds one
  assign record_write_addr = {2'b00, wire15};
  assign record_write_valid = (wire15 != BUBBLE) && (record15 != '0);
  assign record_write_data = record15;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      hit_open <= '0;
    end else if (wire15 != BUBBLE) begin
      hit_open[wire15] <= (record15 != '0);
    end
  end

  // Hand each closed hit and each frame's watermark to the queue
  assign mark_lower = frame14 - 16'd3;
  assign mark_upper = frame14 - 16'd5;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      hit_word <= '0;
      mark_value <= '0;
    end else begin
      if (emit) begin
        hit_word <= {emit_start, wire_id, 1'b0, emit_tot, 5'd0, emit_peak, 2'd0, emit_integral};
      end
      if (slot14 == 6'd59) begin
        mark_value <= plane_upper ? mark_upper : mark_lower;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      push <= 1'b0;
      mark_push <= 1'b0;
    end else begin
      push <= strobe && emit && emit_allowed;
      mark_push <= strobe && slot14 == 6'd59 && age14 >= (plane_upper ? 3'd6 : 3'd4);
    end
  end

endmodule
