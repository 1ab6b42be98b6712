// Hit queue and two-beat hit port
module tpg_hit_queue (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        push,
  input  logic [63:0] hit_word,
  input  logic        mark_push,
  input  logic [15:0] mark_value,
  input  logic        hit_ready,
  output logic [31:0] hit_data,
  output logic        hit_valid,
  output logic        hit_last,
  output logic        hit_mark,
  output logic        drop
);

  localparam int DEPTH = tpg_pkg::HIT_QUEUE_DEPTH;
  localparam int POINTER = $clog2(DEPTH);

  logic [DEPTH-1:0][64:0] entry;
  logic [DEPTH-1:0]       mark_follows;
  logic [POINTER-1:0]     write_pointer;
  logic [POINTER-1:0]     tail_pointer;
  logic [POINTER-1:0]     prim_pointer;
  logic [POINTER-1:0]     read_pointer;
  logic [POINTER:0]       count;
  logic                   mark_pending;
  logic                   mark_follows_sent;
  logic [15:0]            mark_held;
  logic [31:0]            low_half;
  logic                   low_mark;
  logic                   low_pending;
  logic                   advance;
  logic                   pop;
  logic                   mark_write;
  logic                   prim_write;
  logic [POINTER:0]       count_after_mark;
  logic [64:0]            head;
  logic                   tail_open;
  logic                   tail_free;
  logic                   carry_new;
  logic                   carry_tail;
  logic                   carry_pending;

  // A waiting mark that follows the last one sent rides on the next primitive written. It enters as an entry of its
  // own only into an empty queue and with no primitive pushed, where its beat delays no primitive, and a replaced
  // mark enters as soon as there is room. The hit_word is written if room is left.
  assign mark_write = mark_pending && (mark_follows_sent ? count == '0 && !push : count < (POINTER + 1)'(DEPTH));
  assign count_after_mark = count + {{POINTER{1'b0}}, mark_write};
  assign prim_write = push && count_after_mark < (POINTER + 1)'(DEPTH);
  assign drop = push && !prim_write;

  // Let a new mark ride on the newest primitive, which costs no beat, when no older mark waits and that primitive
  // has not started to leave. The merge then adds one to its watermark. That is exact because marks come once a
  // frame with consecutive values, and a mark that was replaced while it waited enters with its value.
  assign tail_free = tail_open && !(pop && count == (POINTER + 1)'(1));
  assign carry_new = mark_push && !mark_pending && prim_write;
  assign carry_tail = mark_push && !mark_pending && !prim_write && tail_free;
  assign carry_pending = mark_pending && mark_follows_sent && prim_write;

  // Keep the newest mark that could not ride until it gets in, and whether it follows the last mark sent
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mark_pending <= 1'b0;
      mark_follows_sent <= 1'b0;
      mark_held <= '0;
    end else if (mark_push && !carry_new && !carry_tail) begin
      mark_pending <= 1'b1;
      mark_follows_sent <= !mark_pending || mark_write || carry_pending;
      mark_held <= mark_value;
    end else if (mark_write || carry_pending) begin
      mark_pending <= 1'b0;
    end
  end

  // Track whether the tail is a primitive that can still take a mark
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tail_open <= 1'b0;
    end else if (prim_write) begin
      tail_open <= !carry_new && !carry_pending;
    end else if (mark_write || carry_tail || (pop && count == (POINTER + 1)'(1))) begin
      tail_open <= 1'b0;
    end
  end

  // Write the entries in order
  assign tail_pointer = write_pointer - 1'b1;

  assign prim_pointer = write_pointer + {{(POINTER-1){1'b0}}, mark_write};

  // Clock each entry only when a mark or a primitive is written into it
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic        mark_load;
    logic        prim_load;
    logic        entry_clk;
    logic [64:0] stored;

    assign mark_load = mark_write && write_pointer == POINTER'(i);
    assign prim_load = prim_write && prim_pointer == POINTER'(i);

    tpg_clock_gate u_gate (
      .clk(clk),
      .enable(mark_load || prim_load),
      .scan_en(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (mark_load) begin
        stored <= {1'b1, 48'h0, mark_held};
      end else begin
        stored <= {1'b0, hit_word};
      end
    end

    assign entry[i] = stored;
  end

  always_ff @(posedge clk) begin
    if (prim_write) begin
      mark_follows[prim_pointer] <= carry_new || carry_pending;
    end
    if (carry_tail) begin
      mark_follows[tail_pointer] <= 1'b1;
    end
  end

  // Pop the head when the port can take a new entry
  assign advance = !hit_valid || hit_ready;
  assign pop = advance && !low_pending && count != '0;
  assign head = entry[read_pointer];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      write_pointer <= write_pointer + POINTER'(mark_write) + POINTER'(prim_write);
      count <= count_after_mark + (POINTER + 1)'(prim_write) - (POINTER + 1)'(pop);
      if (pop) begin
        read_pointer <= read_pointer + 1'b1;
      end
    end
  end

  // Send a hit_word as two beats and an explicit mark as one. A carried mark sets hit_mark on the second beat.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hit_valid <= 1'b0;
      hit_data <= '0;
      hit_last <= 1'b0;
      hit_mark <= 1'b0;
      low_half <= '0;
      low_mark <= 1'b0;
      low_pending <= 1'b0;
    end else if (advance) begin
      if (low_pending) begin
        hit_valid <= 1'b1;
        hit_data <= low_half;
        hit_last <= 1'b1;
        hit_mark <= low_mark;
        low_pending <= 1'b0;
      end else if (count != '0) begin
        hit_valid <= 1'b1;
        if (head[64]) begin
          hit_data <= {16'h0, head[15:0]};
          hit_last <= 1'b1;
          hit_mark <= 1'b1;
        end else begin
          hit_data <= head[63:32];
          hit_last <= 1'b0;
          hit_mark <= 1'b0;
          low_half <= head[31:0];
          low_mark <= mark_follows[read_pointer];
          low_pending <= 1'b1;
        end
      end else begin
        hit_valid <= 1'b0;
      end
    end
  end

endmodule
