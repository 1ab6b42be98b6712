// Merge input of one partition
module tpg_merge_input #(
  parameter logic [7:0] WIRE_OFFSET = 8'd0
) (
  input  logic        clk,
  input  logic        rst_n,

  // partition hit port
  input  logic [31:0] hit_data,
  input  logic        hit_valid,
  input  logic        hit_last,
  input  logic        hit_mark,
  output logic        hit_ready,

  // assembled entries, in the partition's order
  output logic        entry_valid,
  output logic        entry_mark,
  output logic        entry_carry,
  output logic [15:0] entry_sample,
  output logic [63:0] entry_primitive,
  input  logic        entry_pop
);

  localparam int DEPTH = 4;

  logic        beat_valid;
  logic [31:0] beat_data;
  logic        beat_last;
  logic        beat_mark;
  logic [31:0] first_beat;
  logic [15:0] first_sample;
  logic        second_due;
  logic        explicit_mark;

  logic [DEPTH-1:0]       queue_mark;
  logic [DEPTH-1:0]       queue_carry;
  logic [DEPTH-1:0][15:0] queue_sample;
  logic [DEPTH-1:0][63:0] queue_primitive;
  logic [1:0]  write_pointer;
  logic [1:0]  read_pointer;
  logic [2:0]  count;
  logic [2:0]  count_next;

  logic accept;
  logic push;
  logic pop;

  // beat register at the port
  assign accept = hit_valid & hit_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= accept;
    end
  end

  // Take the beat every cycle and let beat_valid qualify it, so the long wires from the partition reach only D pins
  // and no enable fans out from them.
  always_ff @(posedge clk) begin
    beat_data <= hit_data;
    beat_last <= hit_last;
    beat_mark <= hit_mark;
  end

  // Keep the first beat of a primitive with the plane's wire offset added
  // and its close sample (start + tot) already summed.
  always_ff @(posedge clk) begin
    if (beat_valid && !beat_last && !beat_mark) begin
      first_beat <= {beat_data[31:16], beat_data[15:8] + WIRE_OFFSET, beat_data[7:0]};
      first_sample <= beat_data[31:16] + {8'h00, beat_data[7:0]};
    end
  end

  // Tell an explicit mark from a mark carried on a primitive's second beat
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      second_due <= 1'b0;
    end else if (beat_valid) begin
      second_due <= !beat_last;
    end
  end

  assign explicit_mark = beat_mark & !second_due;

  // entry queue
  assign push = beat_valid & (beat_last | beat_mark);
  assign pop = entry_pop & entry_valid;
  assign count_next = count + {2'b00, push} - {2'b00, pop};

  always_ff @(posedge clk) begin
    if (push) begin
      queue_mark[write_pointer] <= explicit_mark;
      queue_carry[write_pointer] <= beat_mark & second_due;
      queue_sample[write_pointer] <= explicit_mark ? beat_data[15:0] : first_sample;
      queue_primitive[write_pointer] <= {first_beat, beat_data};
    end
  end

  // Ready is a register, so it leaves room for the beat in the port
  // register and for one more taken while it falls.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= 2'd0;
      read_pointer <= 2'd0;
      count <= 3'd0;
      hit_ready <= 1'b0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 2'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 2'd1;
      end
      count <= count_next;
      hit_ready <= ({1'b0, count_next} + {3'b000, accept}) < 4'(DEPTH);
    end
  end

  assign entry_valid = count != 3'd0;
  assign entry_mark = queue_mark[read_pointer];
  assign entry_carry = queue_carry[read_pointer];
  assign entry_sample = queue_sample[read_pointer];
  assign entry_primitive = queue_primitive[read_pointer];

endmodule
