// Merge store directed test
`timescale 1ns/1ps

module tpg_merge_store_tb;

  localparam real PERIOD_NS = 8.5333;
  localparam int PORT_DEPTH = 8;
  localparam int MAX_CYCLES = 20000;
  localparam int WAIT_CYCLES = 400;

  // store ports
  logic             clk = 1'b0;
  logic             rst_n = 1'b0;
  logic [3:0]       entry_valid = '0;
  logic [3:0]       entry_mark = '0;
  logic [3:0]       entry_carry = '0;
  logic [3:0][15:0] entry_sample = '0;
  logic [3:0][63:0] entry_primitive = '0;
  wire  [3:0]       entry_pop;
  wire  [1:0][2:0]  bank_pending;
  wire              write_valid;
  wire              write_bank;
  wire  [8:0]       write_address;
  wire  [63:0]      write_data;
  wire  [8:0]       query_address;
  wire  [1:0]       query_match;
  logic             read_credit = 1'b0;
  logic             leave = 1'b0;
  wire              read_valid;
  wire              read_bank;
  wire  [8:0]       read_address;
  wire              drop;
  wire  [10:0]      level;

  // bank read data
  wire  [1:0]       bank_data_valid;
  wire  [1:0][63:0] bank_data;

  tpg_merge_store dut (.*);

  for (genvar b = 0; b < 2; b++) begin : g_bank
    tpg_merge_bank u_bank (
      .clk            (clk),
      .rst_n          (rst_n),
      .push           (write_valid && write_bank == 1'(b)),
      .push_address   (write_address),
      .push_data      (write_data),
      .pending        (bank_pending[b]),
      .query_address  (query_address),
      .query_match    (query_match[b]),
      .read           (read_valid && read_bank == 1'(b)),
      .read_address   (read_address),
      .read_data_valid(bank_data_valid[b]),
      .read_data      (bank_data[b])
    );
  end

  initial begin
    forever begin
      #(PERIOD_NS / 2.0);
      clk = ~clk;
    end
  end

  // ------------------------------------------------------------------
  // test state

  typedef struct {
    bit          mark;
    logic [15:0] sample;
    logic [63:0] data;
    int          partition;
    int          serial;
  } item_t;

  typedef struct {
    logic [63:0] data;
    logic [15:0] sample;
    int          serial;
    int          index;
    logic        bank;
    logic [8:0]  address;
  } entry_t;

  item_t  partition_queue [4][$];
  item_t  staged;
  bit     staged_valid = 1'b0;

  // expected contents by close sample
  entry_t unread [64][$];
  int     life_count [64];
  int     life_read [64];
  int     tail_block [64];
  bit     block_used [64];
  entry_t in_flight [$];

  // east port model
  bit     credit_on = 1'b0;
  int     port_count = 0;

  int     cycle = 0;
  int     errors = 0;
  string  first_error = "";
  int     serial = 0;
  int     pushed = 0;
  int     popped = 0;
  int     stored = 0;
  int     drained = 0;
  int     leaves = 0;
  int     reads_of [64];
  int     expected_level = 0;
  int     level_offset = 0;
  int     lost = 0;
  int     settled_level = 0;
  int     hold_link = 0;
  int     hold_slot = 0;
  string  segment = "reset";

  function automatic void fail(string text);
    errors++;
    if (first_error == "")
      first_error = text;
    if (errors <= 30)
      $display("ERROR [cycle %0d] %s: %s", cycle, segment, text);
  endfunction

  function automatic void note(string text);
    $display("[cycle %0d] merge store test: %s", cycle, text);
  endfunction

  function automatic logic [63:0] primitive_of(int partition, logic [15:0] sample, int number);
    logic [31:0] mix;
    mix = 32'(number) * 32'h9E3779B1 ^ {sample, sample};
    return {sample, 4'(partition), 12'(number), mix};
  endfunction

  function automatic int lowest_free_block();
    for (int b = 0; b < 64; b++)
      if (!block_used[b])
        return b;
    return -1;
  endfunction

  function automatic int blocks_in_use();
    int count = 0;
    for (int b = 0; b < 64; b++)
      count += int'(block_used[b]);
    return count;
  endfunction

  // ------------------------------------------------------------------
  // drive inputs at the falling edge

  always @(negedge clk) begin
    for (int p = 0; p < 4; p++) begin
      if (partition_queue[p].size() != 0) begin
        entry_valid[p] <= 1'b1;
        entry_mark[p] <= partition_queue[p][0].mark;
        entry_sample[p] <= partition_queue[p][0].sample;
        entry_primitive[p] <= partition_queue[p][0].data;
      end else begin
        entry_valid[p] <= 1'b0;
        entry_mark[p] <= 1'b0;
      end
    end
    read_credit <= credit_on && (port_count + in_flight.size() < PORT_DEPTH);
    leave <= port_count != 0;
  end

  // ------------------------------------------------------------------
  // check outputs at the rising edge

  always @(posedge clk) begin
    entry_t expected;
    bit     read_seen;
    bit     read_last;
    bit     read_loses;
    bit     read_release;
    int     read_sample;
    int     read_block;
    int     primitive_pops;
    bit     held;

    if (rst_n) begin
      cycle++;
      read_seen = 1'b0;
      read_loses = 1'b0;
      read_last = 1'b0;
      read_release = 1'b0;
      read_sample = 0;
      read_block = 0;

      // Count a cycle of D1a or D1b where the drain is on the last stored entry of its sample, with credit and no
      // buffered write in the way, while the insert stage holds an entry of that sample.
      held = dut.stage_valid && dut.stage_sample == dut.drain_sample && dut.drain_desc_valid && dut.last_entry &&
             read_credit && !query_match[dut.read_bank];
      if (held && dut.allocate)
        hold_link++;
      else if (held && dut.store)
        hold_slot++;

      // check the read against the oldest unread entry
      if (read_valid) begin
        if (!read_credit)
          fail("drain read without read credit");
        if (query_address !== read_address)
          fail($sformatf("query address %0d differs from read address %0d", query_address, read_address));
        read_seen = 1'b1;
        read_sample = -1;
        for (int s = 0; s < 64; s++)
          if (read_sample < 0 && unread[s].size() != 0)
            read_sample = s;
        if (read_sample < 0) begin
          fail($sformatf("drain read of SRAM %0d word %0d with no stored entry unread", read_bank, read_address));
          read_seen = 1'b0;
        end else begin
          expected = unread[read_sample].pop_front();
          if (read_bank !== expected.bank || read_address !== expected.address)
            fail($sformatf("drain read SRAM %0d word %0d, expected entry %0d of close sample %0d at SRAM %0d word %0d",
                           read_bank, read_address, expected.index, expected.sample, expected.bank,
                           expected.address));
          in_flight.push_back(expected);
          reads_of[read_sample]++;
          life_read[read_sample]++;
          read_last = life_read[read_sample] == life_count[read_sample];
          read_release = read_last || expected.index % 16 == 15;
          read_block = expected.address[8:3];

          // An entry of this sample stored in the same cycle as the read of its last entry is lost with the
          // descriptor. Take it out of the expected contents, so that the later segments are judged on their own.
          if (read_last && staged_valid && staged.sample[5:0] == 6'(read_sample)) begin
            fail($sformatf("the drain read the last stored entry (%0d) of close sample %0d while entry %0d of it was stored, which is lost",
                           expected.index, read_sample, life_count[read_sample]));
            read_loses = 1'b1;
          end
        end
      end

      // check the staged entry's write
      if (staged_valid && !write_valid)
        fail($sformatf("entry %0d of partition %0d, close sample %0d, was not stored (drop %b)", staged.serial,
                       staged.partition, staged.sample, drop));
      if (!staged_valid && write_valid)
        fail($sformatf("write to SRAM %0d word %0d with no entry in the insert stage", write_bank, write_address));
      if (drop)
        fail("drop with every entry inside the window and blocks free");
      if (staged_valid && write_valid) begin
        entry_t entry;
        int s;
        int k;
        s = int'(staged.sample[5:0]);
        k = life_count[s];
        entry.data = staged.data;
        entry.sample = staged.sample;
        entry.serial = staged.serial;
        entry.index = k;
        entry.bank = 1'(k) ^ staged.sample[0];
        if (k % 16 == 0) begin
          int free;
          free = lowest_free_block();
          entry.address = {6'(free), 3'(k % 16 / 2)};
          if (free >= 0)
            block_used[free] = 1'b1;
          tail_block[s] = free;
        end else begin
          entry.address = {6'(tail_block[s]), 3'(k % 16 / 2)};
        end
        if (write_data !== entry.data)
          fail($sformatf("write data %h, expected %h", write_data, entry.data));
        if (write_bank !== entry.bank || write_address !== entry.address)
          fail($sformatf("entry %0d of close sample %0d written to SRAM %0d word %0d, expected SRAM %0d word %0d", k,
                         staged.sample, write_bank, write_address, entry.bank, entry.address));
        if (read_loses) begin
          life_count[s] = 0;
          life_read[s] = 0;
          lost++;
        end else begin
          unread[s].push_back(entry);
          life_count[s]++;
        end
        stored++;
      end

      // The pool takes a released block back from the next cycle, and a sample read to its end starts a new life.
      if (read_seen) begin
        if (read_release)
          block_used[read_block] = 1'b0;
        if (read_last && life_read[read_sample] == life_count[read_sample]) begin
          life_count[read_sample] = 0;
          life_read[read_sample] = 0;
        end
      end

      // check read data in read order
      if (bank_data_valid == 2'b11)
        fail("both SRAMs returned data in one cycle");
      for (int b = 0; b < 2; b++)
        if (bank_data_valid[b]) begin
          if (in_flight.size() == 0) begin
            fail($sformatf("SRAM %0d returned %h with no read in flight", b, bank_data[b]));
          end else begin
            entry_t leaving;
            leaving = in_flight.pop_front();
            if (1'(b) !== leaving.bank || bank_data[b] !== leaving.data)
              fail($sformatf("SRAM %0d returned %h, expected entry %0d of close sample %0d from SRAM %0d, %h", b,
                             bank_data[b], leaving.index, leaving.sample, leaving.bank, leaving.data));
            drained++;
            port_count++;
          end
        end

      // count leaving primitives
      if (leave) begin
        port_count--;
        leaves++;
      end

      // Check the level against the entries taken and left, which it counts a cycle late. A difference is
      // reported when it appears or changes, not in every cycle that it lasts.
      if (int'(level) - expected_level != level_offset) begin
        level_offset = int'(level) - expected_level;
        if (level_offset != 0)
          fail($sformatf("level %0d, expected %0d", level, expected_level));
      end

      // take entries from the queues
      staged_valid = 1'b0;
      primitive_pops = 0;
      for (int p = 0; p < 4; p++) begin
        if (entry_pop[p] && !entry_valid[p])
          fail($sformatf("entry_pop[%0d] with no entry offered", p));
        if (entry_valid[p] && entry_mark[p] && !entry_pop[p])
          fail($sformatf("watermark %0d of partition %0d not taken at once", entry_sample[p], p));
        if (entry_valid[p] && entry_pop[p] && partition_queue[p].size() != 0) begin
          item_t item;
          item = partition_queue[p].pop_front();
          if (!item.mark) begin
            primitive_pops++;
            popped++;
            staged = item;
            staged_valid = 1'b1;
          end
        end
      end
      if (primitive_pops > 1)
        fail($sformatf("%0d primitives taken in one cycle", primitive_pops));
      expected_level = settled_level;
      settled_level = popped - leaves;
    end
  end

  // ------------------------------------------------------------------
  // stimulus

  task automatic tick(int cycles = 1);
    repeat (cycles) begin
      @(posedge clk);
      #1;
    end
  endtask

  task automatic push(int partition, logic [15:0] sample);
    item_t item;
    item.mark = 1'b0;
    item.sample = sample;
    item.data = primitive_of(partition, sample, serial);
    item.partition = partition;
    item.serial = serial;
    serial++;
    pushed++;
    partition_queue[partition].push_back(item);
  endtask

  // send a watermark from every partition
  task automatic marks(logic [15:0] sample);
    for (int p = 0; p < 4; p++) begin
      item_t item;
      item.mark = 1'b1;
      item.sample = sample;
      item.data = '0;
      item.partition = p;
      item.serial = -1;
      partition_queue[p].push_back(item);
    end
  endtask

  function automatic bit queues_empty();
    for (int p = 0; p < 4; p++)
      if (partition_queue[p].size() != 0)
        return 1'b0;
    return 1'b1;
  endfunction

  function automatic bit store_drained();
    for (int s = 0; s < 64; s++)
      if (unread[s].size() != 0)
        return 1'b0;
    return in_flight.size() == 0 && port_count == 0;
  endfunction

  // wait for queues and buffers to empty
  task automatic settle();
    int waited = 0;
    while (!queues_empty() && waited < WAIT_CYCLES) begin
      tick();
      waited++;
    end
    if (!queues_empty())
      fail("the partition queues did not empty");
    tick(6);
    if (bank_pending != '0)
      fail("writes still wait in the SRAM buffers");
  endtask

  task automatic wait_reads(int sample, int reads);
    int waited = 0;
    while (reads_of[sample] < reads && waited < WAIT_CYCLES) begin
      tick();
      waited++;
    end
    if (reads_of[sample] < reads)
      fail($sformatf("the drain read %0d entries of close sample %0d, not %0d, in %0d cycles", reads_of[sample], sample,
                     reads, WAIT_CYCLES));
  endtask

  task automatic wait_drained();
    int waited = 0;
    while (!(queues_empty() && store_drained()) && waited < WAIT_CYCLES) begin
      tick();
      waited++;
    end
    if (!(queues_empty() && store_drained()))
      fail($sformatf("%0d entries not drained after %0d cycles", stored - drained, WAIT_CYCLES));
  endtask

  task automatic wait_drain_on(logic [15:0] sample);
    int waited = 0;
    while (dut.drain_sample != sample && waited < WAIT_CYCLES) begin
      tick();
      waited++;
    end
    if (dut.drain_sample != sample)
      fail($sformatf("the drain is on close sample %0d, not %0d", dut.drain_sample, sample));
  endtask

  // Fill close sample `sample` with `entries` primitives from partitions 0 to `writers` - 1 while the read credit is
  // held back, then let the drain read them and send `late` more from partition 3 so that the first reaches the
  // insert stage when the drain is on entry `entries` - 1 + `offset`. The case named in `reach` must count at least
  // one cycle in the segment, and the other case none.
  task automatic late_entries(string name, logic [15:0] sample, int entries, int writers, int offset, int late,
                              string reach);
    int link_before;
    int slot_before;
    int link_cycles;
    int slot_cycles;
    int stored_before;

    segment = name;
    link_before = hold_link;
    slot_before = hold_slot;
    stored_before = stored;

    // move the drain onto the sample
    if (sample != 0)
      marks(sample - 16'd1);
    wait_drain_on(sample);

    // store the sample's first entries unread
    credit_on = 1'b0;
    for (int i = 0; i < entries; i++)
      push(i % writers, sample);
    settle();

    // let the drain read, and time the late entries by its reads
    credit_on = 1'b1;
    wait_reads(int'(sample[5:0]), entries - 2 + offset);
    for (int i = 0; i < late; i++)
      push(3, sample);
    wait_drained();
    marks(sample);
    wait_drain_on(sample + 16'd1);

    link_cycles = hold_link - link_before;
    slot_cycles = hold_slot - slot_before;
    note($sformatf("%s: close sample %0d, %0d entries stored, %0d drained in all, D1b %0d cycles, D1a %0d cycles",
                   name, sample, stored - stored_before, drained, link_cycles, slot_cycles));
    if (reach == "D1b" && (link_cycles == 0 || slot_cycles != 0))
      fail($sformatf("meant to reach D1b alone, reached D1b in %0d cycles and D1a in %0d", link_cycles, slot_cycles));
    if (reach == "D1a" && (slot_cycles == 0 || link_cycles != 0))
      fail($sformatf("meant to reach D1a alone, reached D1a in %0d cycles and D1b in %0d", slot_cycles, link_cycles));
    if (reach == "none" && (slot_cycles != 0 || link_cycles != 0))
      fail($sformatf("meant to reach neither case, reached D1a in %0d cycles and D1b in %0d", slot_cycles,
                     link_cycles));
  endtask

  // watchdog
  initial begin
    while (cycle < MAX_CYCLES)
      @(posedge clk);
    $display("MERGE STORE TEST FAIL: watchdog expired after %0d cycles", MAX_CYCLES);
    $fatal(1, "watchdog expired");
  end

  initial begin
    for (int b = 0; b < 64; b++)
      block_used[b] = 1'b0;
    for (int s = 0; s < 64; s++) begin
      life_count[s] = 0;
      life_read[s] = 0;
      tail_block[s] = 0;
      reads_of[s] = 0;
    end

    // apply reset
    note("reset");
    repeat (5) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    tick(4);

    // reach D1b at a full tail block
    late_entries("one full block", 16'd0, 16, 1, 0, 1, "D1b");
    late_entries("second full block, odd close sample", 16'd3, 32, 3, 0, 1, "D1b");
    late_entries("two late entries", 16'd4, 16, 2, 0, 2, "D1b");

    // move the late entry around it
    late_entries("late entry 3 reads early", 16'd5, 16, 2, -3, 1, "none");
    late_entries("late entry 1 read early", 16'd6, 16, 2, -1, 1, "none");
    late_entries("late entry on time", 16'd7, 16, 2, 0, 1, "D1b");
    late_entries("late entry 1 read late", 16'd8, 16, 2, 1, 1, "none");
    late_entries("late entry 2 reads late", 16'd9, 16, 2, 2, 1, "none");

    // reach D1a at a tail block with room
    late_entries("partly filled block", 16'd10, 5, 2, 0, 1, "D1a");

    // check the end state
    segment = "end";
    tick(10);
    if (!queues_empty() || !store_drained())
      fail($sformatf("%0d entries left in the store", stored - drained));
    if (level !== 11'd0)
      fail($sformatf("level %0d at the end", level));
    if (blocks_in_use() != 0 || dut.free_blocks != '1)
      fail($sformatf("blocks still in use at the end: %0d of 64 free in the store, %0d expected in use",
                     $countones(dut.free_blocks), blocks_in_use()));
    if (dut.desc_valid != '0)
      fail($sformatf("descriptors still valid at the end: %h", dut.desc_valid));
    if (pushed != drained)
      fail($sformatf("%0d primitives written, %0d drained", pushed, drained));

    note($sformatf("%0d primitives written, %0d stored, %0d lost, %0d drained in order and checked", pushed, stored, lost,
                   drained));
    note($sformatf("case D1b: %0d cycles with the drain on entry 15 of a full tail block, its last, while the insert links a new block",
                   hold_link));
    note($sformatf("case D1a: %0d cycles with the drain on the last entry of a tail block with room, while the insert appends to it", hold_slot));
    if (hold_link == 0)
      fail("case D1b was not reached");

    if (errors == 0) begin
      $display("MERGE STORE TEST PASS");
      $finish;
    end else begin
      $display("MERGE STORE TEST FAIL: %0d errors, the first: %s", errors, first_error);
      $fatal(1, "%0d errors", errors);
    end
  end

endmodule
