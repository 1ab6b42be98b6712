// Merge SRAM bank with its write buffer
module tpg_merge_bank (
  input  logic        clk,
  input  logic        rst_n,

  // writes from the store
  input  logic        push,
  input  logic [8:0]  push_address,
  input  logic [63:0] push_data,
  output logic [2:0]  pending,

  // drain reads
  input  logic [8:0]  query_address,
  output logic        query_match,
  input  logic        read,
  input  logic [8:0]  read_address,
  output logic        read_data_valid,
  output logic [63:0] read_data
);

  localparam int DEPTH = 4;

  logic [DEPTH-1:0]       buffer_valid;
  logic [DEPTH-1:0][8:0]  buffer_address;
  logic [DEPTH-1:0][63:0] buffer_data;
  logic [1:0]  write_pointer;
  logic [1:0]  read_pointer;

  logic        read_request;
  logic [8:0]  read_request_address;
  logic        sram_read_done;
  logic        sram_read;
  logic        sram_write;
  logic [8:0]  sram_address;
  logic [63:0] sram_read_data;

  // drain read request, registered
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_request <= 1'b0;
      sram_read_done <= 1'b0;
      read_data_valid <= 1'b0;
    end else begin
      read_request <= read;
      sram_read_done <= read_request;
      read_data_valid <= sram_read_done;
    end
  end

  always_ff @(posedge clk) begin
    if (read) begin
      read_request_address <= read_address;
    end
  end

  // the drain read has priority, the oldest buffered write takes a free cycle
  assign sram_read = read_request;
  assign sram_write = buffer_valid[read_pointer] & ~read_request;
  assign sram_address = read_request ? read_request_address : buffer_address[read_pointer];

  tpg_sram_1p_512x64 u_sram (
    .clk       (clk),
    .read      (sram_read),
    .write     (sram_write),
    .address   (sram_address),
    .write_data(buffer_data[read_pointer]),
    .read_data (sram_read_data)
  );

  // Register the macro output with no logic in front, since its access
  // time leaves about a nanosecond of the cycle.
  always_ff @(posedge clk) begin
    read_data <= sram_read_data;
  end

  // write buffer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      buffer_valid <= '0;
      write_pointer <= 2'd0;
      read_pointer <= 2'd0;
    end else begin
      if (sram_write) begin
        buffer_valid[read_pointer] <= 1'b0;
        read_pointer <= read_pointer + 2'd1;
      end
      if (push) begin
        buffer_valid[write_pointer] <= 1'b1;
        write_pointer <= write_pointer + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      buffer_address[write_pointer] <= push_address;
      buffer_data[write_pointer] <= push_data;
    end
  end

  // Count the writes still held after this cycle's SRAM write, so that the
  // store can send the next one into the slot being freed.
  always_comb begin
    pending = 3'd0;
    query_match = 1'b0;
    for (int i = 0; i < DEPTH; i++) begin
      pending = pending + {2'b00, buffer_valid[i]};
      query_match = query_match | (buffer_valid[i] & (buffer_address[i] == query_address));
    end
    pending = pending - {2'b00, sram_write};
  end

endmodule
