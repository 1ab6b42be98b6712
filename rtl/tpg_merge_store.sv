// Merge store: insert, descriptors, block pool and drain order
module tpg_merge_store (
  input  logic             clk,
  input  logic             rst_n,

  // partition entries
  input  logic [3:0]       entry_valid,
  input  logic [3:0]       entry_mark,
  input  logic [3:0]       entry_carry,
  input  logic [3:0][15:0] entry_sample,
  input  logic [3:0][63:0] entry_primitive,
  output logic [3:0]       entry_pop,

  // bank writes
  input  logic [1:0][2:0]  bank_pending,
  output logic             write_valid,
  output logic             write_bank,
  output logic [8:0]       write_address,
  output logic [63:0]      write_data,

  // drain reads
  output logic [8:0]       query_address,
  input  logic [1:0]       query_match,
  input  logic             read_credit,
  input  logic             leave,
  output logic             read_valid,
  output logic             read_bank,
  output logic [8:0]       read_address,

  // status
  output logic             drop,
  output logic [10:0]      level
);

  import tpg_pkg::*;

  localparam int BLOCKS = MERGE_BLOCKS;
  localparam int ENTRIES = MERGE_BLOCK_ENTRIES;

  // descriptors, indexed by close sample mod 64
  logic [BLOCKS-1:0]      desc_valid;
  logic [BLOCKS-1:0][5:0] desc_head;
  logic [BLOCKS-1:0][5:0] desc_tail;
  logic [BLOCKS-1:0][4:0] desc_fill;
  logic [BLOCKS-1:0][5:0] next_block;
  logic [BLOCKS-1:0]      free_blocks;
  logic [3:0][15:0]       watermark;
  logic [15:0]            drain_sample;
  logic [15:0]            drain_sample_plus;
  logic [9:0]             drain_high_plus;
  logic [9:0]             drain_plus_high_plus;
  logic [3:0]             drain_index;
  logic [1:0]             turn;

  // insert stage
  logic        stage_valid;
  logic [15:0] stage_sample;
  logic [63:0] stage_primitive;

  // arbitration
  logic [3:0]  mark_pop;
  logic [3:0]  carry_pop;
  logic [3:0]  offer;
  logic        room;
  logic        grant;
  logic [1:0]  grant_partition;

  // insert decision
  logic [5:0]  insert_index;
  logic        left;
  logic        insert_in_window;
  logic        insert_desc_valid;
  logic [5:0]  insert_desc_tail;
  logic [4:0]  insert_desc_fill;
  logic        need_block;
  logic        store;
  logic        allocate;
  logic [5:0]  new_block;
  logic        any_free;
  logic [5:0]  entry_block;
  logic [3:0]  entry_slot;

  // drain decision
  logic [5:0]  drain_desc_index;
  logic [7:0]  drain_select_high;
  logic [7:0]  drain_select_low;
  logic [BLOCKS-1:0] drain_select;
  logic        drain_desc_valid;
  logic [5:0]  drain_head;
  logic [5:0]  drain_tail;
  logic [4:0]  drain_fill;
  logic [5:0]  drain_next;
  logic [3:0]  carry_taken;
  logic [3:0][15:0] watermark_next;
  logic [3:0][15:0] watermark_distance;
  logic [3:0][7:0]  lead_ahead;
  logic [3:0][7:0]  watermark_lead_ahead;
  logic [3:0][7:0]  watermark_lead;
  logic [3:0][5:0]  lead_skip;
  logic [5:0]  watermark_skip;
  logic [BLOCKS-1:0] occupied;
  logic [5:0]  occupied_skip;
  logic [5:0]  drain_skip;
  logic [6:0]  drain_taken;
  logic [15:0] drain_target;
  logic [15:0] drain_target_plus;
  logic [15:0] drain_target_high;
  logic [15:0] drain_target_plus_high;
  logic [3:0]  watermark_passed;
  logic        drain_hold;
  logic        last_entry;
  logic        last_in_block;
  logic        release_block;
  logic        drain_emptied;
  logic        drain_advance;
  logic [BLOCKS-1:0] allocate_mask;
  logic [BLOCKS-1:0] release_mask;

  // Watermarks leave the queue heads at once, beside the insert, so that
  // they never take an insert cycle. The partition's earlier primitives
  // are already in the insert stage or stored by then.
  assign mark_pop = entry_valid & entry_mark;
  assign offer = entry_valid & ~entry_mark;

  // round-robin pick of a partition primitive
  always_comb begin
    grant_partition = turn;
    grant = 1'b0;
    for (int k = 3; k >= 0; k--) begin
      if (offer[2'(turn + 2'(k))]) begin
        grant_partition = 2'(turn + 2'(k));
        grant = 1'b1;
      end
    end
  end

  // Take an entry only while both write buffers can take the one in the
  // insert stage and this one, because its bank is not known yet.
  assign room = ({1'b0, bank_pending[0]} + {3'b000, stage_valid} < 4'd4)
              & ({1'b0, bank_pending[1]} + {3'b000, stage_valid} < 4'd4);

  always_comb begin
    entry_pop = mark_pop;
    carry_pop = 4'b0000;
    if (grant && room) begin
      entry_pop[grant_partition] = 1'b1;
      carry_pop[grant_partition] = entry_carry[grant_partition];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
      turn <= 2'd0;
    end else begin
      stage_valid <= grant & room;
      if (grant && room) begin
        turn <= grant_partition + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (grant && room) begin
      stage_sample <= entry_sample[grant_partition];
      stage_primitive <= entry_primitive[grant_partition];
    end
  end

  // lowest free block, in two levels of eight
  always_comb begin
    logic [7:0] group_any;
    logic [7:0][2:0] group_low;
    logic [2:0] first_group;
    for (int g = 0; g < 8; g++) begin
      group_any[g] = |free_blocks[8*g +: 8];
      group_low[g] = 3'd0;
      for (int b = 7; b >= 0; b--) begin
        if (free_blocks[8*g + b]) begin
          group_low[g] = 3'(b);
        end
      end
    end
    first_group = 3'd0;
    for (int g = 7; g >= 0; g--) begin
      if (group_any[g]) begin
        first_group = 3'(g);
      end
    end
    new_block = {first_group, group_low[first_group]};
    any_free = |group_any;
  end

  // insert: append to the close sample's tail block or link a new one
  assign insert_index = stage_sample[5:0];
  // The window test (c - D) mod 2^16 < 64 splits at bit 6, so it needs no
  // subtraction: equal high parts with a low part at or above the drain's,
  // or high parts one apart with a lower low part.
  assign insert_in_window = ((stage_sample[15:6] == drain_sample[15:6]) & (stage_sample[5:0] >= drain_sample[5:0]))
                          | ((stage_sample[15:6] == drain_high_plus) & (stage_sample[5:0] < drain_sample[5:0]));
  assign insert_desc_valid = desc_valid[insert_index];
  assign insert_desc_tail = desc_tail[insert_index];
  assign insert_desc_fill = desc_fill[insert_index];
  assign need_block = ~insert_desc_valid | (insert_desc_fill == 5'(ENTRIES));
  assign store = stage_valid & insert_in_window & (~need_block | any_free);
  assign drop = stage_valid & ~store;
  assign allocate = store & need_block;
  assign entry_block = need_block ? new_block : insert_desc_tail;
  assign entry_slot = need_block ? 4'd0 : insert_desc_fill[3:0];

  // Entry k of close sample c sits in bank (k + c) mod 2, word 8 * block + k / 2.
  // Odd close samples start in bank 1, so two consecutive samples with odd
  // totals put their extra entry in different banks.
  assign write_valid = store;
  assign write_bank = entry_slot[0] ^ stage_sample[0];
  assign write_address = {entry_block, entry_slot[3:1]};
  assign write_data = stage_primitive;

  // drain: close samples in order, each moved on from once every watermark has reached it
  // The drain sample's descriptor is selected by one-hot copies of the two halves of its index, which keep the
  // index decode off the drain decision and load the advance with 16 registers
  assign drain_desc_index = drain_sample[5:0];

  always_comb begin
    for (int i = 0; i < BLOCKS; i++) begin
      drain_select[i] = drain_select_high[i / 8] & drain_select_low[i % 8];
    end
  end

  always_comb begin
    drain_desc_valid = 1'b0;
    drain_head = 6'd0;
    drain_tail = 6'd0;
    drain_fill = 5'd0;
    for (int i = 0; i < BLOCKS; i++) begin
      drain_desc_valid = drain_desc_valid | (drain_select[i] & desc_valid[i]);
      drain_head = drain_head | ({6{drain_select[i]}} & desc_head[i]);
      drain_tail = drain_tail | ({6{drain_select[i]}} & desc_tail[i]);
      drain_fill = drain_fill | ({5{drain_select[i]}} & desc_fill[i]);
    end
  end

  assign drain_next = next_block[drain_head];

  // A primitive that carries a mark moves its partition's watermark on by
  // one in the cycle after it leaves for the insert stage. The pop comes
  // too late in the cycle to steer the subtraction below, and the cycle
  // only holds the watermark back. An explicit mark that pops in that cycle
  // is newer, so it takes precedence.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      carry_taken <= 4'b0000;
    end else begin
      carry_taken <= carry_pop;
    end
  end

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      if (mark_pop[p]) begin
        watermark_next[p] = entry_sample[p];
      end else if (carry_taken[p]) begin
        watermark_next[p] = watermark[p] + 16'h0001;
      end else begin
        watermark_next[p] = watermark[p];
      end
    end
  end

  // Measure each watermark's lead on this cycle's drain sample, saturated at 127, for the next cycle. The step that
  // the drain takes now is subtracted there, so the wide subtraction stays off the drain decision.
  always_comb begin
    for (int p = 0; p < 4; p++) begin
      watermark_distance[p] = watermark_next[p] - drain_sample;
      if (watermark_distance[p][15]) begin
        lead_ahead[p] = 8'hFF;
      end else if (watermark_distance[p][14:7] != 8'd0) begin
        lead_ahead[p] = 8'd127;
      end else begin
        lead_ahead[p] = {1'b0, watermark_distance[p][6:0]};
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      watermark_lead_ahead <= {4{8'hFF}};
      drain_taken <= 7'd0;
    end else begin
      watermark_lead_ahead <= lead_ahead;
      drain_taken <= drain_advance ? {1'b0, drain_skip} + 7'd1 : 7'd0;
    end
  end

  // Find how many empty samples after the drain's each watermark lets the drain pass, up to 63
  always_comb begin
    for (int p = 0; p < 4; p++) begin
      watermark_lead[p] = watermark_lead_ahead[p] - {1'b0, drain_taken};
      watermark_passed[p] = ~watermark_lead[p][7];
      if (watermark_lead[p][7]) begin
        lead_skip[p] = 6'd0;
      end else if (watermark_lead[p][6]) begin
        lead_skip[p] = 6'd63;
      end else begin
        lead_skip[p] = watermark_lead[p][5:0];
      end
    end
    watermark_skip = lead_skip[0];
    for (int p = 1; p < 4; p++) begin
      if (lead_skip[p] < watermark_skip) begin
        watermark_skip = lead_skip[p];
      end
    end
  end

  // Find the next close sample after the drain's that holds entries or has one in the insert stage. The drain
  // moves there in one step, passing every empty sample up to it, or only up to the first sample that a watermark
  // has not passed, so that empty samples cost no read cycle.
  always_comb begin
    logic [2*BLOCKS-1:0] around;
    occupied = desc_valid;
    if (stage_valid) begin
      occupied[stage_sample[5:0]] = 1'b1;
    end
    around = {occupied, occupied} >> drain_sample_plus[5:0];
    occupied_skip = 6'd63;
    for (int k = BLOCKS - 2; k >= 0; k--) begin
      if (around[k]) begin
        occupied_skip = 6'(k);
      end
    end
    drain_skip = (occupied_skip < watermark_skip) ? occupied_skip : watermark_skip;
    drain_target = drain_sample_plus + {10'd0, drain_skip};
    drain_target_plus = drain_sample_plus + {10'd0, drain_skip} + 16'd1;
    drain_target_high = {drain_plus_high_plus, drain_sample_plus[5:0]} + {10'd0, drain_skip};
    drain_target_plus_high = {drain_plus_high_plus, drain_sample_plus[5:0]} + {10'd0, drain_skip} + 16'd1;
  end

  // Read a sample's entries as they arrive, ahead of its watermarks, so the port keeps running while a late
  // partition still sends to it. The entry in the insert stage may be appended to the tail that the drain is
  // about to empty, so the drain neither reads its last entry nor moves on while that stage holds its sample.
  assign drain_hold = stage_valid & (stage_sample == drain_sample);

  assign read_bank = drain_index[0] ^ drain_sample[0];
  assign read_address = {drain_head, drain_index[3:1]};
  assign query_address = read_address;
  assign read_valid = drain_desc_valid & read_credit & ~query_match[read_bank] & ~(last_entry & drain_hold);

  assign last_entry = (drain_head == drain_tail) & ({1'b0, drain_index} + 5'd1 == drain_fill);
  assign last_in_block = drain_index == 4'(ENTRIES - 1);
  assign drain_emptied = read_valid & last_entry;
  assign release_block = read_valid & (last_entry | last_in_block);
  assign drain_advance = (&watermark_passed) & ~drain_hold & (~drain_desc_valid | drain_emptied);

  // block pool
  assign allocate_mask = allocate ? (BLOCKS'(1) << new_block) : '0;
  assign release_mask = release_block ? (BLOCKS'(1) << drain_head) : '0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      free_blocks <= '1;
    end else begin
      free_blocks <= (free_blocks & ~allocate_mask) | release_mask;
    end
  end

  // descriptor updates; the hold above keeps insert and drain on different entries
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      desc_valid <= '0;
    end else begin
      for (int i = 0; i < BLOCKS; i++) begin
        if (store && insert_index == 6'(i)) begin
          desc_valid[i] <= 1'b1;
        end
        if (drain_emptied && drain_select[i]) begin
          desc_valid[i] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (store) begin
      desc_fill[insert_index] <= need_block ? 5'd1 : insert_desc_fill + 5'd1;
      if (need_block) begin
        desc_tail[insert_index] <= new_block;
      end
      if (!insert_desc_valid) begin
        desc_head[insert_index] <= new_block;
      end
    end
    if (allocate && insert_desc_valid) begin
      next_block[insert_desc_tail] <= new_block;
    end
    for (int i = 0; i < BLOCKS; i++) begin
      if (release_block && !last_entry && drain_select[i]) begin
        desc_head[i] <= drain_next;
      end
    end
  end

  // Drain position, watermarks, level. The late advance only selects the drain target.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drain_sample <= 16'h0000;
      drain_select_high <= 8'd1;
      drain_select_low <= 8'd1;
      drain_sample_plus <= 16'h0001;
      drain_high_plus <= 10'd1;
      drain_plus_high_plus <= 10'd1;
      drain_index <= 4'd0;
      watermark <= {4{16'hFFFF}};
      level <= 11'd0;
      left <= 1'b0;
    end else begin
      if (drain_advance) begin
        drain_sample <= drain_target;
        drain_select_high <= 8'd1 << drain_target[5:3];
        drain_select_low <= 8'd1 << drain_target[2:0];
        drain_sample_plus <= drain_target_plus;
        drain_high_plus <= drain_target_high[15:6];
        drain_plus_high_plus <= drain_target_plus_high[15:6];
      end
      if (release_block) begin
        drain_index <= 4'd0;
      end else if (read_valid) begin
        drain_index <= drain_index + 4'd1;
      end
      watermark <= watermark_next;
      left <= leave;
      case ({store, left})
        2'b10: level <= level + 11'd1;
        2'b01: level <= level - 11'd1;
        default: level <= level;
      endcase
    end
  end

endmodule
