// Merge output queue and east port
module tpg_merge_output (
  input  logic             clk,
  input  logic             rst_n,

  // drain reads in flight and their data
  input  logic             issue,
  output logic             credit,
  input  logic [1:0]       bank_valid,
  input  logic [1:0][63:0] bank_data,

  // east port
  output logic             prim_valid,
  input  logic             prim_ready,
  output logic [63:0]      prim_data
);

  localparam int DEPTH = 8;

  logic [DEPTH-1:0][63:0] queue_data;
  logic [2:0]  write_pointer;
  logic [2:0]  read_pointer;
  logic [3:0]  count;
  logic [1:0]  in_flight;

  logic push;
  logic [63:0] push_data;
  logic load;

  // order stage: take the read of whichever bank answered
  assign push = |bank_valid;
  assign push_data = bank_valid[1] ? bank_data[1] : bank_data[0];

  // issue a read only while the queue has room for every read in flight
  assign credit = ({1'b0, count} + {3'b000, in_flight}) < 5'(DEPTH);

  assign load = (count != 4'd0) & (~prim_valid | prim_ready);

  always_ff @(posedge clk) begin
    if (push) begin
      queue_data[write_pointer] <= push_data;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= 3'd0;
      read_pointer <= 3'd0;
      count <= 4'd0;
      in_flight <= 2'd0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 3'd1;
      end
      if (load) begin
        read_pointer <= read_pointer + 3'd1;
      end
      count <= count + {3'b000, push} - {3'b000, load};
      in_flight <= in_flight + {1'b0, issue} - {1'b0, push};
    end
  end

  // East port registers clear synchronously, so prim_valid falls on a
  // clock edge at a core reset.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prim_valid <= 1'b0;
      prim_data <= 64'h0;
    end else if (load) begin
      prim_valid <= 1'b1;
      prim_data <= queue_data[read_pointer];
    end else if (prim_ready) begin
      prim_valid <= 1'b0;
    end
  end

endmodule
