// Directed tests at the ports of almonte_tpg: the merge drain and the hit queues at rated load, and the saturation
// of the status counts HITDROP, MISMATCH, REALIGN and MERGEDROP
`timescale 1ns/1ps

module tpg_rated_load_tb;
  import tpg_pkg::*;

  localparam real PERIOD_NS = 8.5333;
  localparam int H = (REG_WIRE_TAPS - 1) / 2;
  localparam int DEADLINE = 480;
  localparam int AXI_TIMEOUT = 400;
  localparam int FLUSH_FRAMES = 12;
  localparam int FLUSH_MORE = 40;
  localparam int STALL_BEGIN = 40;
  localparam int STALL_WINDOW = 300;
  localparam int STALL_SETTLED = 20;
  localparam int QUEUE_FIRST = 4;
  localparam int QUEUE_FRAMES = 110;
  localparam int SATURATE_FRAMES = 4800;
  localparam int SATURATE_READ_EVERY = 100;
  localparam int HITDROP_FULL = 65535;
  localparam int COUNT_FULL = 65535;
  localparam int COUNT_MORE = 5000;
  localparam int COUNT_AGAIN = 3;
  localparam int COUNT_SETTLE = 40;
  localparam int COUNTER_FRAMES = 3000;
  localparam int MERGEDROP_MORE = 5000;

  localparam int TEST_DRAIN = 0;
  localparam int TEST_PARITY = 1;
  localparam int TEST_QUEUE = 2;
  localparam int TEST_STALL = 3;
  localparam int TEST_SATURATE = 4;
  localparam int TEST_MISMATCH = 5;
  localparam int TEST_REALIGN = 6;
  localparam int TEST_MERGEDROP = 7;

  // pins
  logic core_clk = 1'b0;
  logic s_axi_aclk = 1'b0;
  logic scan_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic s_axi_aresetn = 1'b0;
  logic [63:0] smp_data = '0;
  logic [3:0] smp_valid = '0;
  logic smp_first = 1'b0;
  logic [143:0] raw_in = '0;
  wire [143:0] raw_out;
  wire [63:0] prim_data;
  wire prim_valid;
  logic prim_ready = 1'b1;
  logic s_axi_awvalid = 1'b0;
  wire s_axi_awready;
  logic [15:0] s_axi_awaddr = '0;
  logic s_axi_wvalid = 1'b0;
  wire s_axi_wready;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0] s_axi_wstrb = '0;
  wire s_axi_bvalid;
  logic s_axi_bready = 1'b0;
  wire [1:0] s_axi_bresp;
  logic s_axi_arvalid = 1'b0;
  wire s_axi_arready;
  logic [15:0] s_axi_araddr = '0;
  wire s_axi_rvalid;
  logic s_axi_rready = 1'b0;
  wire [31:0] s_axi_rdata;
  wire [1:0] s_axi_rresp;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [19:0] scan_in = '0;
  wire [19:0] scan_out;

  almonte_tpg dut (.*);

  // s_axi_aclk rises with every second core_clk rising edge
  initial begin
    forever begin
      #(PERIOD_NS / 2.0);
      core_clk = 1'b1;
      s_axi_aclk = ~s_axi_aclk;
      #(PERIOD_NS / 2.0);
      core_clk = 1'b0;
    end
  end

  // ------------------------------------------------------------------
  // run options and reporting

  string test_name = "drain";
  string label;
  int test_kind = TEST_DRAIN;
  int pattern_frames = 1200;
  int queue_partition = 0;
  int stall_frames = 100;
  int stall_rise = 0;
  bit past_limit = 1'b0;
  int errors = 0;
  string first_error = "";

  // strobe at the pins in this cycle, -1 before the start
  int pin_strobe = -1;

  function automatic int frame_now();
    return (pin_strobe < 0) ? -1 : pin_strobe / 60;
  endfunction

  function automatic string where();
    return (pin_strobe < 0) ? "[before the start]" : $sformatf("[frame %0d]", frame_now());
  endfunction

  // a count, or none for a figure that was never reached
  function automatic string shown(int value);
    return (value < 0) ? "none" : $sformatf("%0d", value);
  endfunction

  function automatic void fail(string text);
    errors++;
    if (first_error == "")
      first_error = text;
    if (errors <= 30)
      $display("ERROR %s rated load: %s: %s", where(), label, text);
  endfunction

  function automatic void note(string text);
    $display("%s rated load: %s: %s", where(), label, text);
  endfunction

  // ------------------------------------------------------------------
  // stimulus

  int pedestal [60];
  int threshold_high = 2000;
  int threshold_low = 1500;
  int next_strobe = 0;
  bit lanes_on = 1'b0;
  int lanes_last_frame = 0;

  function automatic int slot_wire(int slot);
    return (slot % 2 == 0) ? slot / 2 : 30 + (slot - 1) / 2;
  endfunction

  function automatic int wire_slot(int wire_index);
    return (wire_index < 30) ? 2 * wire_index : 2 * (wire_index - 30) + 1;
  endfunction

  // Parity of a wire's lag in the output slot table. The upper halves add 2, which keeps it.
  function automatic int lag_parity(int wire_index);
    return (wire_index >= 30 - H) ? 1 : 0;
  endfunction

  function automatic bit queue_active(int lane, int frame);
    return lane == queue_partition && frame >= QUEUE_FIRST && frame < QUEUE_FIRST + QUEUE_FRAMES;
  endfunction

  // Every partition at its highest closure rate, from frame QUEUE_FIRST to the end of the pattern
  function automatic bit saturate_active(int frame);
    return frame >= QUEUE_FIRST && frame < pattern_frames;
  endfunction

  function automatic int pulse_height(int wire_index, int frame);
    return 700 + (wire_index * 7919 + frame * 104729) % 19301;
  endfunction

  // raw sample of one lane at one frame and slot
  function automatic int lane_raw(int lane, int frame, int slot);
    int w = slot_wire(slot);
    case (test_kind)
      TEST_DRAIN, TEST_STALL, TEST_MERGEDROP:
        if (frame < pattern_frames && frame % 4 != 3)
          return 3000;
      TEST_PARITY:
        // Lanes 0 and 3 carry hits on the even wires and lanes 1 and 2 on the odd ones, so the two partitions of
        // each half close on different slots. With the upper halves 6 cycles behind, at most two closes fall in
        // one cycle.
        if (frame < pattern_frames && frame % 2 == 1 && w % 2 == ((lane == 0 || lane == 3) ? 0 : 1))
          return 3000;
      TEST_QUEUE:
        if (queue_active(lane, frame) && (frame + lag_parity(w)) % 2 == 1)
          return pedestal[w] + pulse_height(w, frame);
      TEST_SATURATE:
        if (saturate_active(frame) && (frame + lag_parity(w)) % 2 == 1)
          return pedestal[w] + pulse_height(w, frame);
      default: ;
    endcase
    return pedestal[w];
  endfunction

  // ------------------------------------------------------------------
  // expected primitives

  // With the reset coefficients r is the pedestal difference, whatever the tap count, so the hit finder alone
  // gives every primitive.
  typedef logic [63:0] word_queue_t[$];

  word_queue_t expected [longint];
  int remaining [int];
  int close_order [$];
  int expected_total = 0;
  bit hit_open [240];
  int hit_tot [240];
  int hit_peak [240];
  int hit_integral [240];

  function automatic longint expect_key(int close, int part);
    return longint'(close) * 4 + longint'(part);
  endfunction

  function automatic void emit(int wire_global, int part, int close);
    logic [63:0] data;
    data = {16'(close - hit_tot[wire_global]), 8'(wire_global), 8'(hit_tot[wire_global]), 16'(hit_peak[wire_global]),
            16'(hit_integral[wire_global])};
    if (!remaining.exists(close)) begin
      remaining[close] = 0;
      close_order.push_back(close);
    end
    remaining[close]++;
    expected[expect_key(close, part)].push_back(data);
    expected_total++;
    hit_open[wire_global] = 1'b0;
  endfunction

  // Run one sample of every wire. Within a close sample a partition emits its wires in local order.
  function automatic void model_frame(int frame);
    for (int lane = 0; lane < 4; lane++)
      for (int w = 0; w < 60; w++) begin
        int g = 120 * (lane / 2) + 60 * (lane % 2) + w;
        int r = lane_raw(lane, frame, wire_slot(w)) - pedestal[w];
        if (r > 32767)
          r = 32767;
        if (r < -32768)
          r = -32768;
        if (!hit_open[g]) begin
          if (r >= threshold_high) begin
            hit_open[g] = 1'b1;
            hit_tot[g] = 1;
            hit_peak[g] = r >>> 4;
            hit_integral[g] = r >>> 4;
          end
        end else if (r >= threshold_low) begin
          hit_tot[g]++;
          if ((r >>> 4) > hit_peak[g])
            hit_peak[g] = r >>> 4;
          hit_integral[g] = (hit_integral[g] + (r >>> 4) > 16383) ? 16383 : hit_integral[g] + (r >>> 4);
          if (hit_tot[g] == 127)
            emit(g, lane, frame + 1);
        end else begin
          emit(g, lane, frame);
        end
      end
  endfunction

  // ------------------------------------------------------------------
  // lanes and prim_ready, driven on the falling edge

  // The counter tests ask the driver for events_owed MISMATCH or REALIGN events. While some are owed, the MISMATCH
  // test steps through every valid pattern, the 14 that are neither 4'b0000 nor 4'b1111 and those two, and raises
  // smp_first in the cycles with smp_valid[0] = 0, which must not count in REALIGN. The REALIGN test raises smp_first
  // on every second strobe, so that frames are two slots long, and puts a gap with smp_first = 1 in every eighth
  // cycle, which must not count. (With smp_first on every strobe each frame is one slot long, and a partition's
  // history SRAM is read and written at the same word, which the SRAM's assertion stops the simulation on.) A strobe
  // with smp_first = 1 counts when the slot that the block would give it is not 0; block_next_slot follows that
  // slot, as the interface defines it, once the block's alignment leaves the bench's.
  localparam logic [3:0] VALID_STEPS [16] = '{4'b0001, 4'b0010, 4'b0100, 4'b1000, 4'b0000, 4'b0011, 4'b0110, 4'b1100,
                                              4'b1001, 4'b1111, 4'b0101, 4'b1010, 4'b0111, 4'b1011, 4'b1101, 4'b1110};
  int events_owed = 0;
  int events_driven = 0;
  int event_step = 0;
  int block_next_slot = 0;
  bit realign_now = 1'b0;

  always @(negedge core_clk) begin
    int frame;
    int slot;
    logic [3:0] valid;
    bit first_forced;
    bit first;
    if (lanes_on && next_strobe < 60 * lanes_last_frame) begin
      valid = 4'hF;
      first_forced = 1'b0;
      if (events_owed > 0 && test_kind == TEST_MISMATCH) begin
        valid = VALID_STEPS[event_step % 16];
        first_forced = !valid[0];
        event_step++;
        if (valid != 4'b0000 && valid != 4'b1111) begin
          events_owed--;
          events_driven++;
        end
      end else if (events_owed > 0 && test_kind == TEST_REALIGN) begin
        event_step++;
        if (event_step % 8 == 0) begin
          valid = 4'b0000;
          first_forced = 1'b1;
        end else begin
          first_forced = realign_now;
          realign_now = !realign_now;
        end
      end
      if (valid[0]) begin
        frame = next_strobe / 60;
        slot = next_strobe % 60;
        if (slot == 0)
          model_frame(frame);
        for (int lane = 0; lane < 4; lane++)
          smp_data[16 * lane +: 16] = 16'(lane_raw(lane, frame, slot));
        first = (test_kind == TEST_REALIGN) ? (first_forced || block_next_slot == 0) : (slot == 0);
        if (test_kind == TEST_REALIGN && first && block_next_slot != 0) begin
          events_owed--;
          events_driven++;
        end
        block_next_slot = first ? 1 : (block_next_slot + 1) % 60;
        pin_strobe = next_strobe;
        next_strobe++;
      end else begin
        smp_data = '0;
        first = first_forced;
      end
      smp_valid = valid;
      smp_first = first;
    end else begin
      smp_data = '0;
      smp_valid = 4'h0;
      smp_first = 1'b0;
      lanes_on = 1'b0;
    end
    prim_ready = !((test_kind == TEST_STALL || test_kind == TEST_MERGEDROP) && pin_strobe >= 60 * STALL_BEGIN &&
                   pin_strobe < 60 * stall_rise);
  end

  // ------------------------------------------------------------------
  // east port monitor

  logic [63:0] held_data;
  bit held = 1'b0;
  int last_close = 0;
  int left_count = 0;
  int missing = 0;
  int missing_part [4] = '{0, 0, 0, 0};
  int unexpected = 0;
  int order_errors = 0;
  int run_from = 0;
  bit in_run = 1'b0;
  int late = 0;
  int late_after_idle = 0;
  int late_first_close = -1;
  int latency_max = -1;
  int idle_late = 0;
  int idle_late_first = -1;
  int hit_ready_low = 0;
  int first_burst_lost = -1;
  string first_lost = "none";
  int bursts_lost = 0;
  int last_burst_lost = -1;
  int missing_before_rise = 0;
  int missing_after_rise = 0;
  int last_missing_close = -1;
  int first_after_rise = -1;
  int first_after_rise_latency = -1;
  int left_unchecked = 0;

  function automatic string describe(logic [63:0] data);
    return $sformatf("start %0d wire %0d tot %0d peak %0d integral %0d", data[63:48], data[47:40], data[39:32],
                     data[31:16], data[15:0]);
  endfunction

  // Count primitives that never left. A burst of the queue test is numbered from the start of its pulses.
  function automatic void count_missing(int close, int part, int count);
    int burst = (close - QUEUE_FIRST + 1) / 2;
    missing += count;
    missing_part[part] += count;
    last_missing_close = close;
    if (close >= stall_rise)
      missing_after_rise += count;
    else
      missing_before_rise += count;
    if (test_kind == TEST_QUEUE && burst != last_burst_lost) begin
      bursts_lost++;
      last_burst_lost = burst;
      if (first_burst_lost < 0) begin
        first_burst_lost = burst;
        first_lost = describe(expected[expect_key(close, part)][0]);
      end
    end
  endfunction

  // Close the oldest close samples that are complete, or that a newer close sample has passed
  function automatic void retire_closes(bit all);
    while (close_order.size() != 0) begin
      int c = close_order[0];
      if (!all && remaining[c] != 0 && c >= last_close)
        break;
      for (int p = 0; p < 4; p++)
        if (expected.exists(expect_key(c, p))) begin
          if (expected[expect_key(c, p)].size() != 0)
            count_missing(c, p, expected[expect_key(c, p)].size());
          expected.delete(expect_key(c, p));
        end
      remaining.delete(c);
      void'(close_order.pop_front());
    end
  endfunction

  function automatic bit prim_ready_held();
    return (test_kind != TEST_STALL && test_kind != TEST_MERGEDROP) || pin_strobe < 60 * STALL_BEGIN;
  endfunction

  // check one primitive from the port
  function automatic void take(logic [63:0] data);
    int close16 = (int'(data[63:48]) + int'(data[39:32])) & 'hFFFF;
    int difference = (close16 - last_close) & 'hFFFF;
    int close;
    int part = int'(data[47:40]) / 60;
    longint k;
    int position = -1;

    // unwrap the close sample against the last one
    if (difference >= 32768)
      difference -= 65536;
    close = last_close + difference;
    if (left_count != 0 && close < last_close) begin
      order_errors++;
      fail($sformatf("close sample %0d after %0d: %s", close, last_close, describe(data)));
    end else begin
      last_close = close;
    end
    left_count++;

    // find it in its partition's list of the close sample, and count those it passes as missing
    k = expect_key(close, part);
    if (part < 4 && expected.exists(k))
      for (int i = 0; i < expected[k].size(); i++)
        if (expected[k][i] == data) begin
          position = i;
          break;
        end
    if (position < 0) begin
      unexpected++;
      fail($sformatf("unexpected primitive of close sample %0d: %s", close, describe(data)));
    end else begin
      if (position > 0)
        count_missing(close, part, position);
      remaining[close] -= position + 1;
      repeat (position + 1)
        void'(expected[k].pop_front());
    end

    // A primitive past its deadline must leave in a run of transfers that began by the deadline's strobe
    if (prim_ready_held()) begin
      int latency = pin_strobe - 60 * close;
      if (latency > latency_max)
        latency_max = latency;
      if (latency > DEADLINE) begin
        late++;
        if (late_first_close < 0)
          late_first_close = close;
        if (run_from > 60 * close + DEADLINE)
          late_after_idle++;
      end
    end

    if (test_kind == TEST_STALL && first_after_rise < 0 && close >= stall_rise) begin
      first_after_rise = frame_now() - stall_rise;
      first_after_rise_latency = pin_strobe - 60 * close;
    end
  endfunction

  // The oldest close sample still owed is at or past its deadline
  function automatic bit late_waiting();
    return close_order.size() != 0 && remaining[close_order[0]] != 0 &&
           pin_strobe >= 60 * close_order[0] + DEADLINE;
  endfunction

  always @(posedge core_clk) begin
    if (core_rst_n) begin
      // check that valid and data hold until the transfer
      if (held && (!prim_valid || prim_data !== held_data)) begin
        order_errors++;
        fail($sformatf("prim_valid %b with %h while %h waited for prim_ready", prim_valid, prim_data, held_data));
      end
      held = prim_valid && !prim_ready;
      held_data = prim_data;
      if (pin_strobe >= 0 && $isunknown({prim_valid, prim_data}))
        fail("prim_valid or prim_data unknown");

      // count transfers, and idle cycles while a primitive past its deadline waits
      if (prim_valid && prim_ready) begin
        if (!in_run)
          run_from = pin_strobe;
        in_run = 1'b1;
        // Primitives are undefined after a realignment, so the REALIGN test only counts them
        if (test_kind == TEST_REALIGN)
          left_unchecked++;
        else
          take(prim_data);
      end else begin
        in_run = 1'b0;
        if (prim_ready && prim_ready_held() && late_waiting()) begin
          idle_late++;
          if (idle_late_first < 0)
            idle_late_first = frame_now();
        end
      end
      retire_closes(1'b0);

      // The queue must lose nothing while the merge takes every beat of its partition
      if (test_kind == TEST_QUEUE && queue_active(queue_partition, frame_now()) &&
          dut.hit_ready[queue_partition] !== 1'b1)
        hit_ready_low++;
    end
  end

  // ------------------------------------------------------------------
  // AXI master, driven on the falling core edge after an AXI edge

  // strobes drive s_axi_wstrb, and answer is the response that the write must get
  task automatic axi_write(input logic [15:0] address, input logic [15:0] data, input logic [3:0] strobes = 4'hF,
                           input logic [1:0] answer = 2'b00);
    bit address_done = 1'b0;
    bit data_done = 1'b0;
    bit response_done = 1'b0;
    int waited = 0;
    @(posedge s_axi_aclk);
    @(negedge core_clk);
    s_axi_awvalid = 1'b1;
    s_axi_awaddr = address;
    s_axi_wvalid = 1'b1;
    s_axi_wdata = {16'h0, data};
    s_axi_wstrb = strobes;
    s_axi_bready = 1'b1;
    while (!response_done && waited < AXI_TIMEOUT) begin
      @(posedge s_axi_aclk);
      if (s_axi_awvalid && s_axi_awready)
        address_done = 1'b1;
      if (s_axi_wvalid && s_axi_wready)
        data_done = 1'b1;
      if (s_axi_bvalid && s_axi_bready) begin
        response_done = 1'b1;
        if (s_axi_bresp != answer)
          fail($sformatf("write of %h with strobes %b to %h answered %b", data, strobes, address, s_axi_bresp));
      end
      @(negedge core_clk);
      s_axi_awvalid = s_axi_awvalid && !address_done;
      s_axi_wvalid = s_axi_wvalid && !data_done;
      s_axi_bready = !response_done;
      waited++;
    end
    if (!response_done) begin
      fail($sformatf("write of %h to %h timed out", data, address));
      s_axi_awvalid = 1'b0;
      s_axi_wvalid = 1'b0;
      s_axi_bready = 1'b0;
    end
  endtask

  task automatic axi_read(input logic [15:0] address, output int value);
    bit address_done = 1'b0;
    bit response_done = 1'b0;
    int waited = 0;
    value = -1;
    @(posedge s_axi_aclk);
    @(negedge core_clk);
    s_axi_arvalid = 1'b1;
    s_axi_araddr = address;
    s_axi_rready = 1'b1;
    while (!response_done && waited < AXI_TIMEOUT) begin
      @(posedge s_axi_aclk);
      if (s_axi_arvalid && s_axi_arready)
        address_done = 1'b1;
      if (s_axi_rvalid && s_axi_rready) begin
        response_done = 1'b1;
        value = int'(s_axi_rdata[15:0]);
        if (s_axi_rresp != 2'b00)
          fail($sformatf("read of %h answered %b", address, s_axi_rresp));
      end
      @(negedge core_clk);
      s_axi_arvalid = s_axi_arvalid && !address_done;
      s_axi_rready = !response_done;
      waited++;
    end
    if (!response_done) begin
      fail($sformatf("read of %h timed out", address));
      s_axi_arvalid = 1'b0;
      s_axi_rready = 1'b0;
    end
  endtask

  function automatic logic [15:0] partition_register(int part, logic [7:0] r);
    return PART_BASE + 16'(part) * PART_STRIDE + 16'(4 * r);
  endfunction

  function automatic logic [15:0] broadcast_register(logic [7:0] r);
    return BCAST_BASE + 16'(4 * r);
  endfunction

  task automatic wait_frame(int frame);
    while (frame_now() < frame && lanes_on)
      @(posedge core_clk);
  endtask

  // ------------------------------------------------------------------
  // sequences

  int hit_drop [4];
  int merge_drop = 0;
  int merge_level = 0;
  int drop_first_frame = -1;
  int idle_late_reference = 0;
  string level_trace = "";

  task automatic configure();
    int identifier;
    int control;
    axi_read(TOP_ID, identifier);
    if (identifier != int'(ID_VALUE))
      fail($sformatf("ID reads %h", identifier));
    axi_write(broadcast_register(REG_TH), 16'(threshold_high));
    axi_write(broadcast_register(REG_TL), 16'(threshold_low));
    for (int w = 0; w < 60; w++)
      axi_write(broadcast_register(8'(w)), 16'(pedestal[w]));
    axi_write(TOP_CTRL, 16'h1);
    axi_read(TOP_CTRL, control);
    if (control != 1)
      fail($sformatf("CTRL reads %0d with APPLY pending before the start", control));
  endtask

  // Read the level and the drops every 10 frames, and print them every 100
  task automatic follow_pattern(int last_frame, int reference_frame);
    for (int frame = 10; frame <= last_frame; frame += 10) begin
      wait_frame(frame);
      axi_read(TOP_MERGELEVEL, merge_level);
      axi_read(TOP_MERGEDROP, merge_drop);
      if (merge_drop != 0 && drop_first_frame < 0)
        drop_first_frame = frame;
      if (frame == reference_frame)
        idle_late_reference = idle_late;
      if (frame % 100 == 0) begin
        level_trace = {level_trace, $sformatf(" %0d", merge_level)};
        note($sformatf("MERGELEVEL %0d, MERGEDROP %0d, %0d primitives late, %0d idle cycles while late, largest latency %0d strobes",
                       merge_level, merge_drop, late, idle_late, latency_max));
      end
    end
  endtask

  // Hold prim_ready low, then clear MERGEDROP at the rise and read it every frame until it stops and a primitive of
  // a close sample after the rise has left
  task automatic follow_stall(output int drops_before, output int drops_after, output int drops_until,
                              output int level_at_rise);
    int settled = 0;
    drops_after = 0;
    drops_until = 0;
    wait_frame(STALL_BEGIN);
    note($sformatf("prim_ready low for %0d frames", stall_frames));
    wait_frame(stall_rise);
    axi_read(TOP_MERGEDROP, drops_before);
    axi_read(TOP_MERGELEVEL, level_at_rise);
    axi_write(TOP_MERGEDROP, 16'h0);
    note($sformatf("prim_ready high, MERGEDROP %0d, MERGELEVEL %0d, MERGEDROP cleared", drops_before, level_at_rise));
    for (int frame = stall_rise + 1; frame <= stall_rise + STALL_WINDOW; frame++) begin
      int value;
      wait_frame(frame);
      axi_read(TOP_MERGEDROP, value);
      if (value != drops_after) begin
        drops_until = frame - stall_rise;
        settled = 0;
      end else begin
        settled++;
      end
      drops_after = value;
      if (settled >= STALL_SETTLED && first_after_rise >= 0)
        break;
    end
  endtask

  // Read HITDROP of every partition every SATURATE_READ_EVERY frames while all four lose primitives. A drop is
  // seen at the port only later, as a primitive that never left, so each read must give at least the primitives of
  // its partition already missing, or 65535 once they are that many, and no read may be below the one before.
  int saturated_frame [4] = '{-1, -1, -1, -1};
  string hit_drop_trace = "";

  task automatic follow_saturate(int last_frame);
    for (int frame = SATURATE_READ_EVERY; frame <= last_frame; frame += SATURATE_READ_EVERY) begin
      int seen [4];
      int value [4];
      wait_frame(frame);
      seen = missing_part;
      for (int p = 0; p < 4; p++) begin
        axi_read(partition_register(p, REG_HITDROP), value[p]);
        if (value[p] < hit_drop[p])
          fail($sformatf("HITDROP of partition %0d fell from %0d to %0d", p, hit_drop[p], value[p]));
        if (value[p] < ((seen[p] < HITDROP_FULL) ? seen[p] : HITDROP_FULL))
          fail($sformatf("HITDROP of partition %0d reads %0d with %0d of its primitives already missing", p,
                         value[p], seen[p]));
        if (value[p] == HITDROP_FULL && saturated_frame[p] < 0)
          saturated_frame[p] = frame;
        hit_drop[p] = value[p];
      end
      if (frame % 1000 == 0) begin
        hit_drop_trace = {hit_drop_trace, $sformatf(" %0d", value[0])};
        note($sformatf("HITDROP %0d %0d %0d %0d, missing %0d %0d %0d %0d", value[0], value[1], value[2], value[3],
                       seen[0], seen[1], seen[2], seen[3]));
      end
    end
  endtask

  // Status counter tests. MISMATCH and REALIGN count the events that the lane driver makes, so each read is checked
  // against the bench's own count, COUNT_SETTLE cycles after the last event.
  int count_value [5];
  int count_events [5];
  int count_reads_while = 0;
  string count_name = "";

  task automatic drive_events(int count);
    events_owed = count;
    while (events_owed > 0 && lanes_on)
      @(posedge core_clk);
    if (events_owed > 0)
      fail($sformatf("the lanes stopped with %0d events owed", events_owed));
    repeat (COUNT_SETTLE)
      @(posedge core_clk);
  endtask

  // Read a top counter, fail unless it reads wanted, and give the value read
  task automatic expect_count(string name, logic [15:0] address, int wanted, string after, output int value);
    axi_read(address, value);
    if (value != wanted)
      fail($sformatf("%s %0d after %s, not %0d", name, value, after, wanted));
  endtask

  // Writes that do not take effect on the counter must leave it at value: writes to the other top counters, to the
  // read-only ID, a write of 0 to CTRL, and writes to the counter whose strobes make them answered SLVERR. Then a
  // write of 0xFFFF that takes effect must clear it.
  task automatic check_clear(string name, logic [15:0] address, int value);
    logic [15:0] counters [3] = '{TOP_MISMATCH, TOP_REALIGN, TOP_MERGEDROP};
    int seen;
    foreach (counters[i])
      if (counters[i] != address)
        axi_write(counters[i], 16'hFFFF);
    axi_write(TOP_ID, 16'hFFFF);
    axi_write(TOP_CTRL, 16'h0000);
    axi_write(address, 16'hFFFF, 4'b1101, 2'b10);
    axi_write(address, 16'hFFFF, 4'b0010, 2'b10);
    expect_count(name, address, value, "writes that do not take effect on it", seen);
    axi_write(address, 16'hFFFF, 4'b0011);
    expect_count(name, address, 0, "a write of FFFF with strobes 0011", seen);
  endtask

  // Take a counter to one below its limit, to the limit, and past it with reads while the events come, check the
  // writes, and count a few events again
  task automatic follow_counter(string name, logic [15:0] address);
    int value;
    expect_count(name, address, 0, "the start", count_value[0]);
    count_events[0] = events_driven;
    drive_events(COUNT_FULL - 1);
    expect_count(name, address, COUNT_FULL - 1, $sformatf("%0d events", events_driven), count_value[1]);
    count_events[1] = events_driven;
    drive_events(1);
    expect_count(name, address, COUNT_FULL, $sformatf("%0d events", events_driven), count_value[2]);
    count_events[2] = events_driven;
    events_owed = COUNT_MORE;
    while (events_owed > 0 && lanes_on) begin
      axi_read(address, value);
      count_reads_while++;
      if (value != COUNT_FULL)
        fail($sformatf("%s %0d while events came, %0d driven, not %0d", name, value, events_driven, COUNT_FULL));
    end
    drive_events(0);
    expect_count(name, address, COUNT_FULL, $sformatf("%0d events", events_driven), count_value[3]);
    count_events[3] = events_driven;
    note($sformatf("%s %0d after %0d events, %0d reads while %0d more came", name, count_value[3], count_events[3],
                   count_reads_while, COUNT_MORE));
    check_clear(name, address, COUNT_FULL);
    drive_events(COUNT_AGAIN);
    expect_count(name, address, COUNT_AGAIN, $sformatf("%0d events after the clear", COUNT_AGAIN), count_value[4]);
    count_events[4] = events_driven;
  endtask

  // Hold prim_ready low, and read MERGEDROP every 10 frames through the stall and the drops after it. No read may be
  // below the one before. The count of drops is known only once the flush shows which primitives never left.
  int merge_drop_full_frame = -1;
  int merge_drop_reads = 0;

  task automatic follow_mergedrop(int until_frame);
    int value;
    int earlier = 0;
    wait_frame(STALL_BEGIN);
    note($sformatf("prim_ready low for %0d frames", stall_frames));
    for (int frame = STALL_BEGIN + 10; frame <= until_frame; frame += 10) begin
      wait_frame(frame);
      axi_read(TOP_MERGEDROP, value);
      merge_drop_reads++;
      if (value < earlier)
        fail($sformatf("MERGEDROP fell from %0d to %0d", earlier, value));
      if (value == COUNT_FULL && merge_drop_full_frame < 0)
        merge_drop_full_frame = frame;
      earlier = value;
      if (frame % 200 == 0)
        note($sformatf("MERGEDROP %0d", value));
    end
  endtask

  // Send quiet frames until the merge is empty, at most FLUSH_MORE more than FLUSH_FRAMES
  task automatic flush(int last_frame);
    lanes_last_frame = last_frame + FLUSH_FRAMES;
    wait_frame(last_frame + FLUSH_FRAMES - 3);
    forever begin
      axi_read(TOP_MERGELEVEL, merge_level);
      if (merge_level == 0 || lanes_last_frame >= last_frame + FLUSH_FRAMES + FLUSH_MORE || !lanes_on)
        break;
      if (lanes_last_frame - frame_now() < 3)
        lanes_last_frame++;
    end
    while (lanes_on)
      @(negedge core_clk);
    repeat (100)
      @(negedge core_clk);
    retire_closes(1'b1);
  endtask

  initial begin
    int last_frame;
    int reference_frame;
    int drops_before;
    int drops_after;
    int drops_until;
    int level_at_rise;
    int mismatch;
    int realign;
    int control;
    string reason;
    string saturated;
    string unchecked;

    // options
    reason = "";
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("frames=%d", pattern_frames));
    void'($value$plusargs("partition=%d", queue_partition));
    void'($value$plusargs("stall_frames=%d", stall_frames));
    past_limit = $test$plusargs("past_limit");
    label = test_name;
    case (test_name)
      "drain": test_kind = TEST_DRAIN;
      "parity": test_kind = TEST_PARITY;
      "queue": test_kind = TEST_QUEUE;
      "stall": test_kind = TEST_STALL;
      "saturate": test_kind = TEST_SATURATE;
      "mismatch": test_kind = TEST_MISMATCH;
      "realign": test_kind = TEST_REALIGN;
      "mergedrop": test_kind = TEST_MERGEDROP;
      default: begin
        $display("RATED LOAD RESULT %s FAIL unknown test", test_name);
        $finish;
      end
    endcase
    if (test_kind == TEST_QUEUE)
      label = $sformatf("queue u_part%0d", queue_partition);
    if (test_kind == TEST_STALL)
      label = $sformatf("stall %0d", stall_frames);
    if (test_kind == TEST_MERGEDROP)
      label = $sformatf("mergedrop %0d", stall_frames);

    // pedestals, thresholds and length
    for (int w = 0; w < 60; w++)
      pedestal[w] = (test_kind == TEST_QUEUE || test_kind == TEST_SATURATE) ? 200 + 30 * w : 1000;
    stall_rise = 1 << 30;
    case (test_kind)
      TEST_QUEUE: begin
        threshold_high = 700;
        threshold_low = 400;
        last_frame = QUEUE_FIRST + QUEUE_FRAMES;
      end
      TEST_SATURATE: begin
        threshold_high = 700;
        threshold_low = 400;
        if (!$test$plusargs("frames="))
          pattern_frames = SATURATE_FRAMES;
        last_frame = pattern_frames;
      end
      TEST_STALL: begin
        stall_rise = STALL_BEGIN + stall_frames;
        pattern_frames = stall_rise + STALL_WINDOW + 4;
        last_frame = pattern_frames;
      end
      TEST_MERGEDROP: begin
        stall_rise = STALL_BEGIN + stall_frames;
        pattern_frames = ((stall_rise + 60) / 4 + 1) * 4;
        last_frame = pattern_frames;
      end
      TEST_MISMATCH, TEST_REALIGN:
        last_frame = COUNTER_FRAMES;
      default:
        last_frame = pattern_frames;
    endcase
    reference_frame = (test_kind == TEST_PARITY) ? 380 : 240;

    // watchdog
    fork
      begin
        repeat (60 * (last_frame + FLUSH_FRAMES + FLUSH_MORE + 20) + 20000)
          @(posedge core_clk);
        $display("RATED LOAD RESULT %s FAIL watchdog", label);
        $finish;
      end
    join_none

    note($sformatf("%0d wire taps, %0d frames of traffic", REG_WIRE_TAPS, last_frame));

    // reset, and configure before the start so that APPLY takes effect at frame 0
    repeat (20)
      @(negedge core_clk);
    core_rst_n = 1'b1;
    s_axi_aresetn = 1'b1;
    configure();
    note("configured, lanes start");
    lanes_last_frame = last_frame + FLUSH_FRAMES;
    lanes_on = 1'b1;
    wait_frame(2);
    axi_read(TOP_CTRL, control);
    if (control != 0)
      fail($sformatf("CTRL reads %0d two frames after the start", control));

    // traffic
    if (test_kind == TEST_STALL) begin
      follow_stall(drops_before, drops_after, drops_until, level_at_rise);
      last_frame = (frame_now() / 4 + 2) * 4;
      pattern_frames = last_frame;
    end else if (test_kind == TEST_SATURATE) begin
      follow_saturate(last_frame);
    end else if (test_kind == TEST_MERGEDROP) begin
      follow_mergedrop(stall_rise + 60);
    end else if (test_kind == TEST_MISMATCH || test_kind == TEST_REALIGN) begin
      count_name = (test_kind == TEST_MISMATCH) ? "MISMATCH" : "REALIGN";
      follow_counter(count_name, (test_kind == TEST_MISMATCH) ? TOP_MISMATCH : TOP_REALIGN);
      last_frame = frame_now() + 1;
    end else begin
      follow_pattern(last_frame, reference_frame);
    end
    flush(last_frame);

    // counters
    for (int p = 0; p < 4; p++)
      axi_read(partition_register(p, REG_HITDROP), hit_drop[p]);
    axi_read(TOP_MERGEDROP, merge_drop);
    axi_read(TOP_MERGELEVEL, merge_level);
    axi_read(TOP_MISMATCH, mismatch);
    axi_read(TOP_REALIGN, realign);
    note($sformatf("%0d primitives expected, %0d left the port, %0d missing, %0d unexpected, MERGELEVEL %0d",
                   expected_total, left_count, missing, unexpected, merge_level));
    // Only the counter tests make MISMATCH and REALIGN events, COUNT_AGAIN of them after their clear
    if (mismatch != ((test_kind == TEST_MISMATCH) ? COUNT_AGAIN : 0) ||
        realign != ((test_kind == TEST_REALIGN) ? COUNT_AGAIN : 0))
      fail($sformatf("MISMATCH %0d REALIGN %0d at the end", mismatch, realign));
    if (order_errors != 0 || unexpected != 0)
      reason = {reason, $sformatf(" %0d port order errors, %0d unexpected primitives;", order_errors, unexpected)};

    // figures and checks of the test
    case (test_kind)
      TEST_DRAIN, TEST_PARITY: begin
        $display("rated load: %s: %0d idle cycles while a primitive past its deadline waited, %0d by frame %0d, first in frame %s",
                 label, idle_late, idle_late_reference, reference_frame, shown(idle_late_first));
        $display("rated load: %s: %0d primitives late, %0d of them after an idle cycle, first of close sample %s, largest latency %0d strobes",
                 label, late, late_after_idle, shown(late_first_close), latency_max);
        $display("rated load: %s: MERGEDROP %0d, first read nonzero in frame %s, HITDROP %0d %0d %0d %0d, %0d missing",
                 label, merge_drop, shown(drop_first_frame), hit_drop[0], hit_drop[1], hit_drop[2], hit_drop[3], missing);
        $display("rated load: %s: MERGELEVEL every 100 frames:%s", label, level_trace);
        if (idle_late != 0 || late_after_idle != 0)
          reason = {reason, $sformatf(" %0d idle cycles while late;", idle_late)};
        if (merge_drop != 0)
          reason = {reason, $sformatf(" MERGEDROP %0d;", merge_drop)};
        if (hit_drop[0] + hit_drop[1] + hit_drop[2] + hit_drop[3] != 0)
          reason = {reason, $sformatf(" HITDROP %0d %0d %0d %0d;", hit_drop[0], hit_drop[1], hit_drop[2],
                                      hit_drop[3])};
        if (missing != 0)
          reason = {reason, $sformatf(" %0d missing;", missing)};
      end
      TEST_QUEUE: begin
        $display("rated load: %s: HITDROP %0d, %0d missing in %0d of %0d bursts, first in burst %s, hit_ready low in %0d cycles",
                 label, hit_drop[queue_partition], missing, bursts_lost, QUEUE_FRAMES / 2, shown(first_burst_lost),
                 hit_ready_low);
        $display("rated load: %s: first primitive missing: %s", label, first_lost);
        $display("rated load: %s: MERGEDROP %0d, HITDROP %0d %0d %0d %0d, largest latency %0d strobes", label,
                 merge_drop, hit_drop[0], hit_drop[1], hit_drop[2], hit_drop[3], latency_max);
        if (hit_ready_low != 0)
          reason = {reason, $sformatf(" hit_ready low in %0d cycles;", hit_ready_low)};
        if (hit_drop[0] + hit_drop[1] + hit_drop[2] + hit_drop[3] != 0)
          reason = {reason, $sformatf(" HITDROP %0d %0d %0d %0d;", hit_drop[0], hit_drop[1], hit_drop[2],
                                      hit_drop[3])};
        if (merge_drop != 0)
          reason = {reason, $sformatf(" MERGEDROP %0d;", merge_drop)};
        if (missing != 0)
          reason = {reason, $sformatf(" %0d missing;", missing)};
      end
      TEST_STALL: begin
        saturated = "";
        if (drops_before == 65535)
          saturated = " (saturated)";
        $display("rated load: %s: MERGEDROP %0d%s during the stall, MERGELEVEL %0d at the rise", label, drops_before,
                 saturated, level_at_rise);
        $display("rated load: %s: MERGEDROP %0d after the rise, counting until %0d frames after it", label,
                 drops_after, drops_until);
        if (first_after_rise < 0)
          $display("rated load: %s: no primitive of a close sample after the rise left within %0d frames", label,
                   STALL_WINDOW);
        else
          $display("rated load: %s: first primitive of a close sample after the rise left %0d frames after it, %0d strobes after its frame start",
                   label, first_after_rise, first_after_rise_latency);
        $display("rated load: %s: %0d primitives missing with close samples before the rise, %0d after, the last %s frames after it",
                 label, missing_before_rise, missing_after_rise,
                 shown((last_missing_close < stall_rise) ? -1 : last_missing_close - stall_rise));
      end
      TEST_SATURATE: begin
        // Every lost primitive is a hit queue drop while MERGEDROP stays 0, so HITDROP must read the count of its
        // partition's missing primitives, or 65535 once that is 65535 or more. The pattern must take every
        // partition past saturation, and a write to one HITDROP then clears that one alone.
        $display("rated load: %s: HITDROP %0d %0d %0d %0d, missing %0d %0d %0d %0d, MERGEDROP %0d", label,
                 hit_drop[0], hit_drop[1], hit_drop[2], hit_drop[3], missing_part[0], missing_part[1],
                 missing_part[2], missing_part[3], merge_drop);
        $display("rated load: %s: HITDROP first read 65535 in frames %s %s %s %s; partition 0 every 1000 frames:%s",
                 label, shown(saturated_frame[0]), shown(saturated_frame[1]), shown(saturated_frame[2]),
                 shown(saturated_frame[3]), hit_drop_trace);
        if (merge_drop != 0)
          reason = {reason, $sformatf(" MERGEDROP %0d;", merge_drop)};
        for (int p = 0; p < 4; p++) begin
          int wanted_drops;
          wanted_drops = (missing_part[p] < HITDROP_FULL) ? missing_part[p] : HITDROP_FULL;
          if (hit_drop[p] != wanted_drops)
            reason = {reason, $sformatf(" HITDROP %0d of partition %0d with %0d of its primitives missing;",
                                        hit_drop[p], p, missing_part[p])};
          if (missing_part[p] <= HITDROP_FULL)
            reason = {reason, $sformatf(" partition %0d lost only %0d primitives, too few to saturate HITDROP;", p,
                                        missing_part[p])};
        end
        axi_write(partition_register(0, REG_HITDROP), 16'h0);
        for (int p = 0; p < 4; p++) begin
          int value;
          int wanted_drops;
          wanted_drops = (p == 0) ? 0 : hit_drop[p];
          axi_read(partition_register(p, REG_HITDROP), value);
          if (value != wanted_drops)
            reason = {reason, $sformatf(" HITDROP %0d of partition %0d after a write to HITDROP of partition 0;",
                                        value, p)};
        end
      end
      TEST_MISMATCH, TEST_REALIGN: begin
        $display("rated load: %s: %s read %0d %0d %0d %0d after %0d %0d %0d %0d events, with %0d reads while the last %0d came",
                 label, count_name, count_value[0], count_value[1],
                 count_value[2], count_value[3], count_events[0], count_events[1], count_events[2], count_events[3],
                 count_reads_while, COUNT_MORE);
        unchecked = (test_kind == TEST_REALIGN) ? " (not checked after a realignment)" : "";
        $display("rated load: %s: reads %0d after a write that clears it and %0d more events; MISMATCH %0d REALIGN %0d MERGEDROP %0d at the end, %0d primitives left%s",
                 label, count_value[4], COUNT_AGAIN, mismatch, realign, merge_drop, left_count + left_unchecked,
                 unchecked);
        if (merge_drop != 0 || hit_drop[0] + hit_drop[1] + hit_drop[2] + hit_drop[3] != 0)
          reason = {reason, $sformatf(" MERGEDROP %0d HITDROP %0d %0d %0d %0d;", merge_drop, hit_drop[0], hit_drop[1],
                                      hit_drop[2], hit_drop[3])};
        if (missing != 0)
          reason = {reason, $sformatf(" %0d missing;", missing)};
      end
      TEST_MERGEDROP: begin
        // No hit queue drops, so every missing primitive was dropped by the merge, and MERGEDROP, never cleared
        // before, must read that count, or 65535 once it is 65535 or more
        int wanted_drops;
        wanted_drops = (missing < COUNT_FULL) ? missing : COUNT_FULL;
        $display("rated load: %s: MERGEDROP %0d with %0d primitives dropped by the merge, HITDROP %0d %0d %0d %0d, %0d reads, first 65535 in frame %s",
                 label, merge_drop, missing, hit_drop[0], hit_drop[1], hit_drop[2], hit_drop[3], merge_drop_reads,
                 shown(merge_drop_full_frame));
        if (hit_drop[0] + hit_drop[1] + hit_drop[2] + hit_drop[3] != 0)
          reason = {reason, $sformatf(" HITDROP %0d %0d %0d %0d, so the merge's drops are not known;", hit_drop[0],
                                      hit_drop[1], hit_drop[2], hit_drop[3])};
        if (merge_drop != wanted_drops)
          reason = {reason, $sformatf(" MERGEDROP %0d with %0d primitives dropped by the merge;", merge_drop,
                                      missing)};
        if (past_limit && missing < COUNT_FULL + MERGEDROP_MORE)
          reason = {reason, $sformatf(" only %0d primitives dropped by the merge, fewer than %0d;", missing,
                                      COUNT_FULL + MERGEDROP_MORE)};
        check_clear("MERGEDROP", TOP_MERGEDROP, merge_drop);
      end
      default: ;
    endcase
    if (errors != 0)
      reason = {reason, $sformatf(" %0d errors, first: %s;", errors, first_error)};

    $display("RATED LOAD RESULT %s %s%s", label, (reason == "") ? "PASS" : "FAIL", reason);
    $finish;
  end

endmodule
