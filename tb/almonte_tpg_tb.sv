// Almonte-TPG top-level testbench
`timescale 1ns/1ps

module almonte_tpg_tb;
  import tpg_pkg::*;
  import tpg_model_pkg::*;
  import tpg_scoreboard_pkg::*;

  localparam int H = (REG_WIRE_TAPS - 1) / 2;
  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;
  localparam int CFG_IDENT = 0;
  localparam int CFG_WORK = 1;
  localparam int OP_WRITE = 0;
  localparam int OP_APPLY = 1;
  localparam int IDENT_TH = 400;
  localparam int IDENT_TL = 200;

  // run options
  string test_name = "workload";
  int seed = 1;
  real period_ns = 8.5333;
  longint max_cycles = 200000;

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

  // Class code drives these; a module process copies them onto the pins, because the simulator
  // wakes no logic on a write made from a class method.
  logic drive_core_rst_n = 1'b0;
  logic drive_aresetn = 1'b0;
  logic drive_awvalid = 1'b0;
  logic [15:0] drive_awaddr = '0;
  logic drive_wvalid = 1'b0;
  logic [31:0] drive_wdata = '0;
  logic [3:0] drive_wstrb = '0;
  logic drive_bready = 1'b0;
  logic drive_arvalid = 1'b0;
  logic [15:0] drive_araddr = '0;
  logic drive_rready = 1'b0;

  always @(core_clk) begin
    #0.5;
    core_rst_n = drive_core_rst_n;
    s_axi_aresetn = drive_aresetn;
    s_axi_awvalid = drive_awvalid;
    s_axi_awaddr = drive_awaddr;
    s_axi_wvalid = drive_wvalid;
    s_axi_wdata = drive_wdata;
    s_axi_wstrb = drive_wstrb;
    s_axi_bready = drive_bready;
    s_axi_arvalid = drive_arvalid;
    s_axi_araddr = drive_araddr;
    s_axi_rready = drive_rready;
  end

  // ------------------------------------------------------------------
  // clocks

  // s_axi_aclk rises with every second core_clk rising edge
  initial begin
    real half;
    string name;
    void'($value$plusargs("period_ns=%f", period_ns));
    half = period_ns / 2.0;

    // In test mode every flop runs on scan_clk, so the bench takes its own edges from it too.
    if ($value$plusargs("test=%s", name) && name == "test_mode") begin
      test_mode = 1'b1;
      forever begin
        #20;
        scan_clk = 1'b1;
        core_clk = 1'b1;
        s_axi_aclk = 1'b1;
        #20;
        scan_clk = 1'b0;
        core_clk = 1'b0;
        s_axi_aclk = 1'b0;
      end
    end

    fork
      forever #20 scan_clk = ~scan_clk;
    join_none
    forever begin
      #(half);
      core_clk = 1'b1;
      s_axi_aclk = ~s_axi_aclk;
      #(half);
      core_clk = 1'b0;
    end
  end

  longint cycle = 0;
  always @(posedge core_clk)
    cycle <= cycle + 1;

  // ------------------------------------------------------------------
  // reporting

  int errors = 0;

  function automatic void fail(string text);
    errors++;
    if (errors <= 40)
      $display("ERROR [cycle %0d] %s", cycle, text);
  endfunction

  function automatic void note(string text);
    $display("[cycle %0d] %s: %s", cycle, test_name, text);
  endfunction

  // watchdog
  initial begin
    void'($value$plusargs("max_cycles=%d", max_cycles));
    forever begin
      @(posedge core_clk);
      if (cycle > max_cycles) begin
        $display("ERROR watchdog: %0d core cycles without finishing", cycle);
        $display("BENCH FAIL");
        $error("watchdog expired");
        $finish;
      end
    end
  end

  // ------------------------------------------------------------------
  // lane driver

  class frame_c;
    logic [15:0] lanes [4][60];
  endclass

  typedef struct {
    logic [63:0] data;
    logic [3:0] valid;
    logic first;
    bit strobe;
    int sidx;
    int sf;
    bit last;
  } cycle_t;

  typedef struct {
    int gap_slot;
    int gap_len;
    logic [3:0] gap_valid;
    int ovr_slot;
    logic [3:0] ovr_valid;
    int first_slot;
  } frame_opts_t;

  typedef struct {
    int lane;
    int wire_index;
    int first;
    int last;
    int amp;
  } pulse_t;

  cycle_t cycle_q[$];
  frame_c hist[int];
  pulse_t pulses[$];
  int baseline [4][60];
  int noise_amp = 0;
  int next_sf = 0;
  bit drv_strobe = 1'b0;
  int drv_sidx = -1;
  int last_sidx = -1;

  function automatic int slot_wire(int slot);
    return (slot % 2 == 0) ? slot / 2 : 30 + (slot - 1) / 2;
  endfunction

  function automatic int wire_slot(int wire_index);
    return (wire_index < 30) ? 2 * wire_index : 2 * (wire_index - 30) + 1;
  endfunction

  // frames after a sample's own frame until the partition has its output
  function automatic int wire_lag(int wire_index, bit upper);
    int lag;
    if (wire_index < 30)
      lag = (wire_index <= 29 - H) ? 0 : 1;
    else
      lag = (wire_index <= 59 - H) ? 1 : 3;
    return lag + (upper ? 2 : 0);
  endfunction

  // pin position of the current core edge, doubled: even = a sample enters now
  function automatic int pin_pos();
    return drv_strobe ? 2 * drv_sidx : 2 * last_sidx + 1;
  endfunction

  function automatic frame_opts_t plain();
    frame_opts_t o;
    o.gap_slot = -1;
    o.gap_len = 0;
    o.gap_valid = 4'h0;
    o.ovr_slot = -1;
    o.ovr_valid = 4'hF;
    o.first_slot = 0;
    return o;
  endfunction

  function automatic logic [63:0] random64();
    return {$urandom, $urandom};
  endfunction

  function automatic frame_c gen_frame(int sf);
    frame_c fr = new;
    int add [4][60];
    foreach (add[l, w])
      add[l][w] = 0;
    for (int i = 0; i < pulses.size(); ) begin
      if (pulses[i].last < sf) begin
        pulses.delete(i);
        continue;
      end
      if (pulses[i].first <= sf)
        add[pulses[i].lane][pulses[i].wire_index] += pulses[i].amp;
      i++;
    end
    for (int l = 0; l < 4; l++)
      for (int s = 0; s < 60; s++) begin
        int w = slot_wire(s);
        int v = baseline[l][w] + add[l][w];
        if (noise_amp > 0)
          v += int'($urandom_range(2 * noise_amp)) - noise_amp;
        if (v < 0)
          v = 0;
        if (v > 65535)
          v = 65535;
        fr.lanes[l][s] = v[15:0];
      end
    return fr;
  endfunction

  function automatic void add_pulse(int lane, int wire_index, int first, int last, int amp);
    pulse_t p;
    p.lane = lane;
    p.wire_index = wire_index;
    p.first = first;
    p.last = last;
    p.amp = amp;
    pulses.push_back(p);
  endfunction

  // ------------------------------------------------------------------
  // reference model and scoreboard

  typedef struct {
    int sf;
    int kind;
    int part;
    int r;
    int value;
  } model_op_t;

  tpg_model model;
  tpg_scoreboard sb;
  model_op_t ops[$];
  bit model_on = 1'b0;
  int sf0 = 0;
  int model_next = 0;
  bit quiet = 1'b0;
  bit dut_fresh = 1'b0;

  // latency rule: armed in a segment while prim_ready has been 1 since the segment began
  bit ready_held = 1'b0;
  int latency_checked = 0;
  int latency_max = -1;
  int latency_late = 0;
  int latency_run_max = 0;
  int latency_unjudged = 0;

  // current run of transfers at the east port, and the first strobe at or after its start
  int port_run = 0;
  int port_run_from = 0;

  function automatic void model_push_upto(int last);
    while (model_next <= last) begin
      for (int i = 0; i < ops.size(); ) begin
        if (ops[i].sf <= model_next) begin
          if (ops[i].sf < model_next)
            fail($sformatf("model operation for frame %0d came after that frame", ops[i].sf - sf0));
          if (ops[i].kind == OP_APPLY)
            model.apply();
          else
            model.write_reg(ops[i].part, ops[i].r, ops[i].value & 'hFFFF);
          ops.delete(i);
        end else
          i++;
      end
      if (!hist.exists(model_next)) begin
        fail($sformatf("frame %0d is no longer held for the model", model_next - sf0));
        model_next++;
        continue;
      end
      model.push_frame(hist[model_next].lanes);
      hist.delete(model_next);
      model_next++;
      sb.collect(model);
    end
  endfunction

  function automatic void queue_op(int sf, int kind, int part, int r, int value);
    model_op_t op;
    op.sf = sf;
    op.kind = kind;
    op.part = part;
    op.r = r;
    op.value = value;
    // the segment's first frame takes what came before it
    if (sf < sf0)
      op.sf = sf0;
    else if (sf < model_next)
      fail($sformatf("model operation for frame %0d queued after that frame was pushed", sf - sf0));
    ops.push_back(op);
  endfunction

  // lane pins change on the falling edge
  always @(negedge core_clk) begin
    cycle_t c;
    if (drv_strobe)
      last_sidx = drv_sidx;
    if (cycle_q.size() != 0) begin
      c = cycle_q.pop_front();
      smp_data = c.data;
      smp_valid = c.valid;
      smp_first = c.first;
      drv_strobe = c.strobe;
      drv_sidx = c.strobe ? c.sidx : drv_sidx;
      if (c.last && model_on && c.sf >= sf0)
        model_push_upto(c.sf);
    end else begin
      smp_data = '0;
      smp_valid = 4'h0;
      smp_first = 1'b0;
      drv_strobe = 1'b0;
    end
  end

  // ------------------------------------------------------------------
  // pass-through bus and east port ready

  logic [143:0] raw_d1;
  logic [143:0] raw_d2;
  int raw_count = 0;
  int ready_mode = 0;
  int ready_pct = 100;

  always @(negedge core_clk) begin
    for (int i = 0; i < 5; i++)
      raw_in[32 * i +: 32] = (i == 4) ? {16'h0, $urandom} : $urandom;
    case (ready_mode)
      0: prim_ready = 1'b1;
      1: prim_ready = 1'b0;
      default: prim_ready = ($urandom_range(99) < ready_pct);
    endcase
  end

  // ------------------------------------------------------------------
  // monitors

  logic [63:0] prim_prev_data;
  bit prim_prev_stall = 1'b0;
  int core_low = 0;
  int core_since = 100;
  int axi_low = 0;
  int axi_since = 100;
  int aw_taken = 0;
  int w_taken = 0;
  int ar_taken = 0;
  bit bvalid_prev = 1'b0;
  bit rvalid_prev = 1'b0;
  logic [31:0] rdata_prev;
  logic [1:0] bresp_prev;
  logic [1:0] rresp_prev;
  bit reset_seen = 1'b0;
  realtime last_core_rise = 0;
  longint prim_count = 0;

  always @(posedge core_clk) begin
    bit core_quiet;
    bit core_quiet_axi;
    bit axi_quiet;
    last_core_rise = $realtime;

    // pass-through: exactly two stages
    if (raw_count >= 2 && raw_out !== raw_d2)
      fail($sformatf("raw_out %h, expected %h", raw_out, raw_d2));
    raw_d2 = raw_d1;
    raw_d1 = raw_in;
    raw_count++;

    // reset windows with room for the synchronizers
    core_low = core_rst_n ? 0 : core_low + 1;
    core_since = core_rst_n ? core_since + 1 : 0;
    core_quiet = (core_low >= 4) || (core_rst_n && core_since < 3 && reset_seen);
    core_quiet_axi = (core_low >= 8) || (core_rst_n && core_since < 3 && reset_seen);
    if (core_rst_n && core_since > 30)
      reset_seen = 1'b1;

    // east port
    if (reset_seen && $isunknown({prim_valid, prim_data}))
      fail("prim_valid or prim_data unknown");
    if (core_quiet && prim_valid)
      fail("prim_valid high while the core is in reset");
    if (prim_prev_stall && core_rst_n && core_low == 0 && core_since > 4) begin
      if (!prim_valid)
        fail("prim_valid fell before prim_ready");
      else if (prim_data !== prim_prev_data)
        fail($sformatf("prim_data changed while stalled: %h to %h", prim_prev_data, prim_data));
    end
    prim_prev_stall = prim_valid && !prim_ready;
    prim_prev_data = prim_data;
    if (!prim_ready)
      ready_held = 1'b0;
    if (prim_valid && prim_ready && core_rst_n) begin
      if (port_run == 0)
        port_run_from = drv_strobe ? drv_sidx : last_sidx + 1;
      port_run++;
      prim_count++;
      if (sb != null)
        sb.observe(prim_data, (drv_strobe ? drv_sidx : last_sidx) - 60 * sf0, ready_held, port_run_from - 60 * sf0,
                   port_run);
      else if (quiet)
        fail($sformatf("primitive with no traffic: %s", tpg_scoreboard::describe(prim_data)));
    end else
      port_run = 0;

    // AXI side, on its own edges
    if (s_axi_aclk) begin
      axi_low = s_axi_aresetn ? 0 : axi_low + 1;
      axi_since = s_axi_aresetn ? axi_since + 1 : 0;
      axi_quiet = (axi_low >= 3) || (s_axi_aresetn && axi_since < 2);
      if (reset_seen && $isunknown({s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid}))
        fail("AXI handshake output unknown");
      if (axi_quiet && (s_axi_awready || s_axi_wready || s_axi_arready || s_axi_bvalid || s_axi_rvalid))
        fail($sformatf("AXI port active (AWREADY %b WREADY %b ARREADY %b BVALID %b RVALID %b), AXI reset low %0d, high %0d cycles",
                       s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid, axi_low, axi_since));
      if (core_quiet_axi && (s_axi_awready || s_axi_arready))
        fail($sformatf("AWREADY %b ARREADY %b with core_rst_n low %0d, high %0d cycles", s_axi_awready, s_axi_arready,
                       core_low, core_since));
      if (!s_axi_aresetn) begin
        aw_taken = 0;
        w_taken = 0;
        ar_taken = 0;
      end else begin
        if (s_axi_bvalid && (aw_taken == 0 || w_taken == 0))
          fail("BVALID with no write outstanding");
        if (s_axi_rvalid && ar_taken == 0)
          fail("RVALID with no read outstanding");
        if (s_axi_bvalid && s_axi_bready) begin
          aw_taken--;
          w_taken--;
        end
        if (s_axi_rvalid && s_axi_rready)
          ar_taken--;
        if (s_axi_awvalid && s_axi_awready)
          aw_taken++;
        if (s_axi_wvalid && s_axi_wready)
          w_taken++;
        if (s_axi_arvalid && s_axi_arready)
          ar_taken++;
        if (aw_taken > 1 || ar_taken > 1 || w_taken > 1)
          fail("a second request accepted before the response to the first");
      end
      if (bvalid_prev && s_axi_aresetn && axi_low == 0 && (!s_axi_bvalid || s_axi_bresp !== bresp_prev))
        fail("B channel changed before BREADY");
      if (rvalid_prev && s_axi_aresetn && axi_low == 0 &&
          (!s_axi_rvalid || s_axi_rdata !== rdata_prev || s_axi_rresp !== rresp_prev))
        fail("R channel changed before RREADY");
      bvalid_prev = s_axi_bvalid && !s_axi_bready;
      rvalid_prev = s_axi_rvalid && !s_axi_rready;
      bresp_prev = s_axi_bresp;
      rresp_prev = s_axi_rresp;
      rdata_prev = s_axi_rdata;
    end
  end

  // a synchronous clear moves prim_valid only with a clock edge
  always @(prim_valid)
    if (reset_seen && $realtime != last_core_rise)
      fail($sformatf("prim_valid changed at %0t, between core clock edges", $realtime));

`ifdef MERGE_PROBES
  // Each partition's marks at its hit port, after a core reset: the first is mark 0, each explicit mark is newer than
  // the last one, and a carried mark moves it on by one. The partition ports lie inside the top, so this check is
  // built only with the merge probes.
  logic [3:0][15:0] port_mark;
  logic [3:0] port_second;
  logic [3:0] port_valid;
  logic [3:0] port_ready;
  logic [3:0] port_last;
  logic [3:0] port_flag;
  logic [3:0][31:0] port_data;

  assign port_valid = {dut.u_part3.hit_valid, dut.u_part2.hit_valid, dut.u_part1.hit_valid, dut.u_part0.hit_valid};
  assign port_ready = {dut.u_part3.hit_ready, dut.u_part2.hit_ready, dut.u_part1.hit_ready, dut.u_part0.hit_ready};
  assign port_last = {dut.u_part3.hit_last, dut.u_part2.hit_last, dut.u_part1.hit_last, dut.u_part0.hit_last};
  assign port_flag = {dut.u_part3.hit_mark, dut.u_part2.hit_mark, dut.u_part1.hit_mark, dut.u_part0.hit_mark};
  assign port_data = {dut.u_part3.hit_data, dut.u_part2.hit_data, dut.u_part1.hit_data, dut.u_part0.hit_data};

  always @(posedge core_clk) begin
    if (!core_rst_n || test_mode || scan_en) begin
      port_mark <= {4{16'hFFFF}};
      port_second <= 4'b0000;
    end else begin
      for (int p = 0; p < 4; p++)
        if (port_valid[p] === 1'b1 && port_ready[p] === 1'b1) begin
          if (port_second[p]) begin
            port_second[p] <= 1'b0;
            if (port_flag[p])
              port_mark[p] <= port_mark[p] + 16'd1;
          end else if (!port_last[p]) begin
            port_second[p] <= 1'b1;
          end else if (port_flag[p]) begin
            if (port_data[p][15:0] - port_mark[p] == 16'd0 || port_data[p][15:0] - port_mark[p] >= 16'h8000)
              fail($sformatf("partition %0d sent mark %0d after mark %0d", p, port_data[p][15:0], port_mark[p]));
            port_mark[p] <= port_data[p][15:0];
          end
        end
    end
  end
`endif

  // ------------------------------------------------------------------
  // merge store probes

  // The drain reads a close sample as its entries arrive, ahead of the watermarks. These probes count the cycles in
  // which each hazard of that scheme is live, and check every drain read against the last write to its word.
  // They name nets inside the merge, which a netlist does not keep, so they are built only with MERGE_PROBES.
`ifdef MERGE_PROBES
  int merge_hold_slot = 0;
  int merge_hold_link = 0;
  int merge_buffered = 0;
  int merge_buffered_passed = 0;
  int merge_reopen = 0;
  int merge_ahead = 0;
  int merge_stalled = 0;
  int merge_edge_store = 0;
  int merge_edge_drop = 0;
  int merge_reuse = 0;
  int merge_reset_open = 0;
  bit merge_emptied = 1'b0;
  longint merge_freed_at [64];
  logic [15:0] merge_freed_sample [64];
  logic [63:0] merge_shadow [2][512];
  logic [63:0] merge_expect [$];
  bit merge_open_ahead = 1'b0;
  bit merge_idle = 1'b0;

  always @(posedge core_clk) begin
    logic [15:0] ahead;
    bit passed;
    bit open;
    bit buffered_late;

    // drain sample against the insert stage and the watermarks
    ahead = dut.u_merge.u_store.stage_sample - dut.u_merge.u_store.drain_sample;
    passed = &dut.u_merge.u_store.watermark_passed;
    open = dut.u_merge.u_store.drain_desc_valid;

    // The wanted word waits in a write buffer and is not written in this cycle, so a read issued now would reach
    // the SRAM ahead of the write.
    if (dut.u_merge.u_store.read_bank)
      buffered_late = dut.u_merge.query_match[1] &&
                      !(dut.u_merge.g_bank[1].u_bank.sram_write &&
                        dut.u_merge.g_bank[1].u_bank.sram_address == dut.u_merge.u_store.read_address);
    else
      buffered_late = dut.u_merge.query_match[0] &&
                      !(dut.u_merge.g_bank[0].u_bank.sram_write &&
                        dut.u_merge.g_bank[0].u_bank.sram_address == dut.u_merge.u_store.read_address);

    if (!core_rst_n) begin
      if (open && !passed && reset_seen)
        merge_reset_open++;
      merge_expect.delete();
      merge_emptied = 1'b0;
    end else begin
      // check the read that returns now, then queue the one issued now
      for (int b = 0; b < 2; b++)
        if (dut.u_merge.bank_data_valid[b]) begin
          if (merge_expect.size() == 0)
            fail($sformatf("merge SRAM %0d returned a word that no drain read asked for", b));
          else if (dut.u_merge.bank_data[b] !== merge_expect[0])
            fail($sformatf("merge SRAM %0d read %h, but the last write to that word was %h", b,
                           dut.u_merge.bank_data[b], merge_expect[0]));
          if (merge_expect.size() != 0)
            void'(merge_expect.pop_front());
        end
      if (dut.u_merge.u_store.read_valid)
        merge_expect.push_back(merge_shadow[dut.u_merge.u_store.read_bank][dut.u_merge.u_store.read_address]);
      if (dut.u_merge.u_store.write_valid)
        merge_shadow[dut.u_merge.u_store.write_bank][dut.u_merge.u_store.write_address] =
          dut.u_merge.u_store.write_data;

      // Watermarks pass a sample only after every entry of it has left its partition, so no entry may come for a
      // sample that the drain has left.
      if (dut.u_merge.u_store.stage_valid && ahead[15])
        fail($sformatf("merge: entry of close sample %0d after the drain moved on to %0d",
                       dut.u_merge.u_store.stage_sample, dut.u_merge.u_store.drain_sample));

      // With one wire tap every entry of sample D leaves its partition before the watermark of D-1, so none can
      // reach the drain sample.
      if (H == 0 && dut.u_merge.u_store.drain_hold)
        fail($sformatf("merge: entry of the drain sample %0d in the insert stage with one wire tap",
                       dut.u_merge.u_store.drain_sample));

      // case counts
      if (dut.u_merge.u_store.drain_hold && open && dut.u_merge.u_store.last_entry &&
          dut.u_merge.read_credit && !dut.u_merge.query_match[dut.u_merge.u_store.read_bank]) begin
        if (dut.u_merge.u_store.insert_desc_fill == 5'd16)
          merge_hold_link++;
        else
          merge_hold_slot++;
      end
      if (open && !passed && dut.u_merge.read_credit && buffered_late)
        merge_buffered++;
      if (open && passed && dut.u_merge.read_credit && buffered_late)
        merge_buffered_passed++;
      if (dut.u_merge.u_store.store && dut.u_merge.u_store.drain_hold && merge_emptied &&
          !dut.u_merge.u_store.insert_desc_valid)
        merge_reopen++;
      if (dut.u_merge.u_store.read_valid && !passed)
        merge_ahead++;
      if (open && !passed && !dut.u_merge.read_credit)
        merge_stalled++;
      if (open && dut.u_merge.u_store.store && ahead == 16'd63)
        merge_edge_store++;
      if (open && dut.u_merge.u_store.drop && ahead == 16'd64)
        merge_edge_drop++;
      if (dut.u_merge.u_store.store && !dut.u_merge.u_store.insert_desc_valid &&
          dut.u_merge.u_store.stage_sample == merge_freed_sample[dut.u_merge.u_store.insert_index] + 16'd64 &&
          cycle - merge_freed_at[dut.u_merge.u_store.insert_index] < 60)
        merge_reuse++;
      if (passed && dut.u_merge.u_store.drain_hold)
        fail($sformatf("merge: every watermark passed close sample %0d with an entry of it in the insert stage",
                       dut.u_merge.u_store.drain_sample));

      // the drain sample emptied and still held
      if (dut.u_merge.u_store.drain_advance)
        merge_emptied = 1'b0;
      else if (dut.u_merge.u_store.drain_emptied)
        merge_emptied = 1'b1;
      if (dut.u_merge.u_store.drain_emptied) begin
        merge_freed_at[dut.u_merge.u_store.drain_desc_index] = cycle;
        merge_freed_sample[dut.u_merge.u_store.drain_desc_index] = dut.u_merge.u_store.drain_sample;
      end
    end

    // states that the sequences wait for or check
    // The reset that waits for this state reaches the pin at the next falling edge, and the drain may read on in
    // the meantime, so the state also needs three unread entries left in the drain sample's last block or a later
    // block.
    merge_open_ahead = open && !passed &&
                       (dut.u_merge.u_store.drain_head != dut.u_merge.u_store.drain_tail ||
                        {1'b0, dut.u_merge.u_store.drain_index} + 5'd3 <= dut.u_merge.u_store.drain_fill);
    merge_idle = (&dut.u_merge.u_store.free_blocks) && (dut.u_merge.u_store.desc_valid == '0);
  end
`endif

  // ------------------------------------------------------------------
  // AXI master

  typedef struct {
    logic [1:0] resp;
    logic [31:0] data;
    bit aborted;
    bit aw_done;
    bit w_done;
    bit ar_done;
    bit done;
    longint start_cycle;
    longint hs_cycle;
    longint end_cycle;
    int hs_pos;
    int end_pos;
  } axi_result_t;

  int axi_epoch = 0;
  int response_hold = 0;

  // ------------------------------------------------------------------
  // registers

  int mirror [4][256];

  function automatic logic [15:0] preg(int part, int r);
    return PART_BASE + PART_STRIDE * part[15:0] + 16'(4 * r);
  endfunction

  function automatic logic [15:0] breg(int r);
    return BCAST_BASE + 16'(4 * r);
  endfunction

  function automatic bit is_g(int r);
    return r >= 'h48 && r <= 'h5F && (r - 'h48) / 4 <= H;
  endfunction

  // value read back after writing v to partition register r
  function automatic int read_value(int r, int v);
    if (r <= 'h3B || r == 'h40 || r == 'h41)
      return v & 'hFFFF;
    if (r == 'h42 || is_g(r))
      return (v & 'h800) ? ((v & 'hFFF) | 'hF000) : (v & 'hFFF);
    if (r == 'h43 || r == 'h44)
      return v & 'h7FFF;
    return 0;
  endfunction

  function automatic bit is_shadow(int r);
    return (r >= 'h40 && r <= 'h44) || is_g(r);
  endfunction

  function automatic void mirror_reset();
    foreach (mirror[p, r])
      mirror[p][r] = 0;
    for (int p = 0; p < 4; p++) begin
      mirror[p]['h43] = 'h7FFF;
      mirror[p]['h48] = 1024;
    end
  endfunction

  // first frame whose sample of a wire enters after the response; none may enter during the write
  function automatic int ped_frame(int wire_index, axi_result_t res);
    int sw = wire_slot(wire_index);
    int f = (res.end_pos < 0) ? 0 : res.end_pos / 120 - 1;
    while (2 * (f * 60 + sw) <= res.end_pos)
      f++;
    if (2 * ((f - 1) * 60 + sw) >= res.hs_pos)
      fail($sformatf("pedestal write of wire_index %0d overlaps that wire_index's sample (positions %0d..%0d)",
                     wire_index, res.hs_pos, res.end_pos));
    return f;
  endfunction

  // first frame whose start enters after the response; none may enter during the write
  function automatic int apply_frame(axi_result_t res);
    int f = (res.end_pos < 0) ? 0 : res.end_pos / 120 - 1;
    while (2 * (f * 60) <= res.end_pos)
      f++;
    if (2 * ((f - 1) * 60) >= res.hs_pos)
      fail($sformatf("APPLY write overlaps a frame start (positions %0d..%0d)", res.hs_pos, res.end_pos));
    return f;
  endfunction

  // ------------------------------------------------------------------
  // segments: one model from a start of the block to a reset or a flush

  bit traffic_stop = 1'b0;

  function automatic bit pulses_pending();
    foreach (pulses[i])
      if (pulses[i].last >= next_sf)
        return 1'b1;
    return 1'b0;
  endfunction

  // ------------------------------------------------------------------
  // stimulus helpers

  int ped_value [60];
  int lane_offset [4];
  bit axi_stop = 1'b0;

  // last random transfer, which may be accepted once a reset has ended
  logic [15:0] late_addr;
  bit late_write;
  axi_result_t late_res;
  int skip_addr = -1;

  // a register that a late write may have changed
  function automatic bit skipped(logic [15:0] addr);
    logic [15:0] skip;
    if (skip_addr < 0)
      return 1'b0;
    skip = 16'(skip_addr);
    if (addr == skip)
      return 1'b1;
    if (skip >= BCAST_BASE && skip < BCAST_BASE + PART_STRIDE && addr >= PART_BASE && addr < BCAST_BASE &&
        addr[9:0] == skip[9:0])
      return 1'b1;
    if ((skip == TOP_CTRL || (skip >= PART_BASE && skip[9:0] == 10'h1FC)) &&
        (addr == TOP_CTRL || (addr >= PART_BASE && addr[9:0] == 10'h1FC)))
      return 1'b1;
    return 1'b0;
  endfunction

  function automatic void set_baseline(int kind);
    foreach (baseline[l, w])
      baseline[l][w] = (kind == CFG_WORK) ? ped_value[w] + lane_offset[l] : 100;
  endfunction

  // ------------------------------------------------------------------
  // sequences, in a class so that the simulator compiles each task once
  // instead of expanding it at every call

  class testbench;

    // ----------------------------------------------------------------
    // lanes

    // queue one frame of 60 strobes, keeping the queue near the pins
    task automatic send_frame(frame_opts_t o, bit hold = 1'b1);
      frame_c fr;
      if (traffic_stop)
        return;
      fr = gen_frame(next_sf);
      hist[next_sf] = fr;
      if (hist.exists(next_sf - 400))
        hist.delete(next_sf - 400);
      for (int s = 0; s < 60; s++) begin
        cycle_t c;
        if (s == o.gap_slot)
          for (int g = 0; g < o.gap_len; g++) begin
            c.data = random64();
            c.valid = o.gap_valid;
            c.first = 1'b0;
            c.strobe = 1'b0;
            c.sidx = -1;
            c.sf = next_sf;
            c.last = 1'b0;
            cycle_q.push_back(c);
          end
        c.data = {fr.lanes[3][s], fr.lanes[2][s], fr.lanes[1][s], fr.lanes[0][s]};
        c.valid = (s == o.ovr_slot) ? o.ovr_valid : 4'hF;
        c.first = (s == o.first_slot);
        c.strobe = 1'b1;
        c.sidx = next_sf * 60 + s;
        c.sf = next_sf;
        c.last = (s == 59);
        cycle_q.push_back(c);
      end
      next_sf++;
      while (hold && cycle_q.size() > 100)
        @(negedge core_clk);
    endtask

    task automatic send_frames(int n);
      repeat (n)
        send_frame(plain());
    endtask

    task automatic send_idle(int n);
      cycle_t c;
      c.data = '0;
      c.valid = 4'h0;
      c.first = 1'b0;
      c.strobe = 1'b0;
      c.sidx = -1;
      c.sf = -1;
      c.last = 1'b0;
      repeat (n)
        cycle_q.push_back(c);
    endtask

    task automatic lanes_drain();
      while (cycle_q.size() != 0)
        @(negedge core_clk);
      @(negedge core_clk);
    endtask

    // wait until the sample (sf, slot) is at the pins
    task automatic wait_slot(int sf, int slot);
      do
        @(posedge core_clk);
      while (!(drv_strobe && drv_sidx >= sf * 60 + slot));
    endtask

    task automatic axi_drive_point();
      do
        @(posedge s_axi_aclk);
      while (!drive_aresetn);
      @(negedge core_clk);
    endtask

    // ----------------------------------------------------------------
    // AXI master

    // the falling edge on which a transfer started now would drive its first beat
    task automatic sync_drive_point();
      @(posedge s_axi_aclk);
      @(negedge core_clk);
    endtask

    task automatic axi_write(input logic [15:0] addr, input logic [31:0] data, input logic [3:0] strb,
                             output axi_result_t res, input int w_delay = 0, input int timeout = 300);
      int epoch;
      int hold;
      int n = 0;
      res = '{default: '0};
      axi_drive_point();
      epoch = axi_epoch;
      res.start_cycle = cycle;
      hold = $urandom_range(response_hold);
      drive_awvalid = 1'b1;
      drive_awaddr = addr;
      drive_wdata = data;
      drive_wstrb = strb;
      drive_wvalid = (w_delay == 0);
      drive_bready = (hold == 0);
      if (epoch != axi_epoch || !drive_aresetn) begin
        axi_master_idle();
        res.aborted = 1'b1;
        return;
      end
      while (!res.done) begin
        @(posedge s_axi_aclk);
        if (epoch != axi_epoch || !drive_aresetn) begin
          res.aborted = 1'b1;
          return;
        end
        n++;
        if (s_axi_awvalid && s_axi_awready)
          res.aw_done = 1'b1;
        if (s_axi_wvalid && s_axi_wready)
          res.w_done = 1'b1;
        if (s_axi_bvalid && s_axi_bready) begin
          if (res.hs_cycle == 0)
            fail($sformatf("B response to %h before its AW and W were accepted", addr));
          res.resp = s_axi_bresp;
          res.end_cycle = cycle;
          res.end_pos = pin_pos();
          res.done = 1'b1;
        end
        if (res.aw_done && res.w_done && res.hs_cycle == 0) begin
          res.hs_cycle = cycle;
          res.hs_pos = pin_pos();
        end
        if (n > timeout) begin
          fail($sformatf("AXI write to %h timed out (aw %0d w %0d)", addr, res.aw_done, res.w_done));
          res.aborted = 1'b1;
          drive_awvalid = 1'b0;
          drive_wvalid = 1'b0;
          return;
        end
        @(negedge core_clk);
        if (epoch != axi_epoch || !drive_aresetn) begin
          res.aborted = 1'b1;
          return;
        end
        if (res.aw_done)
          drive_awvalid = 1'b0;
        if (res.w_done)
          drive_wvalid = 1'b0;
        else if (n >= w_delay)
          drive_wvalid = 1'b1;
        if (res.done)
          drive_bready = 1'b0;
        else if (s_axi_bvalid && !s_axi_bready) begin
          hold--;
          drive_bready = (hold <= 0);
        end
      end
    endtask

    task automatic axi_read(input logic [15:0] addr, output axi_result_t res, input int timeout = 300);
      int epoch;
      int hold;
      int n = 0;
      res = '{default: '0};
      axi_drive_point();
      epoch = axi_epoch;
      res.start_cycle = cycle;
      hold = $urandom_range(response_hold);
      drive_arvalid = 1'b1;
      drive_araddr = addr;
      drive_rready = (hold == 0);
      if (epoch != axi_epoch || !drive_aresetn) begin
        axi_master_idle();
        res.aborted = 1'b1;
        return;
      end
      while (!res.done) begin
        @(posedge s_axi_aclk);
        if (epoch != axi_epoch || !drive_aresetn) begin
          res.aborted = 1'b1;
          return;
        end
        n++;
        if (s_axi_rvalid && s_axi_rready) begin
          if (res.hs_cycle == 0)
            fail($sformatf("R response to %h before its AR was accepted", addr));
          res.resp = s_axi_rresp;
          res.data = s_axi_rdata;
          res.end_cycle = cycle;
          res.end_pos = pin_pos();
          res.done = 1'b1;
        end
        if (s_axi_arvalid && s_axi_arready && res.hs_cycle == 0) begin
          res.ar_done = 1'b1;
          res.hs_cycle = cycle;
          res.hs_pos = pin_pos();
        end
        if (n > timeout) begin
          fail($sformatf("AXI read of %h timed out", addr));
          res.aborted = 1'b1;
          drive_arvalid = 1'b0;
          return;
        end
        @(negedge core_clk);
        if (epoch != axi_epoch || !drive_aresetn) begin
          res.aborted = 1'b1;
          return;
        end
        if (res.ar_done)
          drive_arvalid = 1'b0;
        if (res.done)
          drive_rready = 1'b0;
        else if (s_axi_rvalid && !s_axi_rready) begin
          hold--;
          drive_rready = (hold <= 0);
        end
      end
    endtask

    // ----------------------------------------------------------------
    // resets

    task automatic axi_reset_assert();
      drive_aresetn = 1'b0;
      axi_epoch++;
      axi_master_idle();
    endtask


    task automatic axi_master_idle();
      drive_awvalid = 1'b0;
      drive_wvalid = 1'b0;
      drive_arvalid = 1'b0;
      drive_bready = 1'b0;
      drive_rready = 1'b0;
    endtask

    // hold core_rst_n low for exactly n core cycles
    task automatic core_reset(int n);
      @(negedge core_clk);
      drive_core_rst_n = 1'b0;
      repeat (n)
        @(negedge core_clk);
      drive_core_rst_n = 1'b1;
      dut_fresh = 1'b1;
    endtask

    // hold s_axi_aresetn low for exactly n AXI cycles
    task automatic axi_reset(int n);
      @(posedge s_axi_aclk);
      @(negedge core_clk);
      axi_reset_assert();
      repeat (n)
        @(posedge s_axi_aclk);
      @(negedge core_clk);
      drive_aresetn = 1'b1;
    endtask

    task automatic reset_both(int core_cycles, int axi_cycles);
      @(posedge s_axi_aclk);
      @(negedge core_clk);
      drive_core_rst_n = 1'b0;
      axi_reset_assert();
      fork
        begin
          repeat (core_cycles)
            @(negedge core_clk);
          drive_core_rst_n = 1'b1;
          dut_fresh = 1'b1;
        end
        begin
          repeat (axi_cycles)
            @(posedge s_axi_aclk);
          @(negedge core_clk);
          drive_aresetn = 1'b1;
        end
      join
    endtask

    // ----------------------------------------------------------------
    // register access

    task automatic reg_write(logic [15:0] addr, logic [31:0] data, output axi_result_t res);
      axi_write(addr, data, 4'hF, res);
      if (res.aborted || res.resp != OKAY)
        fail($sformatf("write %h to %h: response %0d aborted %0d", data, addr, res.resp, res.aborted));
    endtask

    task automatic reg_read(logic [15:0] addr, output logic [31:0] data);
      axi_result_t res;
      axi_read(addr, res);
      if (res.aborted || res.resp != OKAY)
        fail($sformatf("read of %h: response %0d aborted %0d", addr, res.resp, res.aborted));
      data = res.data;
    endtask

    task automatic reg_expect(logic [15:0] addr, logic [31:0] want, string what);
      logic [31:0] got;
      if (skipped(addr)) begin
        note($sformatf("%s not checked, a late write reached it", what));
        return;
      end
      reg_read(addr, got);
      if (got !== want)
        fail($sformatf("%s (%h) reads %h, expected %h", what, addr, got, want));
    endtask

    // partition register write, mirrored into the model; part -1 broadcasts
    task automatic cfg_write(int part, int r, int value);
      axi_result_t res;
      int first = (part < 0) ? 0 : part;
      int last = (part < 0) ? 3 : part;
      reg_write((part < 0) ? breg(r) : preg(part, r), 32'(value), res);
      for (int p = first; p <= last; p++) begin
        if (r == 'h60 || r == 'h7F)
          mirror[p][r] = 0;
        else
          mirror[p][r] = read_value(r, value);
        if (model_on) begin
          if (r <= 'h3B)
            queue_op(ped_frame(r, res), OP_WRITE, p, r, value);
          else if (r == 'h7F)
            queue_op(apply_frame(res), OP_WRITE, p, r, value);
          else if (is_shadow(r))
            queue_op(model_next, OP_WRITE, p, r, value);
        end
      end
    endtask

    // CTRL APPLY, mirrored into the model
    task automatic ctrl_apply();
      axi_result_t res;
      reg_write(TOP_CTRL, 32'h1, res);
      if (model_on)
        queue_op(apply_frame(res), OP_APPLY, 0, 0, 0);
    endtask

    task automatic check_part_regs(int part, string what);
      int regs[$] = '{'h40, 'h41, 'h42, 'h43, 'h44};
      for (int d = 0; d <= H; d++)
        for (int t = 0; t < 4; t++)
          regs.push_back('h48 + 4 * d + t);
      for (int i = 0; i < 4; i++)
        regs.push_back($urandom_range(59));
      foreach (regs[i])
        reg_expect(preg(part, regs[i]), 32'(mirror[part][regs[i]]),
                   $sformatf("%s: partition %0d register %h", what, part, regs[i]));
    endtask

    // every register at its reset value
    task automatic check_reset_values(string what);
      mirror_reset();
      reg_expect(TOP_ID, {16'h0, ID_VALUE}, {what, ": ID"});
      reg_expect(TOP_CTRL, 0, {what, ": CTRL"});
      reg_expect(TOP_FRAME, 0, {what, ": FRAME"});
      reg_expect(TOP_MISMATCH, 0, {what, ": MISMATCH"});
      reg_expect(TOP_REALIGN, 0, {what, ": REALIGN"});
      reg_expect(TOP_MERGEDROP, 0, {what, ": MERGEDROP"});
      reg_expect(TOP_MERGELEVEL, 0, {what, ": MERGELEVEL"});
      for (int p = 0; p < 4; p++) begin
        check_part_regs(p, what);
        reg_expect(preg(p, 'h60), 0, $sformatf("%s: HITDROP %0d", what, p));
        reg_expect(preg(p, 'h7F), 0, $sformatf("%s: APPLY %0d", what, p));
      end
    endtask

    task automatic check_counters_zero(string what);
      reg_expect(TOP_MISMATCH, 0, {what, ": MISMATCH"});
      reg_expect(TOP_REALIGN, 0, {what, ": REALIGN"});
      reg_expect(TOP_MERGEDROP, 0, {what, ": MERGEDROP"});
      reg_expect(TOP_MERGELEVEL, 0, {what, ": MERGELEVEL"});
      for (int p = 0; p < 4; p++)
        reg_expect(preg(p, 'h60), 0, $sformatf("%s: HITDROP %0d", what, p));
    endtask

    task automatic read_drops(output int total);
      logic [31:0] v;
      total = 0;
      for (int p = 0; p < 4; p++) begin
        reg_read(preg(p, 'h60), v);
        total += v[15:0];
      end
      reg_read(TOP_MERGEDROP, v);
      total += v[15:0];
    endtask

    // ----------------------------------------------------------------
    // segments

    task automatic wait_ready(string what);
      axi_result_t res;
      axi_read(TOP_ID, res);
      if (res.aborted || res.resp != OKAY || res.data !== {16'h0, ID_VALUE})
        fail($sformatf("%s: first read of ID gave %h response %0d", what, res.data, res.resp));
    endtask

    task automatic configure(int kind);
      if (kind == CFG_IDENT) begin
        cfg_write(-1, 'h43, IDENT_TH);
        cfg_write(-1, 'h44, IDENT_TL);
      end else begin
        configure_peds();
        for (int p = 0; p < 4; p++) begin
          cfg_write(p, 'h40, 3277 + 300 * p);
          cfg_write(p, 'h41, -1638 + 100 * p);
          cfg_write(p, 'h42, 102 - 40 * p);
          cfg_write(p, 'h48, 600 - 20 * p);
          cfg_write(p, 'h49, 200);
          cfg_write(p, 'h4A, 100 + 10 * p);
          cfg_write(p, 'h4B, -50);
          if (H >= 1) begin
            cfg_write(p, 'h4C, 150);
            cfg_write(p, 'h4D, 60 - 10 * p);
            cfg_write(p, 'h4F, -20);
          end
          if (H >= 2)
            cfg_write(p, 'h50, 40);
        end
        cfg_write(-1, 'h43, 400);
        cfg_write(-1, 'h44, 150);
      end
      ctrl_apply();
    endtask

    task automatic start_segment(string what, int kind);
      traffic_stop = 1'b0;
      lanes_drain();
      if (!dut_fresh) begin
        core_reset(20);
        wait_ready("before a new model");
        mirror_reset();
      end
      dut_fresh = 1'b0;
      model = new();
      model.reset();
      sb = new(what);
      ready_held = (ready_mode == 0);
      ops.delete();
      sf0 = next_sf;
      model_next = next_sf;
      model_on = 1'b1;
      quiet = 1'b0;
      configure(kind);
      note($sformatf("%s: model started at stream frame %0d", what, sf0));
    endtask

    task automatic random_traffic(int frames, int rate_pct, int amp_lo, int amp_hi, int len_max);
      repeat (frames) begin
        if (traffic_stop)
          break;
        for (int l = 0; l < 4; l++)
          for (int k = 0; k < 3; k++)
            if ($urandom_range(99) < rate_pct / (k + 1))
              add_pulse(l, $urandom_range(59), next_sf, next_sf + $urandom_range(len_max - 1),
                        $urandom_range(amp_hi, amp_lo));
        send_frame(plain());
      end
    endtask

    // quiet frames until the model has released everything, then the block's latency
    task automatic flush();
      int last_count = -1;
      int stable = 0;
      int guard = 0;
      while (pulses_pending())
        send_frame(plain());
      while ((stable < 3 || sb.max_expected_close + 9 > next_sf - sf0) && guard < 40) begin
        send_frame(plain());
        lanes_drain();
        stable = (sb.expected_count == last_count) ? stable + 1 : 0;
        last_count = sb.expected_count;
        guard++;
      end
      send_frames(10);
      lanes_drain();
      repeat (60)
        @(negedge core_clk);
    endtask

    int sb_missing[4];
    int sb_expected;

    // compare the segment after a flush; returns the primitives missing at the port
    task automatic end_segment(bit allow_drops, output int missing);
      int horizon = next_sf - 1 - sf0 - 9;
      if (sb.max_expected_close > horizon)
        fail($sformatf("flush too short: model closes at %0d, horizon %0d", sb.max_expected_close, horizon));
      errors += sb.finish(horizon, allow_drops, missing);
      sb_missing = sb.missing_in;
      sb_expected = sb.expected_count;
      note($sformatf("%s: %0d primitives from the model, %0d at the port, %0d missing",
                     sb.name, sb.expected_count, sb.observed_count, missing));
      latency_result(missing == 0, "dropped primitives");
      if (ops.size() != 0)
        fail($sformatf("%s: %0d model operations never reached a frame", sb.name, ops.size()));
      sb = null;
      model_on = 1'b0;
    endtask

    // Judge the latency rule where no primitive was dropped, and count what it checked
    function automatic void latency_result(bit judged, string why_not);
      string held = ready_held ? "prim_ready held at 1" : "checked until prim_ready first fell";
      if (!judged) begin
        latency_unjudged += sb.latency_checked;
        note($sformatf("%s: latency not judged because of %s (%0d primitives left with prim_ready at 1)", sb.name,
                       why_not, sb.latency_checked));
        return;
      end
      latency_checked += sb.latency_checked;
      latency_late += sb.latency_late;
      if (sb.latency_max > latency_max)
        latency_max = sb.latency_max;
      if (sb.latency_run_max > latency_run_max)
        latency_run_max = sb.latency_run_max;
      note({$sformatf("%s: latency checked on %0d primitives (%s), %0d after their deadline, ", sb.name,
                      sb.latency_checked, held, sb.latency_late),
            $sformatf("largest %0d strobes, longest full-rate run %0d cycles", sb.latency_max, sb.latency_run_max)});
      errors += sb.judge_latency();
    endfunction

    // a segment cut by a core reset: what left must be true, nothing more
    task automatic end_segment_cut();
      int missing;
      // quiet frames to the model alone, so it releases what the block had finished
      for (int i = 0; i < 12; i++) begin
        frame_c fr = gen_frame(-1000);
        model.push_frame(fr.lanes);
        sb.collect(model);
      end
      errors += sb.finish(-1000000, 1'b1, missing);
      note($sformatf("%s: cut by reset, %0d primitives left the port, all from the model",
                     sb.name, sb.observed_count));
      latency_result(1'b0, "a core reset, which clears the drop counters");
      ops.delete();
      sb = null;
      model_on = 1'b0;
    endtask

    task automatic configure_peds();
      for (int w = 0; w < 60; w++)
        cfg_write(-1, w, ped_value[w]);
    endtask

    // ----------------------------------------------------------------
    // stimulus

    // random transfers anywhere in the map; nothing is checked but completion
    task automatic random_axi(int count);
      for (int i = 0; i < count && !axi_stop; i++) begin
        axi_result_t res;
        logic [15:0] addr;
        case ($urandom_range(4))
          0: addr = 16'(4 * $urandom_range(9));
          1: addr = preg($urandom_range(3), $urandom_range(255));
          2: addr = breg($urandom_range(127));
          3: addr = 16'($urandom_range(16'hFFFF)) & 16'hFFFC;
          default: addr = preg($urandom_range(3), 'h40 + $urandom_range(15));
        endcase
        late_addr = addr;
        late_write = $urandom_range(1);
        if (late_write)
          axi_write(addr, $urandom, ($urandom_range(5) == 0) ? 4'($urandom) : 4'hF, res);
        else
          axi_read(addr, res);
        late_res = res;
        if (!late_write && res.done && res.resp == SLVERR && res.data != 0)
          fail($sformatf("SLVERR read of %h returned data %h", addr, res.data));
      end
    endtask

    // junk on the lanes: valid mismatches, stray frame starts, pauses
    task automatic random_lanes(int frames);
      for (int i = 0; i < frames && !traffic_stop; i++) begin
        frame_opts_t o = plain();
        if ($urandom_range(2) == 0) begin
          o.gap_slot = $urandom_range(59);
          o.gap_len = $urandom_range(4, 1);
          o.gap_valid = 4'($urandom_range(15)) & 4'hE;
        end
        if ($urandom_range(2) == 0) begin
          o.ovr_slot = $urandom_range(59);
          o.ovr_valid = 4'($urandom_range(15)) | 4'h1;
        end
        if ($urandom_range(3) == 0)
          o.first_slot = $urandom_range(59);
        for (int l = 0; l < 4; l++)
          add_pulse(l, $urandom_range(59), next_sf, next_sf + $urandom_range(6), $urandom_range(40000, 300));
        send_frame(o);
      end
    endtask

    // random lanes, AXI and east port until a reset thread stops them
    task automatic random_state(int frames, int transfers);
      ready_mode = 2;
      ready_pct = 60;
      response_hold = 3;
      fork
        random_lanes(frames);
        random_axi(transfers);
      join
      response_hold = 0;
    endtask

    // stop the lanes at the next falling edge; they stay idle until the next segment
    task automatic lanes_stop();
      traffic_stop = 1'b1;
      cycle_q.delete();
      @(negedge core_clk);
      cycle_q.delete();
    endtask

    // the partition registers against the mirror, allowing one write that may have landed
    task automatic check_config_kept(string what, int part, int r, int other);
      logic [31:0] v;
      for (int p = 0; p < 4; p++)
        if (p != part)
          check_part_regs(p, what);
      reg_read(preg(part, r), v);
      if (v != mirror[part][r] && (other < 0 || v != other))
        fail($sformatf("%s: partition %0d register %h reads %h, expected %h%s", what, part, r, v, mirror[part][r],
                       (other < 0) ? "" : $sformatf(" or %h", other)));
      mirror[part][r] = v;
      if (model_on)
        queue_op(model_next, OP_WRITE, part, r, v);
      check_part_regs(part, what);
    endtask

    task automatic expect_no_drops(string what);
      logic [31:0] v;
      string counts = "";
      int total = 0;
      for (int p = 0; p < 4; p++) begin
        reg_read(preg(p, 'h60), v);
        counts = {counts, $sformatf("HITDROP%0d %0d, ", p, v[15:0])};
        total += v[15:0];
      end
      reg_read(TOP_MERGEDROP, v);
      total += v[15:0];
      if (total != 0)
        fail($sformatf("%s: %0d primitives counted as dropped (%sMERGEDROP %0d)", what, total, counts, v[15:0]));
    endtask

    // ----------------------------------------------------------------
    // workload: all lanes every cycle, random hits, configured coefficients

    task automatic test_workload();
      int frames = 300;
      int missing;
      axi_result_t first_read;
      axi_result_t last_read;
      real figure;
      void'($value$plusargs("frames=%d", frames));
      noise_amp = 25;
      set_baseline(CFG_WORK);
      start_segment("workload", CFG_WORK);
      note($sformatf("%0d frames of traffic", frames));
      fork
        random_traffic(frames, 45, 500, 6000, 10);
        begin
          wait_slot(sf0 + 4, 20);
          axi_read(TOP_FRAME, first_read);
          wait_slot(sf0 + frames - 4, 20);
          axi_read(TOP_FRAME, last_read);
        end
      join

      // throughput over whole frames between the two reads
      if (first_read.resp != OKAY || last_read.resp != OKAY || last_read.hs_cycle <= first_read.hs_cycle)
        fail("FRAME reads for the throughput figure failed");
      else begin
        figure = 240.0 * real'((last_read.data[15:0] - first_read.data[15:0]) & 16'hFFFF) /
                 real'(last_read.hs_cycle - first_read.hs_cycle);
        note($sformatf("FRAME %0d at cycle %0d, %0d at cycle %0d", first_read.data[15:0], first_read.hs_cycle,
                       last_read.data[15:0], last_read.hs_cycle));
        $display("FIGURE samples_per_cycle %0.4f", figure);
        if (figure < 4.0)
          fail($sformatf("throughput %0.4f samples per cycle, below 4", figure));
      end

      flush();
      end_segment(1'b0, missing);
      check_counters_zero("after the workload");
    endtask

    // ----------------------------------------------------------------
    // each reset alone in mid-traffic, then an access in the first cycle after it

    task automatic test_reset_mid();
      int missing;
      axi_result_t res;
      axi_result_t cut;
      noise_amp = 20;
      set_baseline(CFG_IDENT);

      // core reset alone
      start_segment("before core reset", CFG_IDENT);
      random_traffic(12, 70, 500, 3000, 8);
      wait_slot(next_sf - 1, 25);
      note("core reset in mid-frame for 40 cycles, lanes stop");
      fork
        lanes_stop();
        core_reset(40);
      join
      quiet = 1'b1;
      axi_read(TOP_ID, res);
      if (res.resp != OKAY || res.data !== {16'h0, ID_VALUE})
        fail($sformatf("first access after core reset: response %0d data %h", res.resp, res.data));
      note($sformatf("first access after core reset waited %0d cycles", res.end_cycle - res.start_cycle));
      end_segment_cut();
      check_reset_values("after core reset");

      // AXI reset alone; the core keeps running on the same model
      start_segment("across AXI reset", CFG_IDENT);
      random_traffic(6, 70, 500, 3000, 8);
      note("AXI reset for 30 cycles with a read in flight");
      fork
        axi_read(preg(1, 'h44), cut);
        begin
          sync_drive_point();
          repeat (3)
            @(negedge core_clk);
          axi_reset_assert();
          repeat (30)
            @(posedge s_axi_aclk);
          @(negedge core_clk);
          drive_aresetn = 1'b1;
        end
        random_traffic(2, 70, 500, 3000, 8);
      join
      axi_read(preg(2, 'h43), res);
      if (res.resp != OKAY || res.data != mirror[2]['h43])
        fail($sformatf("first access after AXI reset: response %0d data %h", res.resp, res.data));
      note($sformatf("first access after AXI reset took %0d cycles", res.end_cycle - res.start_cycle));
      random_traffic(6, 70, 500, 3000, 8);
      for (int p = 0; p < 4; p++)
        check_part_regs(p, "after AXI reset");
      flush();
      end_segment(1'b0, missing);
      check_counters_zero("after the resets");
    endtask

    // ----------------------------------------------------------------
    // minimum-length resets from a random state

    // a random write let through after the reset changes one register
    task automatic late_check(longint released);
      axi_stop = 1'b0;
      skip_addr = -1;
      if (late_write && late_res.done && late_res.resp == OKAY && late_res.hs_cycle >= released) begin
        skip_addr = late_addr;
        note($sformatf("random write to %h was accepted after the reset", late_addr));
      end
    endtask

    task automatic test_reset_min();
      int missing;
      axi_result_t res;
      longint released;
      noise_amp = 20;

      // core reset alone
      note("random state, then core reset for 16 cycles");
      fork
        random_state(20, 200);
        begin
          repeat ($urandom_range(900, 300))
            @(negedge core_clk);
          axi_stop = 1'b1;
          fork
            lanes_stop();
            core_reset(16);
          join
          released = cycle;
        end
      join
      late_check(released);
      ready_mode = 0;
      quiet = 1'b1;
      check_reset_values("after a 16-cycle core reset");
      skip_addr = -1;

      // AXI reset alone with traffic and transfers going on
      set_baseline(CFG_IDENT);
      start_segment("around an 8-cycle AXI reset", CFG_IDENT);
      random_traffic(4, 70, 500, 3000, 8);
      begin
        int part = $urandom_range(3);
        int r = 'h40 + $urandom_range(2);
        int value = $urandom_range(16'hFFFF);
        int landed;
        fork
          random_traffic(4, 70, 500, 3000, 8);
          axi_write(preg(part, r), value, 4'hF, res);
          begin
            sync_drive_point();
            repeat ($urandom_range(12))
              @(negedge core_clk);
            note("AXI reset for 8 cycles");
            axi_reset_assert();
            repeat (8)
              @(posedge s_axi_aclk);
            @(negedge core_clk);
            drive_aresetn = 1'b1;
          end
        join
        landed = (res.done || (res.aw_done && res.w_done)) ? read_value(r, value) : -1;
        if (res.done)
          mirror[part][r] = read_value(r, value);
        note($sformatf("write cut: done %0d aw %0d w %0d", res.done, res.aw_done, res.w_done));
        check_config_kept("after an 8-cycle AXI reset", part, r, landed);
      end
      random_traffic(4, 70, 500, 3000, 8);
      flush();
      end_segment(1'b0, missing);
      check_counters_zero("after the AXI reset");

      // both together
      note("random state, then both resets at their minimum together");
      fork
        random_state(20, 200);
        begin
          repeat ($urandom_range(900, 300))
            @(negedge core_clk);
          axi_stop = 1'b1;
          fork
            lanes_stop();
            reset_both(16, 8);
          join
          released = cycle;
        end
      join
      late_check(released);
      ready_mode = 0;
      check_reset_values("after both resets");
      skip_addr = -1;
      start_segment("after both resets", CFG_IDENT);
      random_traffic(8, 70, 500, 3000, 8);
      flush();
      end_segment(1'b0, missing);
      check_counters_zero("after both resets");
    endtask

    // ----------------------------------------------------------------
    // a reset in every cycle of a transfer

    // AXI reset at cycle k of a write; only a write whose AW and W completed may land
    task automatic axi_reset_write_sweep(int mode, int span);
      for (int k = 0; k <= span; k++) begin
        axi_result_t res;
        int part = k % 4;
        int old_value = 'hA5A5;
        int new_value = 'h5A5A;
        logic [31:0] v;
        cfg_write(part, 'h40, old_value);
        fork
          axi_write(preg(part, 'h40), new_value, 4'hF, res, mode ? 2 : 0);
          begin
            sync_drive_point();
            repeat (k)
              @(negedge core_clk);
            axi_reset_assert();
            repeat (8)
              @(posedge s_axi_aclk);
            @(negedge core_clk);
            drive_aresetn = 1'b1;
          end
        join
        reg_read(preg(part, 'h40), v);
        note($sformatf("AXI reset at cycle %0d of a write: AW %0d W %0d B %0d, A1 %h", k, res.aw_done, res.w_done,
                       res.done, v));
        if (res.done ? v != new_value :
            (res.aw_done && res.w_done) ? (v != old_value && v != new_value) : v != old_value)
          fail($sformatf("AXI reset at cycle %0d of a write (W delay %0d): A1 reads %h (done %0d aw %0d w %0d)",
                         k, mode ? 2 : 0, v, res.done, res.aw_done, res.w_done));
        mirror[part]['h40] = v;
        reg_expect(preg(part, 'h41), mirror[part]['h41], "A2 beside the cut write");
      end
    endtask

    // AXI reset at cycle k of a read; the next read must not see the old response
    task automatic axi_reset_read_sweep(int span);
      cfg_write(2, 'h43, 'h1111);
      cfg_write(2, 'h44, 'h2222);
      for (int k = 0; k <= span; k++) begin
        axi_result_t res;
        fork
          axi_read(preg(2, 'h43), res);
          begin
            sync_drive_point();
            repeat (k)
              @(negedge core_clk);
            axi_reset_assert();
            repeat (8)
              @(posedge s_axi_aclk);
            @(negedge core_clk);
            drive_aresetn = 1'b1;
          end
        join
        note($sformatf("AXI reset at cycle %0d of a read: AR %0d R %0d", k, res.ar_done, res.done));
        if (res.done && res.data != 'h1111)
          fail($sformatf("read completed before AXI reset at cycle %0d gave %h", k, res.data));
        reg_expect(preg(2, 'h44), 'h2222, $sformatf("read after AXI reset at cycle %0d of a read", k));
      end
    endtask

    // core reset at cycle k of a read or a write: OKAY with true data, or SLVERR with 0
    task automatic core_reset_sweep(bit write, int span, output int cut);
      cut = 0;
      for (int k = -4; k <= span; k++) begin
        axi_result_t res;
        longint asserted;
        longint released;
        logic [31:0] v;
        int phase;
        cfg_write(3, 'h43, 'h1234);
        // a negative k starts the reset ahead of the transfer
        fork
          begin
            repeat (-k)
              @(negedge core_clk);
            if (write)
              axi_write(preg(3, 'h43), 'h2345, 4'hF, res);
            else
              axi_read(preg(3, 'h43), res);
          end
          begin
            sync_drive_point();
            repeat (k)
              @(negedge core_clk);
            drive_core_rst_n = 1'b0;
            asserted = cycle;
            repeat (16)
              @(negedge core_clk);
            drive_core_rst_n = 1'b1;
            released = cycle;
          end
        join
        // recover the port with an AXI reset when the response never came
        if (!res.done)
          axi_reset(8);

        // where the request was accepted: before the reset, while it crossed the synchronizer, after it
        phase = (res.hs_cycle < asserted) ? 0 : (res.hs_cycle <= asserted + 4) ? 1 : (res.hs_cycle > released + 2) ? 3 : 2;
        reg_read(preg(3, 'h43), v);
        note($sformatf("core reset at cycle %0d of a %s: accepted %0d cycles after the reset edge, response %0d, data %h, TH %h",
                       k, write ? "write" : "read", res.hs_cycle - asserted, res.resp, res.data, v));
        if (!res.done)
          fail($sformatf("core reset at cycle %0d: transfer did not complete", k));
        else if (phase == 2)
          fail($sformatf("core reset at cycle %0d: request accepted during the reset (cycle %0d)", k, res.hs_cycle));
        else if (res.resp == SLVERR) begin
          cut++;
          if (phase == 3)
            fail($sformatf("core reset at cycle %0d: SLVERR for a request accepted after the reset", k));
          if (!write && res.data != 0)
            fail($sformatf("core reset at cycle %0d: SLVERR read returned %h", k, res.data));
          if (v != 'h7FFF)
            fail($sformatf("core reset at cycle %0d: TH reads %h after a cut transfer", k, v));
        end else if (res.resp != OKAY)
          fail($sformatf("core reset at cycle %0d: response %0d", k, res.resp));
        else if (phase == 3) begin
          if (!write && res.data != 'h7FFF)
            fail($sformatf("core reset at cycle %0d: read after the reset gave %h", k, res.data));
          if (v != (write ? 'h2345 : 'h7FFF))
            fail($sformatf("core reset at cycle %0d: TH reads %h after a transfer accepted after the reset", k, v));
        end else begin
          if (!write && res.data != 'h1234 && res.data != 'h7FFF)
            fail($sformatf("core reset at cycle %0d: read gave %h", k, res.data));
          if (v != 'h7FFF && !(write && v == 'h2345))
            fail($sformatf("core reset at cycle %0d: TH reads %h afterwards", k, v));
        end
      end
      mirror_reset();
    endtask

    task automatic test_reset_sweep();
      axi_result_t res;
      int span;
      int cut;

      // length of an undisturbed write and read, in core cycles
      axi_write(preg(0, 'h40), 0, 4'hF, res);
      span = int'(res.end_cycle - res.start_cycle);
      axi_read(preg(0, 'h40), res);
      note($sformatf("a write takes %0d core cycles, a read %0d", span, res.end_cycle - res.start_cycle));
      if (res.end_cycle - res.start_cycle > span)
        span = int'(res.end_cycle - res.start_cycle);
      span += 6;

      note("AXI reset in every cycle of a write, AW and W together");
      axi_reset_write_sweep(0, span);
      note("AXI reset in every cycle of a write, W two cycles behind AW");
      axi_reset_write_sweep(1, span + 4);
      note("AXI reset in every cycle of a read");
      axi_reset_read_sweep(span);

      note("core reset in every cycle of a read");
      core_reset_sweep(1'b0, span, cut);
      note($sformatf("%0d reads cut with SLVERR", cut));
      if (cut == 0)
        fail("no read was cut by the core reset");
      note("core reset in every cycle of a write");
      core_reset_sweep(1'b1, span, cut);
      note($sformatf("%0d writes cut with SLVERR", cut));
      if (cut == 0)
        fail("no write was cut by the core reset");
      check_reset_values("after the sweeps");

      note("write held behind an unanswered read through a core reset, RREADY raised in every cycle");
      held_write_sweep();
    endtask

    // A read is served and its response held with RREADY low, a write to TH is taken meanwhile and waits on the
    // AXI side, and a core reset comes. The write is served after the read's handshake, which comes j AXI cycles
    // after core_rst_n falls. OKAY must leave the new value, SLVERR the reset value.
    task automatic held_write_sweep();
      int okay = 0;
      int slverr = 0;
      for (int j = 3; j <= 26; j++) begin
        logic [31:0] v;
        logic [1:0] bresp = 2'b11;
        bit ar_done = 1'b0;
        bit r_seen = 1'b0;
        bit aw_done = 1'b0;
        bit w_done = 1'b0;
        bit r_done = 1'b0;
        bit b_done = 1'b0;
        int since = -1;
        int n = 0;
        cfg_write(0, 'h43, 'h1234);

        // read of ID, response held
        axi_drive_point();
        drive_arvalid = 1'b1;
        drive_araddr = TOP_ID;
        drive_rready = 1'b0;
        while (!(r_done && b_done) && n < 120) begin
          @(posedge s_axi_aclk);
          n++;
          if (s_axi_arvalid && s_axi_arready)
            ar_done = 1'b1;
          if (s_axi_rvalid && ar_done)
            r_seen = 1'b1;
          if (s_axi_awvalid && s_axi_awready)
            aw_done = 1'b1;
          if (s_axi_wvalid && s_axi_wready)
            w_done = 1'b1;
          if (s_axi_rvalid && s_axi_rready) begin
            r_done = 1'b1;
            if (s_axi_rresp != OKAY || s_axi_rdata !== {16'h0, ID_VALUE})
              fail($sformatf("held read of ID (RREADY at %0d): response %0d data %h", j, s_axi_rresp, s_axi_rdata));
          end
          if (s_axi_bvalid && s_axi_bready) begin
            b_done = 1'b1;
            bresp = s_axi_bresp;
          end
          @(negedge core_clk);
          if (ar_done)
            drive_arvalid = 1'b0;

          // offer the write once the read waits for RREADY
          if (r_seen && !aw_done && !drive_awvalid) begin
            drive_awvalid = 1'b1;
            drive_awaddr = preg(0, 'h43);
            drive_wvalid = 1'b1;
            drive_wdata = 'h2345;
            drive_wstrb = 4'hF;
            drive_bready = 1'b1;
          end
          if (aw_done)
            drive_awvalid = 1'b0;
          if (w_done)
            drive_wvalid = 1'b0;

          // core reset for 8 AXI cycles once both channels of the write are taken
          if (since < 0 && aw_done && w_done) begin
            drive_core_rst_n = 1'b0;
            since = 0;
          end else if (since >= 0)
            since++;
          if (since == 8) begin
            drive_core_rst_n = 1'b1;
            dut_fresh = 1'b1;
          end
          drive_rready = (since >= j) && !r_done;
          if (b_done)
            drive_bready = 1'b0;
        end
        axi_master_idle();
        drive_core_rst_n = 1'b1;
        if (!(r_done && b_done)) begin
          fail($sformatf("held write (RREADY at %0d): read done %0d, write done %0d", j, r_done, b_done));
          axi_reset(8);
        end
        reg_read(preg(0, 'h43), v);
        note($sformatf("RREADY %0d AXI cycles after core_rst_n fell: write response %0d, TH %h", j, bresp, v));
        if (bresp == OKAY) begin
          okay++;
          if (v != 'h2345)
            fail($sformatf("held write answered OKAY (RREADY at %0d) but TH reads %h", j, v));
        end else if (bresp == SLVERR) begin
          slverr++;
          if (v != 'h7FFF)
            fail($sformatf("held write answered SLVERR (RREADY at %0d) but TH reads %h", j, v));
        end else if (b_done)
          fail($sformatf("held write (RREADY at %0d): response %0d", j, bresp));
      end
      note($sformatf("held writes: %0d OKAY, %0d SLVERR", okay, slverr));
      mirror_reset();
    endtask

    // ----------------------------------------------------------------
    // register map, strobes, ordering and configuration during traffic

    task automatic test_config();
      axi_result_t res;
      axi_result_t wres;
      axi_result_t rres;
      logic [31:0] v;
      int missing;
      int unused[$] = '{'h45, 'h46, 'h47, 'h61, 'h7E, 'h80, 'hFF};

      // BREADY and RREADY held back up to 3 cycles while the map is checked
      response_hold = 3;
      note("reset values");
      check_reset_values("power-up");
      reg_expect(TOP_STATUS, 0, "STATUS before the first frame");

      // read back as written
      note("read-back rules of every partition register");
      for (int p = 0; p < 4; p++) begin
        for (int r = 'h40; r <= 'h5F; r++)
          if (r <= 'h44 || r >= 'h48) begin
            int value = $urandom_range(16'hFFFF);
            cfg_write(p, r, value);
            if (r >= 'h48 && !is_g(r))
              mirror[p][r] = 0;
          end
        for (int i = 0; i < 4; i++)
          cfg_write(p, $urandom_range(59), $urandom_range(16'hFFFF));
        foreach (unused[i]) begin
          reg_write(preg(p, unused[i]), $urandom, res);
          reg_expect(preg(p, unused[i]), 0, $sformatf("unused partition register %h", unused[i]));
        end
        for (int r = 'h48; r <= 'h5F; r++)
          reg_expect(preg(p, r), mirror[p][r], $sformatf("partition %0d G register %h", p, r));
        check_part_regs(p, "read-back");
      end
      cfg_write(1, 'h42, 'h0800);
      reg_expect(preg(1, 'h42), 'hF800, "C sign extension");
      cfg_write(1, 'h42, 'hF7FF);
      reg_expect(preg(1, 'h42), 'h07FF, "C upper bits dropped");
      cfg_write(2, 'h43, 'hFFFF);
      reg_expect(preg(2, 'h43), 'h7FFF, "TH is 15 bits");

      // top registers
      note("top registers and unmapped addresses");
      for (int a = 0; a < 8; a++)
        if (a != 1 && a != 4 && a != 5 && a != 6)
          reg_write(16'(4 * a), $urandom, res);
      reg_expect(TOP_ID, {16'h0, ID_VALUE}, "ID after a write");
      reg_expect(TOP_STATUS, 0, "STATUS after a write");
      reg_expect(TOP_FRAME, 0, "FRAME after a write");
      reg_expect(TOP_MERGELEVEL, 0, "MERGELEVEL after a write");
      for (int i = 0; i < 10; i++) begin
        logic [15:0] addr = 16'(4 * $urandom_range(1023, 8));
        reg_write(addr, $urandom, res);
        reg_expect(addr, 0, "unmapped top offset");
      end
      for (int i = 0; i < 12; i++) begin
        logic [15:0] addr = 16'($urandom_range(16'hFFFF, 16'h2400)) & 16'hFFFC;
        reg_write(addr, $urandom, res);
        reg_expect(addr, 0, "unmapped address");
      end
      for (int p = 0; p < 4; p++)
        check_part_regs(p, "after unmapped writes");

      // broadcast
      note("broadcast writes and reads");
      cfg_write(-1, 'h43, 'h1357);
      for (int p = 0; p < 4; p++)
        reg_expect(preg(p, 'h43), 'h1357, "broadcast TH");
      for (int p = 1; p < 4; p++)
        cfg_write(p, 'h43, 'h0100 * p);
      reg_expect(breg('h43), 'h1357, "broadcast read returns partition 0");
      cfg_write(-1, 'h49, 'h0ABC);
      for (int p = 0; p < 4; p++)
        reg_expect(preg(p, 'h49), 'hFABC, "broadcast G");

      // write strobes
      note("write strobes");
      for (int s = 0; s < 16; s++) begin
        int value = 'h1000 + s;
        axi_write(preg(1, 'h40), 32'hFFFF0000 | value, 4'(s), res);
        if (s[1:0] == 2'b11) begin
          if (res.resp != OKAY)
            fail($sformatf("WSTRB %b: response %0d", 4'(s), res.resp));
          mirror[1]['h40] = value;
        end else if (res.resp != SLVERR)
          fail($sformatf("WSTRB %b: response %0d, expected SLVERR", 4'(s), res.resp));
        reg_expect(preg(1, 'h40), mirror[1]['h40], $sformatf("A1 after WSTRB %b", 4'(s)));
      end

      // a write and a read waiting in the same cycle: the write goes first
      note("write and read of one register in the same cycle");
      for (int i = 0; i < 3; i++) begin
        int r = (i == 0) ? 'h44 : (i == 1) ? 7 : 'h4A;
        int value = $urandom_range(16'h7FFF);
        fork
          axi_write(preg(i + 1, r), value, 4'hF, wres);
          axi_read(preg(i + 1, r), rres);
        join
        mirror[i + 1][r] = read_value(r, value);
        if (wres.resp != OKAY || rres.resp != OKAY || rres.data != mirror[i + 1][r])
          fail($sformatf("same-cycle write and read of %h: read %h, expected %h", preg(i + 1, r), rres.data,
                         mirror[i + 1][r]));
      end
      fork
        axi_write(TOP_MISMATCH, 0, 4'hF, wres);
        axi_read(TOP_ID, rres);
      join
      if (rres.data !== {16'h0, ID_VALUE} || rres.end_cycle < wres.end_cycle)
        fail("read waiting beside a write was not served after it");

      // clean start for the traffic part
      response_hold = 0;
      reset_both(20, 10);
      wait_ready("before traffic");
      mirror_reset();
      noise_amp = 20;
      set_baseline(CFG_IDENT);
      start_segment("configuration during traffic", CFG_IDENT);
      reg_expect(TOP_CTRL, 1, "CTRL before the first frame after APPLY");
      reg_expect(preg(2, 'h7F), 1, "partition APPLY before the first frame");
      random_traffic(3, 60, 500, 3000, 8);
      reg_expect(TOP_CTRL, 0, "CTRL after APPLY took effect");
      reg_expect(TOP_STATUS, 1, "STATUS after the first frame");
      reg_expect(preg(2, 'h7F), 0, "partition APPLY after it took effect");

      // shadows change nothing until APPLY
      note("shadow writes during traffic");
      for (int p = 0; p < 4; p++) begin
        cfg_write(p, 'h43, 300 + 100 * p);
        cfg_write(p, 'h44, 100 + 50 * p);
        cfg_write(p, 'h40, 2000 * (p - 1));
        cfg_write(p, 'h48, 900 + 40 * p);
      end
      for (int p = 0; p < 4; p++)
        check_part_regs(p, "shadows while running");
      random_traffic(4, 60, 300, 3000, 8);

      // APPLY away from a frame start
      wait_slot(next_sf - 1, 8);
      note("APPLY at slot 8");
      fork
        ctrl_apply();
        random_traffic(4, 60, 300, 3000, 8);
      join
      begin
        int when = $urandom_range(40, 10);
        cfg_write(2, 'h43, 650);
        wait_slot(next_sf - 1, when);
        note($sformatf("partition 2 APPLY at slot %0d", when));
        fork
          cfg_write(2, 'h7F, 1);
          random_traffic(4, 60, 300, 3000, 8);
        join
      end

      // pedestals: close open hits with one write, reopen with the next
      note("pedestal writes during traffic");
      for (int i = 0; i < 6; i++)
        add_pulse(i % 4, 5 + 9 * i, next_sf, next_sf + 14, 1000);
      send_frames(2);
      for (int round = 0; round < 2; round++) begin
        for (int i = 0; i < 6; i++) begin
          int wire_index = 5 + 9 * i;
          wait_slot(next_sf - 1, wire_slot(wire_index) + 1);
          fork
            cfg_write(i % 4, wire_index, round ? 0 : 1000);
            send_frames(1);
          join
        end
        send_frames(2);
      end
      wait_slot(next_sf - 1, 3);
      fork
        cfg_write(-1, 20, 40);
        send_frames(1);
      join
      random_traffic(6, 60, 300, 3000, 8);
      flush();
      end_segment(1'b0, missing);
      check_counters_zero("after configuration during traffic");

      // hits held open by an r between the old and the new TL while APPLY switches at frame F
      noise_amp = 0;
      start_segment("TL raised across a frame start", CFG_IDENT);
      begin
        int f = sf0 + 12;
        int got;
        axi_result_t res;
        note($sformatf("TL 200 to 500 at frame %0d, r at 350 on wires 20 to 29 and 50 to 59 around it", f - sf0));
        for (int l = 0; l < 4; l++)
          for (int w = 20; w < 30; w++) begin
            add_pulse(l, w, f - 7, f - 6, 1000);
            add_pulse(l, w, f - 5, f + 1, 250);
            add_pulse(l, w + 30, f - 7, f - 6, 1000);
            add_pulse(l, w + 30, f - 5, f + 1, 250);
          end
        send_frames(3);
        reg_expect(TOP_CTRL, 0, "CTRL before the TL write");
        cfg_write(-1, 'h44, 500);
        send_frames(f - 4 - sf0);
        fork
          begin
            wait_slot(f - 1, 8);
            reg_write(TOP_CTRL, 32'h1, res);
            got = apply_frame(res);
            queue_op(got, OP_APPLY, 0, 0, 0);
            if (got != f)
              fail($sformatf("APPLY at slot 8 of frame %0d took effect from frame %0d", f - 1 - sf0, got - sf0));
          end
          send_frames(8);
        join
      end
      flush();
      end_segment(1'b0, missing);
      check_counters_zero("after TL raised across a frame start");

      test_shadows_held();
      test_pedestal_pause();
    endtask

    // ----------------------------------------------------------------
    // bursts: hit queue at its limit, late upper wires, simultaneous closes

    task automatic pulse_closing(int lane, int wire_index, int close_sf, int length);
      add_pulse(lane, wire_index, close_sf - length, close_sf - 1, 1000);
    endtask

    task automatic test_burst();
      int missing;
      int frame;
      noise_amp = 0;
      set_baseline(CFG_IDENT);
      start_segment("bursts without loss", CFG_IDENT);

      // 30 primitives in 30 cycles in partition 0
      frame = sf0 + 6;
      note($sformatf("30 closures in 30 cycles at sample %0d", frame - sf0));
      for (int w = 0; w < 15; w++) begin
        pulse_closing(0, w, frame, 2);
        pulse_closing(0, 30 + w, frame - 1, 2);
      end

      // last wires of the upper halves, with later closes in the lower halves
      frame = sf0 + 14;
      note($sformatf("upper halves' last wires close at sample %0d", frame - sf0));
      for (int d = 0; d <= H; d++) begin
        pulse_closing(1, 59 - d, frame, 3);
        pulse_closing(3, 59 - d, frame, 2);
      end
      pulse_closing(0, 0, frame + 1, 2);
      pulse_closing(2, 3, frame + 2, 2);
      pulse_closing(1, 0, frame + 1, 2);
      pulse_closing(0, 59, frame + 3, 2);
      pulse_closing(2, 20, frame + 4, 2);
      pulse_closing(3, 31, frame + 2, 2);

      // closes at one sample in every partition
      frame = sf0 + 22;
      note($sformatf("80 closures at sample %0d over four partitions", frame - sf0));
      for (int l = 0; l < 4; l++)
        for (int w = 0; w < 10; w++) begin
          pulse_closing(l, 10 + w, frame, 2 + w % 3);
          pulse_closing(l, 40 + w, frame, 1 + l);
        end
      send_frames(28);
      flush();
      end_segment(1'b0, missing);
      expect_no_drops("after bursts without loss");

      // hit finder limits: exact thresholds, saturation, forced close at tot 127, tl above th
      start_segment("hit finder limits", CFG_IDENT);
      note("r exactly at th and tl, saturated samples, a 140-sample pulse, tl above th");
      add_pulse(0, 3, sf0 + 2, sf0 + 3, 300);
      add_pulse(0, 3, sf0 + 4, sf0 + 5, 100);
      add_pulse(1, 40, sf0 + 2, sf0 + 3, 299);
      add_pulse(2, 17, sf0 + 2, sf0 + 3, 301);
      add_pulse(2, 17, sf0 + 4, sf0 + 4, 99);
      add_pulse(3, 59, sf0 + 3, sf0 + 16, 60000);
      add_pulse(1, 0, sf0 + 5, sf0 + 144, 2000);
      add_pulse(2, 30, sf0 + 5, sf0 + 135, 500);
      send_frames(20);
      cfg_write(2, 'h44, 600);
      cfg_write(2, 'h43, 300);
      wait_slot(drv_sidx / 60 + 1, 10);
      ctrl_apply();
      add_pulse(2, 45, next_sf + 2, next_sf + 6, 250);
      add_pulse(2, 46, next_sf + 2, next_sf + 6, 500);
      add_pulse(2, 47, next_sf + 2, next_sf + 3, 600);
      send_frames(135);
      flush();
      end_segment(1'b0, missing);
      expect_no_drops("after hit finder limits");

      // Right after the start: 30 closures on the last 30 slots of the first frame that closes on both chains,
      // then 15 spread over the next frame. No frame has more than 30.
      start_segment("30 closures ending the first full frame", CFG_IDENT);
      note("lanes 1 and 2: 30 closures on slots 30 to 59 of partition frame 2 (lower) or 4 (upper), 15 in the next");
      for (int l = 1; l <= 2; l++) begin
        for (int w = 15; w < 30; w++)
          pulse_closing(l, w, sf0 + 2, 1);
        for (int w = 45; w < 60; w++)
          pulse_closing(l, w, sf0 + 1, 1);
        for (int w = 0; w < 15; w++)
          pulse_closing(l, w, sf0 + 3, 2);
      end
      send_frames(10);
      flush();
      end_segment(1'b0, missing);
      expect_no_drops("after 30 closures ending the first full frame");

      // 60 closures in one frame of partition 0, all held by the queue
      start_segment("60 closures in one frame", CFG_IDENT);
      frame = sf0 + 8;
      note($sformatf("60 closures processed in frame %0d of partition 0", frame - sf0));
      for (int w = 0; w < 60; w++)
        pulse_closing(0, w, frame - wire_lag(w, 1'b0), 2);
      send_frames(14);
      flush();
      end_segment(1'b0, missing);
      expect_no_drops("after 60 closures in one frame");

      test_pedestals();
      test_saturation();
      test_recursion_saturation();
    endtask

    // ----------------------------------------------------------------
    // core reset during a primitive transfer, and released mid-frame with the lanes running

    task automatic test_restart();
      int missing;
      axi_result_t res;
      longint asserted;
      longint fell;
      int release_sf;
      int frame_read;
      int start_sf;
      noise_amp = 20;
      set_baseline(CFG_IDENT);

      // east port stalled with a primitive waiting
      start_segment("core reset during a transfer", CFG_IDENT);
      random_traffic(8, 90, 600, 3000, 4);
      ready_mode = 1;
      random_traffic(3, 90, 600, 3000, 4);
      while (!prim_valid)
        @(negedge core_clk);
      repeat (3)
        @(negedge core_clk);
      note("core reset with prim_valid waiting on prim_ready");
      #(period_ns / 4.0);
      drive_core_rst_n = 1'b0;
      asserted = cycle;
      fork
        lanes_stop();
        begin
          while (prim_valid)
            @(posedge core_clk);
          fell = cycle;
        end
      join
      if (fell - asserted > 4)
        fail($sformatf("prim_valid fell %0d cycles after the core reset", fell - asserted));
      repeat (20)
        @(negedge core_clk);
      drive_core_rst_n = 1'b1;
      dut_fresh = 1'b1;
      ready_mode = 0;
      quiet = 1'b1;
      wait_ready("after a reset during a transfer");
      end_segment_cut();
      repeat (200)
        @(negedge core_clk);

      // records hold open hits when the reset comes; the lanes never stop
      start_segment("before a mid-frame release", CFG_IDENT);
      for (int l = 0; l < 4; l++)
        for (int w = 0; w < 60; w += 7)
          add_pulse(l, w, sf0 + 3, sf0 + 22, 1200);
      random_traffic(6, 60, 500, 3000, 8);

      // queue the frames ahead so the lanes run on through the reset
      release_sf = next_sf;
      for (int i = 0; i < 30; i++) begin
        for (int l = 0; l < 4; l++)
          if ($urandom_range(99) < 60)
            add_pulse(l, $urandom_range(59), next_sf, next_sf + $urandom_range(7), $urandom_range(3000, 500));
        send_frame(plain(), 1'b0);
      end
      wait_slot(release_sf, 3);
      @(negedge core_clk);
      drive_core_rst_n = 1'b0;
      note($sformatf("core reset from slot 3 to slot 23 of stream frame %0d, lanes running", release_sf));
      repeat (20)
        @(negedge core_clk);
      drive_core_rst_n = 1'b1;
      axi_read(TOP_ID, res);
      if (res.resp != OKAY || res.data !== {16'h0, ID_VALUE})
        fail($sformatf("first access after a mid-frame release: response %0d data %h", res.resp, res.data));
      end_segment_cut();

      // find the frame the block took as sample 0
      wait_slot(release_sf + 4, 10);
      axi_read(TOP_FRAME, res);
      frame_read = res.data[15:0];
      start_sf = res.hs_pos / 120 - frame_read;
      reg_expect(TOP_STATUS, 1, "STATUS after the restart");
      note($sformatf("FRAME %0d at stream frame %0d: sample 0 is stream frame %0d", frame_read, res.hs_pos / 120,
                     start_sf));
      if (start_sf != release_sf + 1 && start_sf != release_sf + 2)
        fail($sformatf("block started at stream frame %0d, expected the first frame start after the release (%0d)",
                       start_sf, release_sf + 1));

      // a fresh model from that frame, fed the frames it has missed
      model = new();
      model.reset();
      sb = new("after a mid-frame release");
      ready_held = (ready_mode == 0);
      ops.delete();
      mirror_reset();
      sf0 = start_sf;
      model_next = start_sf;
      model_on = 1'b1;
      quiet = 1'b0;
      model_push_upto(last_sidx / 60 - 1);
      cfg_write(-1, 'h43, 400);
      cfg_write(-1, 'h44, 200);
      wait_slot(drv_sidx / 60 + 1, 6);
      ctrl_apply();
      flush();
      end_segment(1'b0, missing);
      check_counters_zero("after a mid-frame release");
    endtask

    // ----------------------------------------------------------------
    // lane faults: valid mismatches, pauses, missing and misplaced frame starts

    task automatic test_lanes();
      int missing;
      frame_opts_t o;
      noise_amp = 20;
      set_baseline(CFG_IDENT);
      start_segment("lane faults", CFG_IDENT);
      random_traffic(4, 70, 500, 3000, 8);

      // lane 0 invalid for three cycles while the others stay valid
      for (int l = 1; l < 4; l++)
        add_pulse(l, 8, next_sf, next_sf + 3, 1500);
      note($sformatf("smp_valid 1110 for 3 cycles in frame %0d", next_sf - sf0));
      o = plain();
      o.gap_slot = 17;
      o.gap_len = 3;
      o.gap_valid = 4'b1110;
      send_frame(o);
      random_traffic(2, 70, 500, 3000, 8);

      // a strobe with lane 0 alone valid carries all four lanes
      add_pulse(3, 20, next_sf, next_sf + 2, 1500);
      o = plain();
      o.ovr_slot = 40;
      o.ovr_valid = 4'b0001;
      send_frame(o);
      random_traffic(2, 70, 500, 3000, 8);

      // a pause with every lane invalid is no mismatch
      o = plain();
      o.gap_slot = 33;
      o.gap_len = 5;
      o.gap_valid = 4'b0000;
      send_frame(o);

      // a missing frame start is not counted
      o = plain();
      o.first_slot = -1;
      send_frame(o);
      random_traffic(2, 70, 500, 3000, 8);
      o = plain();
      o.ovr_slot = 5;
      o.ovr_valid = 4'b0111;
      send_frame(o);
      random_traffic(4, 70, 500, 3000, 8);
      flush();
      end_segment(1'b0, missing);
      reg_expect(TOP_MISMATCH, 5, "MISMATCH after five mismatched cycles");
      reg_expect(TOP_REALIGN, 0, "REALIGN after a missing frame start");
      expect_no_drops("after lane faults");
      begin
        axi_result_t res;
        reg_write(TOP_MISMATCH, 0, res);
      end
      reg_expect(TOP_MISMATCH, 0, "MISMATCH after a write");

      // frame start at slot 23: counted, results undefined until a core reset
      note("smp_first at slot 23");
      send_frames(2);
      o = plain();
      o.first_slot = 23;
      send_frame(o);
      send_frames(2);
      lanes_drain();
      // the regular frame start after it is misplaced too
      reg_expect(TOP_REALIGN, 2, "REALIGN after a frame start at slot 23 and the next at slot 0");
      begin
        axi_result_t res;
        reg_write(TOP_REALIGN, 0, res);
      end
      reg_expect(TOP_REALIGN, 0, "REALIGN after a write");
      o.first_slot = 41;
      send_frame(o);
      send_frames(1);
      lanes_drain();
      reg_expect(TOP_REALIGN, 2, "REALIGN after a frame start at slot 41 and the next at slot 0");
      reg_expect(TOP_MISMATCH, 0, "MISMATCH after realignments");
      core_reset(16);
      quiet = 1'b1;
      check_reset_values("after realignment and core reset");
      start_segment("after realignment", CFG_IDENT);
      random_traffic(6, 70, 500, 3000, 8);
      flush();
      end_segment(1'b0, missing);
    endtask

    // ----------------------------------------------------------------
    // east port stalls, full-plane pulses and the merge at its limits

    task automatic test_stall();
      int missing;
      int total;
      logic [31:0] v;
      int frame;
      noise_amp = 20;
      set_baseline(CFG_IDENT);

      // prim_ready low for ten frames
      start_segment("stalls and calibration pulses", CFG_IDENT);
      random_traffic(4, 70, 500, 3000, 8);
      note("prim_ready low for 10 frames");
      ready_mode = 1;
      random_traffic(5, 70, 500, 3000, 8);
      reg_read(TOP_MERGELEVEL, v);
      note($sformatf("MERGELEVEL %0d during the stall", v[15:0]));
      if (v == 0)
        fail("MERGELEVEL reads 0 during a stall with traffic");
      random_traffic(5, 70, 500, 3000, 8);
      ready_mode = 0;
      random_traffic(4, 70, 500, 3000, 8);

      // every wire_index of both planes closes at one sample
      frame = next_sf + 2;
      note($sformatf("calibration pulse closing 240 wires at sample %0d", frame - sf0));
      for (int l = 0; l < 4; l++)
        for (int w = 0; w < 60; w++)
          pulse_closing(l, w, frame, 1);
      send_frames(12);
      frame = next_sf + 2;
      note($sformatf("calibration pulse at sample %0d with prim_ready low for 9 frames", frame - sf0));
      for (int l = 0; l < 4; l++)
        for (int w = 0; w < 60; w++)
          pulse_closing(l, w, frame, 3);
      ready_mode = 1;
      send_frames(9);
      ready_mode = 0;
      flush();
      end_segment(1'b0, missing);
      expect_no_drops("after stalls and calibration pulses");

      // 30 wires of every partition close on every even sample, spread over both chains
      start_segment("30 closures per partition every second sample, both chains", CFG_IDENT);
      note("wires 0..14 and 30..44 of every partition close on every even sample for 16 frames");
      for (int f = 1; f < 17; f += 2)
        for (int l = 0; l < 4; l++)
          for (int w = 0; w < 15; w++) begin
            add_pulse(l, w, sf0 + f, sf0 + f, 1000);
            add_pulse(l, 30 + w, sf0 + f, sf0 + f, 1000);
          end
      send_frames(18);
      flush();
      end_segment(1'b0, missing);
      expect_no_drops("after closures of both chains every second sample");

      // the same with the 30 wires of chain A, all processed in one frame
      start_segment("30 closures per partition every second sample", CFG_IDENT);
      note("chain A wires of every partition close on every even sample for 16 frames");
      for (int f = 1; f < 17; f += 2)
        for (int l = 0; l < 4; l++)
          for (int w = 0; w < 30; w++)
            add_pulse(l, w, sf0 + f, sf0 + f, 1000);
      send_frames(18);
      flush();
      end_segment(1'b0, missing);
      expect_no_drops("after closures every second sample");

      // every wire of partition 0, for as long as lost watermark beats take to fill the queue
      test_sustained();
      test_sustained_long();
      test_sustained_four();
      noise_amp = 20;

      // 20 wires of every partition with prim_ready low until the merge overflows
      start_segment("merge overflow", CFG_IDENT);
      note("prim_ready low while the merge fills");
      ready_mode = 1;
      for (int f = 1; f < 41; f += 2)
        for (int l = 0; l < 4; l++)
          for (int w = 0; w < 10; w++) begin
            add_pulse(l, w, sf0 + f, sf0 + f, 1000);
            add_pulse(l, 30 + w, sf0 + f, sf0 + f, 1000);
          end
      send_frames(42);
      reg_read(TOP_MERGELEVEL, v);
      note($sformatf("MERGELEVEL %0d with the port stalled", v[15:0]));
      ready_mode = 0;
      flush();
      check_fill();
      end_segment(1'b1, missing);
      read_drops(total);
      note($sformatf("%0d primitives missing, %0d counted as dropped", missing, total));
      if (total != missing)
        fail($sformatf("%0d primitives missing but %0d counted", missing, total));
      if (missing == 0)
        fail("the merge never overflowed");

      // A full merge still takes every beat and drops in MERGEDROP, so no hit queue may lose one.
      for (int p = 0; p < 4; p++)
        reg_expect(preg(p, 'h60), 0, $sformatf("merge overflow: HITDROP %0d", p));

      // every wire of every partition closes on every even sample, twice what the merge inserts
      start_segment("hit queue overflow", CFG_IDENT);
      note("all 240 wires close on every even sample for 20 frames, prim_ready high");
      for (int f = 2; f < 22; f += 2)
        for (int l = 0; l < 4; l++)
          for (int w = 0; w < 60; w++)
            add_pulse(l, w, sf0 + f, sf0 + f, 1000);
      send_frames(22);
      flush();
      end_segment(1'b1, missing);
      check_hit_drops("hit queue overflow", missing);

      // close samples 64 or more after the oldest one not yet drained are dropped
      start_segment("merge window", CFG_IDENT);
      frame = sf0 + 2;
      note($sformatf("prim_ready low from sample 0, 40 primitives at sample %0d, hits up to sample %0d",
                     frame - sf0, frame - sf0 + 72));
      ready_mode = 1;
      // far more than the east port holds, so the drain stops inside this sample
      for (int i = 0; i < 40; i++)
        pulse_closing(i % 4, 10 + i / 4, frame, 1);
      for (int c = frame + 4; c <= frame + 60; c += 4)
        pulse_closing(c % 4, c % 60, c, 1);
      // the last sample inside the window, then 20 primitives beyond it
      for (int l = 0; l < 4; l++)
        pulse_closing(l, 40, frame + 63, 1);
      for (int c = frame + 64; c <= frame + 72; c += 2)
        for (int l = 0; l < 4; l++)
          pulse_closing(l, 30 + (c - frame - 64) / 2, c, 1);
      send_frames(84);
      ready_mode = 0;
      pulse_closing(1, 7, next_sf + 3, 1);
      send_frames(4);
      flush();

      // everything inside the window arrives, everything beyond it is lost and counted
      begin
        int oldest = frame - sf0;
        int beyond = 0;
        int drops = 0;
        int list[$];
        sb.closes(list);
        foreach (list[i]) begin
          if (list[i] >= oldest + 64 && list[i] <= oldest + 72) begin
            beyond += sb.expected_at(list[i]);
            if (sb.observed_at(list[i]) != 0)
              fail($sformatf("merge window: close %0d, %0d samples after the oldest held, has %0d primitives at the port",
                             list[i], list[i] - oldest, sb.observed_at(list[i])));
          end else if (sb.observed_at(list[i]) != sb.expected_at(list[i]))
            fail($sformatf("merge window: close %0d (oldest held %0d) has %0d primitives at the port, expected %0d",
                           list[i], oldest, sb.observed_at(list[i]), sb.expected_at(list[i])));
        end
        end_segment(1'b1, missing);
        for (int p = 0; p < 4; p++) begin
          reg_read(preg(p, 'h60), v);
          drops += v[15:0];
        end
        if (drops != 0)
          fail($sformatf("merge window: %0d primitives counted in HITDROP", drops));
        reg_read(TOP_MERGEDROP, v);
        note($sformatf("merge window: %0d primitives beyond the window, %0d missing, MERGEDROP %0d", beyond, missing,
                       v[15:0]));
        if (beyond < 17)
          fail($sformatf("merge window: only %0d primitives beyond the window", beyond));
        if (missing != beyond || v[15:0] != beyond)
          fail($sformatf("merge window: %0d primitives beyond the window, %0d missing, MERGEDROP %0d", beyond, missing,
                         v[15:0]));
      end
      begin
        axi_result_t res;
        reg_write(TOP_MERGEDROP, $urandom, res);
      end
      reg_expect(TOP_MERGEDROP, 0, "MERGEDROP after a write");
    endtask

    // ----------------------------------------------------------------
    // dense close samples: many primitives per sample, tail blocks past 8 entries, chains of blocks, a full window

    int last_close [4][60];

    // n primitives closing at sample c (relative), on wires idle since at least two samples before
    task automatic close_many(int c, int n);
      for (int i = 0; i < n; i++) begin
        int l = i % 4;
        int w = $urandom_range(59);
        int tries = 0;
        while (last_close[l][w] > c - 2 && tries < 60) begin
          w = (w + 1) % 60;
          tries++;
        end
        if (tries == 60)
          continue;
        last_close[l][w] = c;
        pulse_closing(l, w, sf0 + c, 1);
      end
    endtask

    task automatic test_dense();
      int missing;
      int samples = 150;
      logic [31:0] v;
      int level_peak = 0;
      void'($value$plusargs("samples=%d", samples));
      noise_amp = 0;
      set_baseline(CFG_IDENT);
      start_segment("dense close samples", CFG_IDENT);
      foreach (last_close[l, w])
        last_close[l][w] = -10;
      note($sformatf("9 to 28 primitives at every close sample from 2 to %0d", samples + 1));
      for (int c = 2; c < samples + 2; c++)
        close_many(c, $urandom_range(28, 9));

      // east port throttled, then stalled while the merge fills, then open
      ready_mode = 2;
      ready_pct = 85;
      send_frames(30);
      note("prim_ready low for 29 frames");
      ready_mode = 1;
      repeat (29) begin
        send_frames(1);
        reg_read(TOP_MERGELEVEL, v);
        if (v[15:0] > level_peak)
          level_peak = v[15:0];
      end
      note($sformatf("MERGELEVEL up to %0d during the stall", level_peak));
      ready_mode = 2;
      ready_pct = 70;
      send_frames(20);
      ready_mode = 0;
      flush();
      end_segment(1'b0, missing);
      expect_no_drops("after dense close samples");

      // Every sample takes 12 primitives from the lower halves on late slots and 8 from the upper halves on early
      // slots two frames later, so each sample needs a second block while newer samples take theirs.
      start_segment("chained blocks", CFG_IDENT);
      note("20 primitives at every close sample from 2 to 29, prim_ready low until frame 32");
      ready_mode = 1;
      for (int c = 2; c < 30; c++)
        for (int k = 0; k < 6; k++) begin
          pulse_closing(0, 18 + 6 * (c % 2) + k, sf0 + c, 1);
          pulse_closing(2, 18 + 6 * (c % 2) + k, sf0 + c, 1);
          if (k < 4) begin
            pulse_closing(1, 4 * (c % 2) + k, sf0 + c, 1);
            pulse_closing(3, 4 * (c % 2) + k, sf0 + c, 1);
          end
        end
      send_frames(32);
      lanes_drain();
      reg_read(TOP_MERGELEVEL, v);
      note($sformatf("MERGELEVEL %0d with the port stalled, 2 blocks a sample", v[15:0]));
      if (v[15:0] != 560)
        fail($sformatf("MERGELEVEL %0d with 28 samples of 20 primitives held", v[15:0]));
      ready_mode = 0;
      flush();
      end_segment(1'b0, missing);
      expect_no_drops("after chained blocks");

      test_odd_counts();
    endtask

    // ----------------------------------------------------------------
    // pedestals of every wire met to the count, and r saturated at both ends

    // With the reset coefficients r equals x, so x at TH - 1, TH and TL - 1 in three samples makes one hit of tot 1
    // only while the pedestal is exact. A pedestal too low opens the hit a sample early, one too high never opens it.
    task automatic pedestal_edges(int first);
      for (int l = 0; l < 4; l++)
        for (int w = 0; w < 60; w++) begin
          add_pulse(l, w, first, first, IDENT_TH - 1);
          add_pulse(l, w, first + 1, first + 1, IDENT_TH);
          add_pulse(l, w, first + 2, first + 2, IDENT_TL - 1);
        end
    endtask

    // The pedestals are written before the first frame after a reset, so no sample waits in the pipeline for one.
    task automatic pedestal_round(string what, int values [4][60]);
      int missing;
      frame_opts_t o;
      noise_amp = 0;
      set_baseline(CFG_IDENT);
      start_segment(what, CFG_IDENT);
      for (int p = 0; p < 4; p++)
        for (int w = 0; w < 60; w++) begin
          cfg_write(p, w, values[p][w]);
          baseline[p][w] = values[p][w];
        end
      for (int p = 0; p < 4; p++)
        for (int w = 0; w < 60; w++)
          reg_expect(preg(p, w), values[p][w], $sformatf("%s: partition %0d PED[%0d]", what, p, w));

      note($sformatf("%s: every wire at TH - 1, TH and TL - 1 above its pedestal, twice", what));
      pedestal_edges(next_sf + 2);
      send_frames(6);

      // shift the lanes by one cycle, so each pedestal is also taken on the other cycle parity
      o = plain();
      o.gap_slot = 0;
      o.gap_len = 1;
      pedestal_edges(next_sf + 2);
      send_frame(o);
      send_frames(5);
      flush();
      end_segment(1'b0, missing);
      expect_no_drops({"after ", what});
      set_baseline(CFG_IDENT);
    endtask

    // each bit of each pedestal at 1 in one round and at 0 in the other
    task automatic test_pedestals();
      int values [4][60];
      foreach (values[p, w])
        values[p][w] = $urandom_range('hFC00, 'h0300);
      pedestal_round("pedestals of every wire", values);
      foreach (values[p, w])
        values[p][w] = ~values[p][w] & 'hFFFF;
      pedestal_round("complemented pedestals", values);
    endtask

    // G[0][0] near 2 doubles x into r, so r saturates at both ends. With TH 20 and TL 10 a wrapped sum would open a
    // hit where r is at -32768, or close one where it is at 32767.
    task automatic test_saturation();
      int missing;
      int low[5] = '{-40000, -30000, -20000, -17000, -16500};
      noise_amp = 0;
      set_baseline(CFG_IDENT);
      start_segment("r saturated", CFG_IDENT);
      cfg_write(-1, 'h48, 2047);
      cfg_write(-1, 'h43, 20);
      cfg_write(-1, 'h44, 10);
      for (int w = 0; w < 60; w++)
        cfg_write(-1, w, 40000);
      ctrl_apply();
      foreach (baseline[l, w])
        baseline[l][w] = 40000;

      note("x from -32768 to 25535 over pedestals of 40000, G[0][0] 2047, TH 20, TL 10");
      for (int l = 0; l < 4; l++)
        for (int w = 0; w < 60; w++) begin
          int f = sf0 + 2 + (w + l) % 5;
          int k = (w / 4 + l) % 5;
          case (w % 4)
            0: add_pulse(l, w, f, f + 1, low[k]);
            1: add_pulse(l, w, f, f + 2, 25535 - 2000 * k);
            2: begin
              add_pulse(l, w, f, f + 1, 1000 + 500 * k);
              add_pulse(l, w, f + 2, f + 2, low[k]);
            end
            default: begin
              add_pulse(l, w, f, f, 20000);
              add_pulse(l, w, f + 1, f + 3, 3000 - 500 * k);
              add_pulse(l, w, f + 4, f + 4, low[4 - k]);
            end
          endcase
        end
      send_frames(12);
      flush();
      end_segment(1'b0, missing);
      expect_no_drops("after r saturated");
      set_baseline(CFG_IDENT);
    endtask

    // A1 near 2 doubles y in every sample and C near 1 adds the neighbour's z in full, so y and z saturate at both
    // ends: positive on wires 5, 6, 35 and 36, whose pedestal is 0, and negative on the others, whose pedestal lies
    // above the lanes' 100. Zero coefficients at a later APPLY bring r below TL, which closes the hits.
    task automatic test_recursion_saturation();
      int missing;
      noise_amp = 0;
      set_baseline(CFG_IDENT);
      start_segment("y and z saturated", CFG_IDENT);
      for (int w = 0; w < 60; w++)
        cfg_write(-1, w, (w % 30 == 5 || w % 30 == 6) ? 0 : 300);
      cfg_write(-1, 'h40, 'h7FFF);
      cfg_write(-1, 'h42, 'h7FF);
      ctrl_apply();

      note("A1 32767 and C 2047 for 12 frames, then both 0");
      send_frames(12);
      cfg_write(-1, 'h40, 0);
      cfg_write(-1, 'h42, 0);
      wait_slot(next_sf - 1, 8);
      fork
        ctrl_apply();
        send_frames(4);
      join
      flush();
      end_segment(1'b0, missing);
      expect_no_drops("after y and z saturated");
    endtask

    // ----------------------------------------------------------------
    // shadow writes held until APPLY

    // one value for each shadow register, odd where the register keeps bit 0
    task automatic shadow_set(int part, int base, output int regs[$], output int values[$]);
      regs = '{'h40, 'h41, 'h42, 'h43, 'h44};
      values = '{4097 + 2 * base, -1639 - 2 * base, 1001 - 2 * base, 301 + 2 * base, 151 + 2 * base};
      for (int d = 0; d <= H; d++)
        for (int t = 0; t < 4; t++) begin
          regs.push_back('h48 + 4 * d + t);
          values.push_back((d == 0 && t == 0) ? 701 + 2 * base : 101 - 60 * t + 2 * base);
        end
      for (int i = 0; i < values.size(); i++)
        values[i] = (values[i] + 20 * part) | 1;
    endtask

    bit axi_busy;

    // random traffic a frame at a time while register accesses run beside it
    task automatic traffic_beside_axi();
      while (axi_busy)
        random_traffic(1, 60, 500, 3000, 8);
    endtask

    task automatic test_shadows_held();
      int missing;
      int regs[$];
      int values[$];
      logic [31:0] v;
      axi_result_t res;
      int f;
      int got;
      frame_opts_t o;
      noise_amp = 20;
      set_baseline(CFG_IDENT);
      start_segment("shadow writes held", CFG_IDENT);
      random_traffic(3, 60, 500, 3000, 8);

      // bit 0 set in every value, as in an APPLY request
      note("every shadow, a pedestal, HITDROP and an unused register written with odd values, no APPLY");
      axi_busy = 1'b1;
      fork
        traffic_beside_axi();
        begin
          for (int p = 0; p < 4; p++) begin
            shadow_set(p, 0, regs, values);
            foreach (regs[i])
              cfg_write(p, regs[i], values[i]);
            cfg_write(p, 'h60, 1);
            reg_write(preg(p, 'h45), 32'h1, res);
          end
          reg_expect(TOP_CTRL, 0, "CTRL after shadow writes");
          for (int p = 0; p < 4; p++)
            reg_expect(preg(p, 'h7F), 0, $sformatf("partition %0d APPLY after shadow writes", p));
          axi_busy = 1'b0;
        end
      join
      wait_slot(next_sf - 1, wire_slot(13) + 1);
      fork
        cfg_write(1, 13, 1);
        random_traffic(1, 60, 500, 3000, 8);
      join
      axi_busy = 1'b1;
      fork
        traffic_beside_axi();
        begin
          for (int p = 0; p < 4; p++)
            check_part_regs(p, "shadows held");
          axi_busy = 1'b0;
        end
      join
      random_traffic(4, 60, 500, 3000, 8);
      reg_expect(TOP_CTRL, 0, "CTRL six frames after shadow writes");

      // APPLY away from a frame start
      wait_slot(next_sf - 1, 8);
      note("APPLY at slot 8");
      fork
        ctrl_apply();
        random_traffic(4, 60, 500, 3000, 8);
      join

      // The units take the new set a few strobes after the frame start. A write after CTRL reads 0 belongs to the
      // next set even while the lanes pause before those strobes.
      for (int p = 0; p < 4; p++) begin
        shadow_set(p, 100, regs, values);
        values[2] = 1;
        foreach (regs[i])
          cfg_write(p, regs[i], values[i]);
      end
      random_traffic(1, 60, 500, 3000, 8);
      f = next_sf + 2;
      note($sformatf("APPLY for frame %0d, lanes paused for 700 cycles after its slot 0, shadows written then",
                     f - sf0));
      fork
        begin
          wait_slot(f - 1, 8);
          reg_write(TOP_CTRL, 32'h1, res);
          got = apply_frame(res);
          queue_op(got, OP_APPLY, 0, 0, 0);
          if (got != f)
            fail($sformatf("APPLY at slot 8 of frame %0d took effect from frame %0d", f - 1 - sf0, got - sf0));
          wait_slot(f, 0);
          for (int i = 0; i < 10; i++) begin
            reg_read(TOP_CTRL, v);
            if (v[0] == 1'b0)
              break;
          end
          if (v[0] != 1'b0)
            fail("CTRL still reads 1 during the pause after the frame start");
          for (int p = 0; p < 4; p++) begin
            shadow_set(p, 200, regs, values);
            values[2] = 1501;
            foreach (regs[i]) begin
              reg_write(preg(p, regs[i]), 32'(values[i]), res);
              mirror[p][regs[i]] = read_value(regs[i], values[i]);
              queue_op(f + 1, OP_WRITE, p, regs[i], values[i]);
            end
          end
          if (drv_strobe || last_sidx != f * 60)
            fail($sformatf("shadow writes ended at stream sample %0d, after the pause", last_sidx));
        end
        begin
          for (int l = 0; l < 4; l++)
            for (int w = 0; w < 60; w += 3)
              add_pulse(l, w, f - 1, f + 3, 2500);
          send_frames(f - next_sf);
          o = plain();
          o.gap_slot = 1;
          o.gap_len = 700;
          send_frame(o);
          random_traffic(5, 60, 500, 3000, 8);
        end
      join
      axi_busy = 1'b1;
      fork
        traffic_beside_axi();
        begin
          for (int p = 0; p < 4; p++)
            check_part_regs(p, "shadows written in the pause");
          axi_busy = 1'b0;
        end
      join

      // the set written in the pause takes effect at the next APPLY
      wait_slot(next_sf - 1, 8);
      fork
        ctrl_apply();
        random_traffic(6, 60, 500, 3000, 8);
      join
      flush();
      end_segment(1'b0, missing);
      check_counters_zero("after shadow writes held");
    endtask

    // ----------------------------------------------------------------
    // a pedestal written while a sample of its wire waits for the next strobe

    // The waiting sample entered the pins before the write, so it must use the old pedestal. A partition that
    // fetched the pedestal on the strobe after the sample's own would take the new one.
    task automatic test_pedestal_pause();
      int missing;
      noise_amp = 0;
      set_baseline(CFG_IDENT);
      start_segment("pedestal written in a pause", CFG_IDENT);
      for (int l = 0; l < 4; l++)
        add_pulse(l, 59, sf0 + 4, sf0 + 5, 1000);
      send_frames(6);
      lanes_drain();
      repeat (100)
        @(negedge core_clk);
      note("PED[59] written while the lanes pause after the last sample of wire 59");
      cfg_write(-1, 59, 2000);
      send_frames(10);
      flush();
      end_segment(1'b0, missing);
      check_counters_zero("after a pedestal written in a pause");
    endtask

    // ----------------------------------------------------------------
    // every wire of partition 0 closes on every second sample, the most the partition can make

    // A watermark that takes a beat of its own in every frame gains the queue an entry every 120 cycles at this
    // rate, so the first primitive is lost after about 64 frames. One that does so in every second frame loses the
    // first after about 125 frames, hence 140.
    task automatic test_sustained(int frames = 140);
      int missing;
      void'($value$plusargs("frames=%d", frames));
      noise_amp = 0;
      set_baseline(CFG_IDENT);
      start_segment("sustained closures", CFG_IDENT);
      note($sformatf("all 60 wires of partition 0 close on every even sample for %0d frames", frames));
      for (int f = 2; f < frames + 2; f += 2)
        for (int w = 0; w < 60; w++)
          add_pulse(0, w, sf0 + f, sf0 + f, 1000);
      send_frames(frames + 2);
      flush();
      end_segment(1'b0, missing);
      expect_no_drops("after sustained closures");
    endtask

    // ----------------------------------------------------------------
    // the same for more than 2^15 primitives

    // The merge compares each watermark with its drain sample modulo 2^16. At 30 primitives a frame, a watermark
    // moved on by every primitive of partition 0, and not only by those that carry a mark, runs 2^15 ahead after
    // about 1130 frames. It then reads as behind, and the drain stops.
    task automatic test_sustained_long();
      test_sustained(1200);
    endtask

    // ----------------------------------------------------------------
    // all four partitions at one primitive a cycle, sustained

    // Close the last wires of chain B on even samples and those of chain A on odd samples, counts[lane][parity] of
    // each, so that no wire closes twice within two samples. In the upper halves these are the wires of lag 2 and
    // 3, whose primitives reach the merge last.
    task automatic close_sustained(int frames, int counts [4][2]);
      for (int n = 0; n < frames; n++) begin
        int c = n + 1;
        for (int l = 0; l < 4; l++)
          for (int i = 0; i < counts[l][c % 2]; i++)
            pulse_closing(l, (c % 2 == 0) ? 59 - i : 29 - i, sf0 + c, 1);
        send_frame(plain());
      end
    endtask

    // HITDROP of every partition and MERGEDROP, as one line and a total
    task automatic read_drop_counts(output string text, output int total);
      logic [31:0] v;
      total = 0;
      text = "HITDROP";
      for (int p = 0; p < 4; p++) begin
        reg_read(preg(p, 'h60), v);
        text = {text, $sformatf(" %0d", v[15:0])};
        total += v[15:0];
      end
      reg_read(TOP_MERGEDROP, v);
      text = {text, $sformatf(", MERGEDROP %0d", v[15:0])};
      total += v[15:0];
    endtask

    // 60 primitives every close sample, 16 and 14 a partition on alternate samples, for 140 frames
    task automatic test_sustained_four(int frames = 140);
      int missing;
      int counts [4][2] = '{'{16, 14}, '{16, 14}, '{16, 14}, '{16, 14}};
      noise_amp = 0;
      set_baseline(CFG_IDENT);
      start_segment("one primitive a cycle from all four partitions", CFG_IDENT);
      note($sformatf("every partition: 16 wires close on even samples and 14 on odd ones, %0d frames", frames));
      close_sustained(frames, counts);
      flush();
      end_segment(1'b0, missing);
      expect_no_drops("after one primitive a cycle from all four partitions");
    endtask

    // Consecutive entries of a close sample alternate between the merge SRAMs, and an odd close sample starts in
    // SRAM 1. 15 in every partition keeps the totals even. 14 and 16 in partition 3 make totals of 59 and 61, still
    // one primitive a cycle, and each SRAM then needs 120 accesses in every 120 cycles.
    task automatic test_odd_counts(int frames = 140);
      int missing;
      int total;
      string text;
      int odd_each [4][2] = '{'{15, 15}, '{15, 15}, '{15, 15}, '{15, 15}};
      int odd_total [4][2] = '{'{15, 15}, '{15, 15}, '{15, 15}, '{14, 16}};
      noise_amp = 0;
      set_baseline(CFG_IDENT);
      start_segment("15 primitives a partition at every close sample", CFG_IDENT);
      note($sformatf("every partition closes 15 wires at every sample, %0d frames", frames));
      close_sustained(frames, odd_each);
      flush();
      end_segment(1'b0, missing);
      expect_no_drops("after 15 primitives a partition at every close sample");

      start_segment("close samples of 59 and 61 primitives", CFG_IDENT);
      note($sformatf("partition 3 closes 14 and 16 wires on alternate samples, the others 15, %0d frames", frames));
      close_sustained(frames, odd_total);
      flush();
      end_segment(1'b0, missing);
      read_drop_counts(text, total);
      note($sformatf("close samples of 59 and 61 primitives: %0d of %0d lost, %s", missing, sb_expected, text));
      if (total != 0)
        fail($sformatf("close samples of 59 and 61 primitives: %0d counted as dropped (%s)", total, text));

      // A stall of prim_ready fills the merge, not the hit queues, because the merge takes every beat while it has
      // room. The hit queues are filled by 33 extra closures a partition on wires that the pattern leaves idle: 14
      // of chain A at sample 1, 14 of chain B at sample 2 and 5 of chain A at sample 3. The pattern itself is one
      // primitive a cycle, so what the merge could not take of them stays in the hit queues to the end.
      start_segment("close samples of 59 and 61 primitives behind full hit queues", CFG_IDENT);
      note($sformatf("33 extra closures a partition at samples 1 to 3, then the same pattern, %0d frames", frames));
      for (int l = 0; l < 4; l++) begin
        for (int w = 0; w < 14; w++) begin
          pulse_closing(l, w, sf0 + 1, 1);
          pulse_closing(l, 30 + w, sf0 + 2, 1);
        end
        for (int w = 0; w < 5; w++)
          pulse_closing(l, w, sf0 + 3, 1);
      end
      close_sustained(frames, odd_total);
      flush();
      end_segment(1'b0, missing);
      read_drop_counts(text, total);
      note($sformatf("behind full hit queues: %0d of %0d lost, %s", missing, sb_expected, text));
      if (total != 0)
        fail($sformatf("close samples of 59 and 61 primitives behind full hit queues: %0d counted as dropped (%s)",
                       total, text));
    endtask

    // ----------------------------------------------------------------
    // two frames of 30 closures each, the first on its last 30 slots and the second on its first 30

    // Any 120 cycles bring the queue at most 60 closures, so none may be lost.
    task automatic test_queue_boundary();
      int missing;
      noise_amp = 0;
      set_baseline(CFG_IDENT);
      start_segment("30 closures in each of two frames", CFG_IDENT);
      note("partition 0: 30 closures on slots 30 to 59 of frame 10 and 30 on slots 0 to 29 of frame 11");
      for (int w = 15; w < 30; w++)
        pulse_closing(0, w, sf0 + 10, 1);
      for (int w = 45; w < 60; w++)
        pulse_closing(0, w, sf0 + 9, 1);
      for (int w = 0; w < 15; w++)
        pulse_closing(0, w, sf0 + 11, 1);
      for (int w = 30; w < 45; w++)
        pulse_closing(0, w, sf0 + 10, 1);
      send_frames(16);
      flush();
      end_segment(1'b0, missing);
      expect_no_drops("after two frames of 30 closures");

      test_carried_marks();
      test_buffered_drain();
      test_merge_drain();
    endtask

    // ----------------------------------------------------------------
    // watermarks carried by primitives that wait more than a frame in a hit queue

    // Partition 0 closes every wire on every even sample, twice what the merge takes from it beside three busy
    // partitions, so the merge serves the four in turn. Partitions 1 to 3 close 15 wires a frame on every fourth
    // slot, and one burst of 20 leaves partition 2 a backlog that this rate keeps. Each of its marks then rides on a
    // primitive that waits more than a frame, behind the one that carries the mark before it. A carried mark lost
    // there holds the drain back for good, and a few such losses fill the merge.
    task automatic test_carried_marks(int frames = 520);
      int missing;
      int drops[4];
      logic [31:0] v;
      noise_amp = 0;
      set_baseline(CFG_IDENT);
      start_segment("marks carried behind a backlog", CFG_IDENT);
      note($sformatf("partition 0 closes every wire on even samples, the others 15 wires a frame, %0d frames", frames));
      for (int n = 0; n < frames; n++) begin
        int c = n + 2;
        if (c % 2 == 0)
          for (int w = 0; w < 60; w++)
            pulse_closing(0, w, sf0 + c, 1);
        for (int l = 1; l < 4; l++)
          for (int i = 0; i < 15; i++)
            pulse_closing(l, 2 * i + 1 - c % 2, sf0 + c, 1);
        if (c == 20)
          for (int w = 30; w < 50; w++)
            pulse_closing(2, w, sf0 + c, 1);
        send_frame(plain());
      end
      flush();
      end_segment(1'b1, missing);

      // only partition 0 may lose primitives, each counted in its HITDROP
      for (int p = 0; p < 4; p++) begin
        reg_read(preg(p, 'h60), v);
        drops[p] = v[15:0];
      end
      reg_read(TOP_MERGEDROP, v);
      note($sformatf("marks carried behind a backlog: HITDROP %0d %0d %0d %0d, MERGEDROP %0d, missing %0d %0d %0d %0d",
                     drops[0], drops[1], drops[2], drops[3], v[15:0], sb_missing[0], sb_missing[1], sb_missing[2],
                     sb_missing[3]));
      if (v[15:0] != 0)
        fail($sformatf("marks carried behind a backlog: MERGEDROP %0d", v[15:0]));
      if (sb_missing[0] == 0)
        fail("marks carried behind a backlog: the hit queue of partition 0 never overflowed");
      for (int p = 0; p < 4; p++) begin
        if (drops[p] != sb_missing[p])
          fail($sformatf("marks carried behind a backlog: partition %0d lost %0d primitives but HITDROP reads %0d", p,
                         sb_missing[p], drops[p]));
        // A full queue would send the marks of that partition as beats of their own and end the case.
        if (p != 0 && sb_missing[p] != 0)
          fail($sformatf("marks carried behind a backlog: partition %0d lost %0d primitives", p, sb_missing[p]));
      end
    endtask

    // ----------------------------------------------------------------
    // drain reads of a primitive whose write still waits in the write buffer of merge SRAM 1

    // wire of chain A (0) or B (1) for closure i of n at close sample cs, spread along the chain, alternating
    // between odd and even wires from one close sample to the next
    function automatic int spread_wire(int chain, int cs, int i, int n);
      return 30 * chain + (cs % 2) + 2 * ((i * 15) / n);
    endfunction

    // Close sample c is odd, so its one primitive, from wire 119, goes to SRAM 1. Partition 1 emits it at slot 59
    // of its frame c+3 behind 30 closures of chain A and 20 forced closes of chain B (tot 127), both at c+1, which
    // nearly fill its hit queue. Partitions 0, 2 and 3 keep sending, so the merge takes one primitive in four from
    // partition 1 and the primitive reaches the insert stage two frames later, with partition 1's marks for c-1 and
    // c right behind it. prim_ready is low from frame c+1 and rises release_cycles cycles into frame c+6, so that
    // the drain reads the last of the 24 primitives of c-3 as the primitive is stored, then the one primitive of
    // c-2 from SRAM 1. The insert stage has meanwhile sent a run of entries to SRAM 1, so the drain reaches c
    // while the write still waits behind older ones in that SRAM's buffer, and must wait for it. A drain that reads
    // the SRAM instead sends the word that the address held before.
    task automatic buffered_drain_case(int c, int lower_count, int upper_count, int upper_stop, int release_cycles,
                                       int extra);

      // move the write buffer of SRAM 1 on by one place for each extra primitive, alone at an odd close sample
      for (int i = 0; i < extra; i++)
        pulse_closing(0, 5, sf0 + c - 20 - 2 * i, 1);

      // 24 primitives at c-3 and one at c-2
      for (int i = 0; i < 24; i++)
        pulse_closing((i % 2) * 2, i / 2, sf0 + c - 3, 1);
      pulse_closing(0, 30, sf0 + c - 2, 1);

      // partition 1: the primitive of c behind its own backlog
      for (int w = 30; w < 50; w++)
        add_pulse(1, w, sf0 + c - 126, sf0 + c, 1000);
      for (int w = 0; w < 30; w++)
        pulse_closing(1, w, sf0 + c + 1, 1);
      pulse_closing(1, 59, sf0 + c, 1);

      // partitions 0 and 2: lower_count closures a chain and frame, 15 in frame c+2
      for (int f = c + 2; f <= c + 6; f++)
        for (int l = 0; l < 4; l += 2) begin
          int n = (f == c + 2) ? 15 : lower_count;
          for (int i = 0; i < n; i++) begin
            pulse_closing(l, spread_wire(0, f, i, n), sf0 + f, 1);
            pulse_closing(l, spread_wire(1, f - 1, i, n), sf0 + f - 1, 1);
          end
        end

      // partition 3: upper_count a chain and frame from frame c+3, none after slot upper_stop of frame c+5
      for (int f = c + 3; f <= c + 5; f++)
        for (int i = 0; i < upper_count; i++) begin
          int w = spread_wire(0, f - 2, i, upper_count);
          if (f < c + 5 || 2 * w < upper_stop)
            pulse_closing(3, w, sf0 + f - 2, 1);
          if (f >= c + 4) begin
            w = spread_wire(1, f - 3, i, upper_count);
            if (f < c + 5 || 2 * (w - 30) + 1 < upper_stop)
              pulse_closing(3, w, sf0 + f - 3, 1);
          end
        end
    endtask

    // The release points were found by simulation. Every case still reaches the buffered write with its release a
    // cycle earlier or later, and two of them do at two cycles. The extra primitives put the primitive of c in a
    // different one of the four places of the write buffer in each case. The cases are 130 frames apart, so that
    // the forced closes of partition 1 can start again.
    task automatic test_buffered_drain();
      int missing;
      int cases [4][6] = '{'{131, 8, 9, 40, 15, 2}, '{261, 8, 11, 20, 21, 1}, '{391, 8, 9, 40, 16, 2},
                           '{521, 8, 11, 20, 22, 1}};
      noise_amp = 0;
      set_baseline(CFG_IDENT);
      start_segment("drain behind a buffered write", CFG_IDENT);
      note("partition 1: the only primitive of close samples 131, 261, 391 and 521 reaches the merge behind its queue");
      foreach (cases[k])
        buffered_drain_case(cases[k][0], cases[k][1], cases[k][2], cases[k][3], cases[k][4], cases[k][5]);

      // prim_ready low from frame c+1 until the release point
      fork
        send_frames(cases[3][0] + 16);
        foreach (cases[k]) begin
          wait_slot(sf0 + cases[k][0] + 1, 0);
          ready_mode = 1;
          wait_slot(sf0 + cases[k][0] + 6, 0);
          repeat (cases[k][4])
            @(negedge core_clk);
          ready_mode = 0;
        end
      join
      flush();
      end_segment(1'b0, missing);
      expect_no_drops("after the drain behind a buffered write");
    endtask

    // ----------------------------------------------------------------
    // test mode: scan_clk clocks both domains and the reset pins act directly

    // AWREADY, WREADY and ARREADY must stay low for n AXI cycles
    task automatic expect_not_ready(int n, string what);
      repeat (n) begin
        @(posedge s_axi_aclk);
        if (s_axi_awready || s_axi_wready || s_axi_arready || s_axi_bvalid || s_axi_rvalid)
          fail($sformatf("%s: AWREADY %b WREADY %b ARREADY %b BVALID %b RVALID %b", what, s_axi_awready,
                         s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid));
      end
    endtask

    task automatic test_test_mode();
      axi_result_t res;
      int waited;
      quiet = 1'b1;
      note("test_mode 1 and scan_en 0, both domains on scan_clk");
      check_reset_values("test mode after power-up");
      if (errors != 0)
        return;

      // registers reached through the port on the scan clock
      for (int p = 0; p < 4; p++) begin
        cfg_write(p, 'h40, 'h1111 * (p + 1));
        cfg_write(p, 'h44, 'h0123 + 16 * p);
        cfg_write(p, 7 * p + 3, 'h0800 + p);
      end
      cfg_write(-1, 'h43, 'h2468);
      for (int p = 0; p < 4; p++)
        check_part_regs(p, "test mode");
      axi_write(preg(2, 'h41), 'h5555, 4'b1101, res);
      if (res.resp != SLVERR)
        fail($sformatf("test mode: write with WSTRB 1101 answered %0d", res.resp));
      reg_expect(preg(2, 'h41), 0, "test mode: A2 after a refused write");

      // the AXI reset pin acts at once and keeps the configuration
      note("AXI reset with a read response waiting");
      axi_drive_point();
      drive_arvalid = 1'b1;
      drive_araddr = TOP_ID;
      drive_rready = 1'b0;
      do
        @(posedge s_axi_aclk);
      while (!(s_axi_arvalid && s_axi_arready));
      @(negedge core_clk);
      drive_arvalid = 1'b0;
      do
        @(posedge s_axi_aclk);
      while (!s_axi_rvalid);
      repeat (3)
        @(negedge core_clk);
      axi_reset_assert();
      #1;
      if (s_axi_rvalid || s_axi_awready || s_axi_arready)
        fail("test mode: RVALID or a ready output did not fall with the AXI reset pin");
      expect_not_ready(30, "test mode: AXI reset pin low");
      @(negedge core_clk);
      drive_aresetn = 1'b1;
      waited = 0;
      while (!s_axi_arready && waited < 40) begin
        @(posedge s_axi_aclk);
        waited++;
      end
      note($sformatf("ARREADY rose %0d cycles after the AXI reset pin", waited));
      if (waited > 4)
        fail($sformatf("test mode: ARREADY rose %0d cycles after the AXI reset pin", waited));
      for (int p = 0; p < 4; p++)
        check_part_regs(p, "test mode after an AXI reset");

      // the core reset pin acts at once; a read offered meanwhile waits for it
      note("core reset for 40 cycles with a read offered during it");
      fork
        core_reset(40);
        begin
          repeat (4)
            @(negedge core_clk);
          axi_read(TOP_ID, res, 400);
        end
        begin
          repeat (4)
            @(negedge core_clk);
          expect_not_ready(16, "test mode: core reset pin low");
        end
      join
      if (res.resp != OKAY || res.data !== {16'h0, ID_VALUE})
        fail($sformatf("test mode: read offered during the core reset gave response %0d data %h", res.resp,
                       res.data));
      if (res.hs_cycle <= res.start_cycle + 36)
        fail($sformatf("test mode: read taken %0d cycles into a 40-cycle core reset", res.hs_cycle - res.start_cycle));
      check_reset_values("test mode after a core reset");
    endtask

    // HITDROP of each partition against its primitives missing at the port, then cleared
    task automatic check_hit_drops(string what, int missing);
      int drops[4];
      int total = 0;
      logic [31:0] v;
      for (int p = 0; p < 4; p++) begin
        reg_read(preg(p, 'h60), v);
        drops[p] = v[15:0];
        total += drops[p];
      end
      reg_read(TOP_MERGEDROP, v);
      note($sformatf("%s: HITDROP %0d %0d %0d %0d, MERGEDROP %0d, missing at the port %0d (%0d %0d %0d %0d)", what,
                     drops[0], drops[1], drops[2], drops[3], v[15:0], missing, sb_missing[0], sb_missing[1],
                     sb_missing[2], sb_missing[3]));
      if (v[15:0] != 0)
        fail($sformatf("%s: MERGEDROP %0d while the merge inserted at its full rate", what, v[15:0]));
      if (total != missing)
        fail($sformatf("%s: %0d primitives missing but %0d counted in HITDROP", what, missing, total));
      for (int p = 0; p < 4; p++) begin
        if (drops[p] != sb_missing[p])
          fail($sformatf("%s: partition %0d lost %0d primitives but HITDROP reads %0d", what, p, sb_missing[p],
                         drops[p]));
        if (sb_missing[p] == 0)
          fail($sformatf("%s: the hit queue of partition %0d never overflowed", what, p));
      end

      // a write clears one partition's counter and leaves the others
      begin
        axi_result_t res;
        reg_write(preg(2, 'h60), $urandom, res);
      end
      for (int p = 0; p < 4; p++)
        reg_expect(preg(p, 'h60), (p == 2) ? 0 : 32'(drops[p]), $sformatf("%s: HITDROP %0d after a write to HITDROP 2",
                                                                           what, p));
    endtask

    // the first primitive lost must have found every block of the merge in use
    task automatic check_fill();
      int list[$];
      int blocks = 0;
      int first_loss = -1;
      sb.closes(list);
      foreach (list[i])
        if (first_loss < 0 && sb.observed_at(list[i]) < sb.expected_at(list[i]))
          first_loss = list[i];
      if (first_loss < 0)
        return;
      foreach (list[i])
        if (list[i] <= first_loss + 5)
          blocks += (sb.expected_at(list[i]) + 15) / 16;
      note($sformatf("first loss at close %0d, %0d blocks needed up to it", first_loss, blocks));
      if (blocks < 64)
        fail($sformatf("a primitive of close %0d was lost while the merge needed only %0d of 64 blocks",
                       first_loss, blocks));
    endtask

    // ----------------------------------------------------------------
    // drain of a close sample ahead of its watermarks

    // the merge must hold nothing once a segment has flushed
    task automatic merge_empty_check(string what);
      logic [31:0] v;
      reg_read(TOP_MERGELEVEL, v);
      if (v[15:0] != 0)
        fail($sformatf("%s: MERGELEVEL %0d after the flush", what, v[15:0]));
`ifdef MERGE_PROBES
      if (!merge_idle)
        fail($sformatf("%s: a merge block or descriptor is still in use after the flush", what));
`endif
    endtask

    // The last wire of each chain B waits for its neighbour, so with three or five wire taps its primitive of sample
    // D leaves an upper half right after the watermark of D-1 and reaches the merge two or three cycles after the
    // drain has taken D. Every second sample closes wire 59 of all four partitions beside none, one or 4 to 40 other
    // primitives, and prim_ready is throttled in phases. The drain is then on the last stored entry of D when a
    // late one arrives, or done with D, or behind.
    //
    // With three taps wire 59 is the only late wire and has the frame's first output slot. A watermark that no
    // primitive carries rides on the next primitive written, which would be wire 59's own, so wire 58 closes at
    // D+1 to carry it from the frame's last output slot. Every sixth sample then holds wire 59 of partition 1
    // alone, because two upper halves' late primitives both arrive before the drain can take D.
    task automatic merge_late_entries(int samples);
      int pct [3] = '{100, 70, 45};
      foreach (last_close[l, w])
        last_close[l][w] = (w == 59 || (H == 1 && w == 58)) ? 1 << 30 : -10;
      for (int c = 4; c < samples + 4; c++) begin
        if (c % 2 == 0)
          for (int l = 0; l < 4; l++) begin
            if (H != 1 || c % 6 != 2 || l == 1)
              pulse_closing(l, 59, sf0 + c, 1);
            if (H == 1)
              pulse_closing(l, 58, sf0 + c + 1, 1);
          end
        // Leave every sixth sample to the late primitives alone, so the drain is on the last stored entry when
        // the first late primitive of the upper halves arrives.
        if (c % 6 == 2)
          close_many(c, 1);
        else if (c % 6 != 0)
          close_many(c, $urandom_range(40, 4));
      end
      for (int k = 0; k < samples + 8; k += 10) begin
        ready_mode = 2;
        ready_pct = pct[(k / 10) % 3];
        send_frames(10);
      end
      ready_mode = 0;
    endtask

    task automatic test_merge_drain();
      int missing;
      int total;
      int frame;
      logic [31:0] v;
      noise_amp = 0;
      set_baseline(CFG_IDENT);
      note($sformatf("REG_WIRE_TAPS %0d: the last wire of each chain B has a lag of %0d frames (lower) and %0d (upper)",
                     REG_WIRE_TAPS, wire_lag(59, 1'b0), wire_lag(59, 1'b1)));

      // late entries into the sample being drained, with prim_ready throttled
      start_segment("late entries of the drain sample", CFG_IDENT);
      note("wire 59 of every partition closes on even samples beside 4 to 40 others, prim_ready at 100, 70, 45%");
      merge_late_entries(150);
      flush();
      end_segment(1'b0, missing);
      expect_no_drops("after late entries of the drain sample");
      merge_empty_check("late entries of the drain sample");

      // one primitive every 8 samples, nothing older: it leaves once the watermarks reach the sample before it
      start_segment("isolated primitives", CFG_IDENT);
      note("one primitive each from wire 0 of partition 0 and wire 59 of partition 3 every 8 samples");
      for (int c = 8; c < 80; c += 8) begin
        pulse_closing(0, 0, sf0 + c, 1);
        pulse_closing(3, 59, sf0 + c, 1);
      end
      send_frames(82);
      flush();
      note($sformatf("isolated primitives: largest latency %0d strobes after the frame start of the close sample",
                     sb.latency_max));
      // The upper halves make the mark of sample D after upper frame D+5, at least 360 strobes after the frame start
      // of D. A drain that takes D once every watermark has reached D-1 sends an isolated primitive before that.
      if (sb.latency_max >= 360)
        fail($sformatf("isolated primitives: a primitive left %0d strobes after its frame start, so the drain waited for the watermarks of its own sample",
                       sb.latency_max));
      end_segment(1'b0, missing);
      merge_empty_check("isolated primitives");

      // the drain stopped inside sample D while D+63 is stored and D+64 arrives, then released during D+64
      start_segment("window with the drain inside a sample", CFG_IDENT);
      frame = 2;
      note($sformatf("prim_ready low from sample 0: 40 primitives at sample %0d, 4 from the lower halves at %0d, 30 at %0d",
                     frame, frame + 63, frame + 64));
      ready_mode = 1;
      for (int i = 0; i < 40; i++)
        pulse_closing(i % 4, 10 + i / 4, sf0 + frame, 1);
      for (int l = 0; l < 4; l += 2) begin
        pulse_closing(l, 5, sf0 + frame + 63, 1);
        pulse_closing(l, 6, sf0 + frame + 63, 1);
      end
      for (int w = 0; w < 30; w++)
        pulse_closing(0, w, sf0 + frame + 64, 1);
      fork
        send_frames(frame + 70);
        begin
          wait_slot(sf0 + frame + 64, 0);
          ready_mode = 0;
        end
      join
      flush();
      begin
        int beyond = 0;
        int list[$];
        sb.closes(list);
        foreach (list[i])
          if (list[i] != frame + 64 && sb.observed_at(list[i]) != sb.expected_at(list[i]))
            fail($sformatf("window: close %0d has %0d primitives at the port, expected %0d", list[i],
                           sb.observed_at(list[i]), sb.expected_at(list[i])));
        beyond = sb.expected_at(frame + 64) - sb.observed_at(frame + 64);
        end_segment(1'b1, missing);
        reg_read(TOP_MERGEDROP, v);
        note($sformatf("window: %0d of the 30 primitives of sample %0d dropped, MERGEDROP %0d", beyond, frame + 64,
                       v[15:0]));
        if (beyond == 0 || beyond == 30)
          fail($sformatf("window: %0d of 30 primitives of sample %0d dropped, so the drain did not leave sample %0d while they arrived",
                         beyond, frame + 64, frame));
        if (missing != beyond || v[15:0] != beyond)
          fail($sformatf("window: %0d missing, %0d beyond the window, MERGEDROP %0d", missing, beyond, v[15:0]));
      end
      merge_empty_check("window with the drain inside a sample");

      // core reset while the drain reads a sample ahead of its watermarks
      start_segment("core reset inside the drain sample", CFG_IDENT);
`ifdef MERGE_PROBES
      note("core reset in the first cycle in which the drain holds unread entries of a sample not yet passed");
`else
      note("core reset 40 cycles into sample 12, after a level read that must find entries in the merge");
`endif
      foreach (last_close[l, w])
        last_close[l][w] = -10;
      for (int c = 2; c < 30; c++)
        close_many(c, $urandom_range(30, 10));
      ready_mode = 2;
      ready_pct = 60;
      fork
        begin
          send_frames(30);
        end
        begin
          wait_slot(sf0 + 12, 0);
`ifdef MERGE_PROBES
          do
            @(posedge core_clk);
          while (!merge_open_ahead);
`else
          // Wait a fixed 40 cycles, which with seed 13 ends the level read below in the middle of a 38-cycle span
          // with the drain sample open ahead of its watermarks. The port cannot show that span, only a merge that
          // still holds entries.
          repeat (40)
            @(posedge core_clk);
          reg_read(TOP_MERGELEVEL, v);
          if (v[15:0] == 0)
            fail("core reset inside the drain sample: MERGELEVEL 0 before the reset, so the merge held nothing");
          note($sformatf("core reset with MERGELEVEL %0d", v[15:0]));
`endif
          traffic_stop = 1'b1;
          core_reset(20);
        end
      join
      ready_mode = 0;
      cycle_q.delete();
      end_segment_cut();
      reg_read(TOP_MERGELEVEL, v);
      if (v[15:0] != 0)
        fail($sformatf("MERGELEVEL %0d after a core reset", v[15:0]));
`ifdef MERGE_PROBES
      if (!merge_idle)
        fail("a merge block or descriptor in use after a core reset");
`endif
      start_segment("after a core reset inside the drain sample", CFG_IDENT);
      merge_late_entries(40);
      flush();
      end_segment(1'b0, missing);
      expect_no_drops("after a core reset inside the drain sample");
      merge_empty_check("after a core reset inside the drain sample");

`ifdef MERGE_PROBES
      // what the segments reached
      note($sformatf("drain on the last entry of its sample with the next one in the insert stage: %0d same block, %0d new block",
                     merge_hold_slot, merge_hold_link));
      note($sformatf("drain sample ahead of its watermarks: %0d reads, %0d cycles behind a buffered write, %0d cycles without credit",
                     merge_ahead, merge_buffered, merge_stalled));
      note($sformatf("drain sample passed by every watermark: %0d cycles behind a buffered write", merge_buffered_passed));
      note($sformatf("entries of an emptied drain sample: %0d", merge_reopen));
      note($sformatf("drain sample open: %0d entries 63 samples on stored, %0d 64 samples on dropped, %0d descriptors taken by the sample 64 on within a frame of their release",
                     merge_edge_store, merge_edge_drop, merge_reuse));
      note($sformatf("core resets with the drain sample open ahead of its watermarks: %0d", merge_reset_open));
      if (merge_ahead == 0 || merge_stalled == 0 || merge_edge_store == 0 || merge_edge_drop == 0 ||
          merge_reuse == 0 || merge_reset_open == 0)
        fail("a case of the drain ahead of the watermarks was not reached");
      if (H == 0)
        note("with one wire tap no entry reaches the drain sample, so the last-entry, emptied and buffered cases are unreachable");
      else if (merge_hold_slot == 0 || merge_reopen == 0)
        fail("an entry of the drain sample never met the drain on its last entry or after the sample emptied");

      // The drain behind a buffered write is reached in the run queue_boundary, after the watermarks.
      if (merge_buffered == 0)
        note("not reached: the drain ahead of the watermarks behind a write that its SRAM has not taken yet");

      // A late entry follows its partition's watermark of D-1 by a few cycles, and the drain reads at most one entry a
      // cycle from there, so it cannot be on the sixteenth entry of a block yet.
      if (merge_hold_link == 0)
        note("not reached: a late entry of the drain sample that links a new block while the drain is on the last entry");
`else
      note("built without MERGE_PROBES: the merge store cases are judged at the port only, and their counts are not kept");
`endif
    endtask
  endclass

  testbench bench = new;

  // ------------------------------------------------------------------
  // run

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    foreach (ped_value[w])
      ped_value[w] = $urandom_range(2500, 1500);
    foreach (lane_offset[l])
      lane_offset[l] = $urandom_range(20);
    mirror_reset();
    set_baseline(CFG_IDENT);
    note($sformatf("seed %0d, core_clk period %0.4f ns, REG_WIRE_TAPS %0d", seed, period_ns, REG_WIRE_TAPS));
    bench.reset_both(20, 10);
    bench.wait_ready("power-up");

    case (test_name)
      "workload": bench.test_workload();
      "reset_mid": bench.test_reset_mid();
      "reset_min": bench.test_reset_min();
      "reset_sweep": bench.test_reset_sweep();
      "config": bench.test_config();
      "burst": bench.test_burst();
      "restart": bench.test_restart();
      "lanes": bench.test_lanes();
      "stall": bench.test_stall();
      "test_mode": bench.test_test_mode();
      "dense": bench.test_dense();
      "queue_boundary": bench.test_queue_boundary();
      "sustained": bench.test_sustained();
      "pedestal_pause": bench.test_pedestal_pause();
      "merge_drain": bench.test_merge_drain();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    repeat (10)
      @(negedge core_clk);
    note($sformatf("%0d primitives left the east port", prim_count));
    note($sformatf("latency rule checked on %0d primitives, %0d after their deadline, largest %0d strobes",
                   latency_checked, latency_late, latency_max));
    note($sformatf("longest full-rate run at the east port %0d cycles", latency_run_max));
`ifdef MERGE_PROBES
    note($sformatf("merge drain reads held for a buffered write: %0d ahead of the watermarks, %0d after them",
                   merge_buffered, merge_buffered_passed));

    // Report the hold cases D1a, D1b and D4 of the merge drain review. A plusarg such as +reach_D1a names a case
    // that the run must reach, and a count of zero then fails.
    begin
      string names [3] = '{"D1a", "D1b", "D4"};
      string cases [3] = '{"the drain held on its last entry while the next one joins the same block",
                           "the drain held on its last entry while the next one links a new block",
                           "the drain ahead of the watermarks held for a write still in its buffer"};
      int counts [3];
      counts = '{merge_hold_slot, merge_hold_link, merge_buffered};
      foreach (names[i]) begin
        note($sformatf("case %s: %0d cycles with %s", names[i], counts[i], cases[i]));
        if ($test$plusargs({"reach_", names[i]}) && counts[i] == 0)
          fail($sformatf("case %s was not reached: no cycle with %s", names[i], cases[i]));
      end
    end
`endif
    note($sformatf("latency rule not judged on %0d primitives, in segments with drops or cut by a core reset",
                   latency_unjudged));
    $display("FIGURE cycles %0d", cycle);
    if (errors == 0) begin
      note("passed");
      $display("BENCH PASS");
    end else begin
      note($sformatf("%0d errors", errors));
      $display("BENCH FAIL");
      $error("%0d errors", errors);
    end
    $finish;
  end
endmodule
