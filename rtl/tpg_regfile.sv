// Core register file and configuration bus
module tpg_regfile (
  input  logic             clk,
  input  logic             rst_n,

  // request from the AXI domain
  input  logic             request_valid,
  input  logic             request_write,
  input  logic [15:2]      request_address,
  input  logic [15:0]      request_data,

  // answer to the AXI domain
  output logic             core_ready,
  output logic             core_busy,
  output logic             response_valid,
  output logic [15:0]      response_data,

  // configuration bus, one port per partition
  output logic [3:0][7:0]  cfg_addr,
  output logic [3:0][15:0] cfg_wdata,
  output logic [3:0]       cfg_wen,
  output logic [3:0]       cfg_ren,
  input  logic [3:0][15:0] cfg_rdata,
  input  logic [3:0]       cfg_rvalid,

  // status
  input  logic [3:0]       frame_start,
  input  logic             started,
  input  logic [15:0]      frame,
  input  logic             mismatch,
  input  logic             realign,
  input  logic             merge_drop,
  input  logic [10:0]      merge_level
);

  import tpg_pkg::*;

  typedef enum logic [2:0] {
    IDLE,
    ACCESS,
    WRITE_WAIT,
    READ_WAIT,
    RESPOND
  } state_t;

  state_t      state;
  state_t      state_next;
  logic [2:0]  wait_count;
  logic [1:0]  read_target;
  logic [3:0]  ready_count;

  logic [7:0]  issue_address;
  logic [15:0] issue_data;
  logic        access_write;
  logic [15:2] access_address;
  logic [15:0] access_data;
  logic [3:0]  issue_write;
  logic [3:0]  issue_read;
  logic [UPPER_OFFSET-1:0][7:0]  delay_address;
  logic [UPPER_OFFSET-1:0][15:0] delay_data;
  logic [UPPER_OFFSET-1:0][1:0]  delay_write;
  logic [UPPER_OFFSET-1:0][1:0]  delay_read;
  logic [3:0][15:0] read_data;
  logic [3:0]  read_valid;

  logic [3:0]  apply_pending;
  logic [15:0] mismatch_count;
  logic [15:0] realign_count;
  logic [15:0] merge_drop_count;

  logic        top_space;
  logic        window_space;
  logic        broadcast_space;
  logic [1:0]  window;
  logic [7:0]  partition_register;
  logic [15:0] word_address;
  logic [15:0] top_read;
  logic        apply_write;
  logic [3:0]  window_select;
  logic [3:0]  write_targets;
  logic [3:0]  read_targets;
  logic        upper_written;
  logic        clear_mismatch;
  logic        clear_realign;
  logic        clear_merge_drop;
  logic [3:0]  apply_request;

  // decode the request, stable while the core is busy
  // Take the request into the core domain as it is seen
  // The decode then works from core registers, and the path from the AXI side ends at a D pin.
  always_ff @(posedge clk) begin
    if (state == IDLE && request_valid) begin
      access_write <= request_write;
      access_address <= request_address;
      access_data <= request_data;
    end
  end

  assign top_space = access_address[15:12] == 4'h0;
  assign window_space = access_address[15:12] == 4'h1;
  assign broadcast_space = access_address[15:10] == BCAST_BASE[15:10];
  assign window = access_address[11:10];
  assign partition_register = access_address[9:2];
  assign word_address = {access_address[15:2], 2'b00};
  assign window_select = 4'b0001 << window;

  assign apply_write = access_write & (word_address == TOP_CTRL) & access_data[0];
  assign write_targets = (broadcast_space | apply_write) ? 4'b1111 : (window_space ? window_select : 4'b0000);
  assign read_targets = broadcast_space ? 4'b0001 : (window_space ? window_select : 4'b0000);
  assign upper_written = write_targets[1] | write_targets[3];

  assign clear_mismatch = (state == ACCESS) & access_write & (word_address == TOP_MISMATCH);
  assign clear_realign = (state == ACCESS) & access_write & (word_address == TOP_REALIGN);
  assign clear_merge_drop = (state == ACCESS) & access_write & (word_address == TOP_MERGEDROP);

  // top register read
  always_comb begin
    case (word_address)
      TOP_ID: top_read = ID_VALUE;
      TOP_CTRL: top_read = {15'h0000, |apply_pending};
      TOP_STATUS: top_read = {15'h0000, started};
      TOP_FRAME: top_read = frame;
      TOP_MISMATCH: top_read = mismatch_count;
      TOP_REALIGN: top_read = realign_count;
      TOP_MERGEDROP: top_read = merge_drop_count;
      TOP_MERGELEVEL: top_read = {5'h00, merge_level};
      default: top_read = 16'h0000;
    endcase
  end

  // transfer sequence
  always_comb begin
    state_next = state;
    case (state)
      IDLE: begin
        if (request_valid) begin
          state_next = ACCESS;
        end
      end
      ACCESS: begin
        if (access_write) begin
          state_next = upper_written ? WRITE_WAIT : RESPOND;
        end else begin
          state_next = (read_targets != 4'b0000) ? READ_WAIT : RESPOND;
        end
      end
      WRITE_WAIT: begin
        if (wait_count == 3'd0) begin
          state_next = RESPOND;
        end
      end
      READ_WAIT: begin
        if (read_valid[read_target]) begin
          state_next = RESPOND;
        end
      end
      default: begin
        if (!request_valid) begin
          state_next = IDLE;
        end
      end
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      wait_count <= 3'd0;
      read_target <= 2'd0;
    end else begin
      state <= state_next;
      if (state == ACCESS) begin
        wait_count <= 3'(UPPER_OFFSET - 1);
        read_target <= broadcast_space ? 2'd0 : window;
      end else if (wait_count != 3'd0) begin
        wait_count <= wait_count - 3'd1;
      end
    end
  end

  // Answer to the AXI domain. No asynchronous reset here: a core reset
  // clears these on a core edge, and the AXI side reads them as timed paths.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      core_busy <= 1'b0;
      response_valid <= 1'b0;
    end else begin
      core_busy <= state_next != IDLE;
      response_valid <= state_next == RESPOND;
    end
  end

  always_ff @(posedge clk) begin
    if (state == ACCESS && !access_write) begin
      response_data <= top_space ? top_read : 16'h0000;
    end else if (state == READ_WAIT && read_valid[read_target]) begin
      response_data <= read_data[read_target];
    end
  end

  // Hold the ready flag low long enough to cover the partitions' own
  // reset synchronizers, which release two cycles after this domain.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready_count <= 4'd0;
    end else if (ready_count != 4'(CORE_READY_CYCLES)) begin
      ready_count <= ready_count + 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    core_ready <= ready_count == 4'(CORE_READY_CYCLES);
  end

  // issue on the configuration bus
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_write <= 4'b0000;
      issue_read <= 4'b0000;
    end else begin
      issue_write <= (state == ACCESS && access_write) ? write_targets : 4'b0000;
      issue_read <= (state == ACCESS && !access_write) ? read_targets : 4'b0000;
    end
  end

  always_ff @(posedge clk) begin
    if (state == ACCESS) begin
      issue_address <= apply_write ? REG_APPLY : partition_register;
      issue_data <= apply_write ? 16'h0001 : access_data;
    end
  end

  // delay the upper halves' ports
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      delay_write <= '0;
      delay_read <= '0;
    end else begin
      delay_write[0] <= {issue_write[3], issue_write[1]};
      delay_read[0] <= {issue_read[3], issue_read[1]};
      for (int i = 1; i < UPPER_OFFSET; i++) begin
        delay_write[i] <= delay_write[i-1];
        delay_read[i] <= delay_read[i-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    delay_address[0] <= issue_address;
    delay_data[0] <= issue_data;
    for (int i = 1; i < UPPER_OFFSET; i++) begin
      delay_address[i] <= delay_address[i-1];
      delay_data[i] <= delay_data[i-1];
    end
  end

  assign cfg_addr[0] = issue_address;
  assign cfg_addr[1] = delay_address[UPPER_OFFSET-1];
  assign cfg_addr[2] = issue_address;
  assign cfg_addr[3] = delay_address[UPPER_OFFSET-1];
  assign cfg_wdata[0] = issue_data;
  assign cfg_wdata[1] = delay_data[UPPER_OFFSET-1];
  assign cfg_wdata[2] = issue_data;
  assign cfg_wdata[3] = delay_data[UPPER_OFFSET-1];
  assign cfg_wen = {delay_write[UPPER_OFFSET-1][1], issue_write[2], delay_write[UPPER_OFFSET-1][0], issue_write[0]};
  assign cfg_ren = {delay_read[UPPER_OFFSET-1][1], issue_read[2], delay_read[UPPER_OFFSET-1][0], issue_read[0]};

  // register the read data at the partition ports
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid <= 4'b0000;
    end else begin
      read_valid <= cfg_rvalid;
    end
  end

  always_ff @(posedge clk) begin
    read_data <= cfg_rdata;
  end

  // APPLY is pending until each partition has seen a frame start after it
  always_comb begin
    for (int p = 0; p < 4; p++) begin
      apply_request[p] = cfg_wen[p] & (cfg_addr[p] == REG_APPLY) & cfg_wdata[p][0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      apply_pending <= 4'b0000;
    end else begin
      apply_pending <= apply_request | (apply_pending & ~frame_start);
    end
  end

  // status counters, saturating, cleared by any write
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mismatch_count <= 16'h0000;
      realign_count <= 16'h0000;
      merge_drop_count <= 16'h0000;
    end else begin
      if (clear_mismatch) begin
        mismatch_count <= 16'h0000;
      end else if (mismatch && mismatch_count != 16'hFFFF) begin
        mismatch_count <= mismatch_count + 16'h0001;
      end
      if (clear_realign) begin
        realign_count <= 16'h0000;
      end else if (realign && realign_count != 16'hFFFF) begin
        realign_count <= realign_count + 16'h0001;
      end
      if (clear_merge_drop) begin
        merge_drop_count <= 16'h0000;
      end else if (merge_drop && merge_drop_count != 16'hFFFF) begin
        merge_drop_count <= merge_drop_count + 16'h0001;
      end
    end
  end

endmodule
