// Four-state reset testbench
`timescale 1ns/1ps

module four_state_tb;

  localparam real CORE_PERIOD_NS = 8.5333;
  localparam int CORE_RESET_CYCLES = 16;
  localparam int AXI_RESET_CYCLES = 8;
  localparam int PARTITIONS = 4;
  localparam int CONTROLS = 6 + 4 * PARTITIONS;

  // pins
  logic core_clk = 1'b0;
  logic s_axi_aclk = 1'b0;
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
  logic scan_clk = 1'b0;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [19:0] scan_in = '0;
  wire [19:0] scan_out;

  almonte_tpg dut (.*);

  // Run the AXI clock at half the core clock, rising with every second core edge
  initial begin
    forever begin
      #(CORE_PERIOD_NS / 2.0);
      core_clk = 1'b1;
      s_axi_aclk = ~s_axi_aclk;
      #(CORE_PERIOD_NS / 2.0);
      core_clk = 1'b0;
    end
  end

  always #20 scan_clk = ~scan_clk;

  // Gather the control outputs, the partitions' as seen at their own pins
  wire [CONTROLS-1:0] control = {
    dut.u_part3.xhi_z_out_valid, dut.u_part3.xlo_z_out_valid, dut.u_part3.cfg_rvalid, dut.u_part3.hit_valid,
    dut.u_part2.xhi_z_out_valid, dut.u_part2.xlo_z_out_valid, dut.u_part2.cfg_rvalid, dut.u_part2.hit_valid,
    dut.u_part1.xhi_z_out_valid, dut.u_part1.xlo_z_out_valid, dut.u_part1.cfg_rvalid, dut.u_part1.hit_valid,
    dut.u_part0.xhi_z_out_valid, dut.u_part0.xlo_z_out_valid, dut.u_part0.cfg_rvalid, dut.u_part0.hit_valid,
    s_axi_rvalid, s_axi_bvalid, s_axi_arready, s_axi_wready, s_axi_awready, prim_valid
  };

  function automatic string control_name(int index);
    string top_names[6] = '{"prim_valid", "s_axi_awready", "s_axi_wready", "s_axi_arready", "s_axi_bvalid",
                            "s_axi_rvalid"};
    string partition_names[4] = '{"hit_valid", "cfg_rvalid", "xlo_z_out_valid", "xhi_z_out_valid"};
    if (index < 6) return top_names[index];
    return $sformatf("u_part%0d.%s", (index - 6) / 4, partition_names[(index - 6) % 4]);
  endfunction

  // Check every control output in every core cycle from the release of both resets on
  longint cycle = 0;
  longint released_at = -1;
  longint known_from[CONTROLS];
  int unknown_cycles[CONTROLS];
  int active_cycles[CONTROLS];
  int data_unknown = 0;
  int unknown_at_start = 0;
  int errors = 0;
  string phase = "reset";

  initial foreach (known_from[i]) known_from[i] = -1;

  always @(negedge core_clk) begin
    cycle <= cycle + 1;
    if (cycle == 1) unknown_at_start = $countbits(control, 1'bx, 1'bz);
    foreach (known_from[i]) begin
      if ($isunknown(control[i])) begin
        known_from[i] = -1;
        if (released_at >= 0) begin
          unknown_cycles[i]++;
          errors++;
          if (unknown_cycles[i] <= 3)
            $display("four_state: ERROR cycle %0d (%s): %s is %b", cycle, phase, control_name(i), control[i]);
        end
      end else begin
        if (known_from[i] < 0) known_from[i] = cycle;
        if (control[i] === 1'b1) active_cycles[i]++;
      end
    end
    if (released_at >= 0) begin
      if (prim_valid === 1'b1 && $isunknown(prim_data)) begin
        data_unknown++;
        if (data_unknown <= 3) $display("four_state: ERROR cycle %0d: prim_data %h while prim_valid", cycle, prim_data);
      end
      if (s_axi_rvalid === 1'b1 && $isunknown({s_axi_rdata, s_axi_rresp})) begin
        data_unknown++;
        if (data_unknown <= 3) $display("four_state: ERROR cycle %0d: read data %h response %b", cycle, s_axi_rdata, s_axi_rresp);
      end
      if (s_axi_bvalid === 1'b1 && $isunknown(s_axi_bresp)) begin
        data_unknown++;
        if (data_unknown <= 3) $display("four_state: ERROR cycle %0d: write response %b", cycle, s_axi_bresp);
      end
    end
  end

  // Run the lanes: a strobe every cycle, a frame every 60, noise under 40 with pulses of 1 to 6 samples on random
  // wires, and a random east stall
  bit lanes_running = 0;
  int slot = 0;
  int pulse_left[4][60];
  int pulse_height[4][60];

  always @(negedge core_clk) begin
    if (lanes_running) begin
      smp_valid <= 4'hF;
      smp_first <= (slot == 0);
      for (int l = 0; l < 4; l++) begin
        int value;
        if (pulse_left[l][slot] == 0 && $urandom_range(199) == 0) begin
          pulse_left[l][slot] = $urandom_range(6, 1);
          pulse_height[l][slot] = $urandom_range(40000, 300);
        end
        value = $urandom_range(40);
        if (pulse_left[l][slot] > 0) begin
          value += pulse_height[l][slot];
          pulse_left[l][slot]--;
        end
        smp_data[16 * l +: 16] <= (value > 65535) ? 16'hFFFF : 16'(value);
      end
      slot <= (slot == 59) ? 0 : slot + 1;
    end else begin
      smp_valid <= 4'h0;
      smp_first <= 1'b0;
    end
    if (released_at >= 0) prim_ready <= ($urandom_range(9) != 0);
    raw_in <= {$urandom, $urandom, $urandom, $urandom, $urandom};
  end

  // AXI transfers, driven a quarter AXI period after its rising edge
  task automatic axi_step();
    @(posedge s_axi_aclk);
    @(negedge core_clk);
  endtask

  task automatic axi_write(input logic [15:0] address, input logic [15:0] data);
    int wait_cycles;
    axi_step();
    s_axi_awaddr = address;
    s_axi_awvalid = 1'b1;
    s_axi_wdata = {16'h0, data};
    s_axi_wstrb = 4'hF;
    s_axi_wvalid = 1'b1;
    s_axi_bready = 1'b1;
    wait_cycles = 0;
    while (s_axi_awvalid || s_axi_wvalid || s_axi_bready) begin
      bit aw_taken;
      bit w_taken;
      bit b_taken;
      aw_taken = s_axi_awvalid && s_axi_awready === 1'b1;
      w_taken = s_axi_wvalid && s_axi_wready === 1'b1;
      b_taken = s_axi_bready && s_axi_bvalid === 1'b1;
      axi_step();
      if (aw_taken) s_axi_awvalid = 1'b0;
      if (w_taken) s_axi_wvalid = 1'b0;
      if (b_taken) s_axi_bready = 1'b0;
      if (++wait_cycles > 100) $fatal(1, "four_state: FAILED, write to %h not answered in 100 AXI cycles", address);
    end
    $display("four_state: cycle %0d: wrote %h to %h", cycle, data, address);
  endtask

  task automatic axi_read(input logic [15:0] address, output logic [31:0] data);
    int wait_cycles;
    axi_step();
    s_axi_araddr = address;
    s_axi_arvalid = 1'b1;
    s_axi_rready = 1'b1;
    wait_cycles = 0;
    while (s_axi_arvalid || s_axi_rready) begin
      bit ar_taken;
      bit r_taken;
      ar_taken = s_axi_arvalid && s_axi_arready === 1'b1;
      r_taken = s_axi_rready && s_axi_rvalid === 1'b1;
      if (r_taken) data = s_axi_rdata;
      axi_step();
      if (ar_taken) s_axi_arvalid = 1'b0;
      if (r_taken) s_axi_rready = 1'b0;
      if (++wait_cycles > 100) $fatal(1, "four_state: FAILED, read of %h not answered in 100 AXI cycles", address);
    end
    $display("four_state: cycle %0d: read %h from %h", cycle, data, address);
  endtask

  // Read a register and compare it, where an expected value is given
  task automatic check_read(input logic [15:0] address, input int expected = -1);
    logic [31:0] data;
    axi_read(address, data);
    if ($isunknown(data) || (expected >= 0 && data !== 32'(expected))) begin
      errors++;
      $display("four_state: ERROR register %h reads %h%s", address, data,
               expected >= 0 ? $sformatf(", expected %h", expected) : "");
    end
  endtask

  // Assert a reset for its minimum length, starting between two core edges
  task automatic pulse_core_reset();
    @(negedge core_clk);
    core_rst_n = 1'b0;
    repeat (CORE_RESET_CYCLES) @(posedge core_clk);
    @(negedge core_clk);
    core_rst_n = 1'b1;
  endtask

  task automatic pulse_axi_reset();
    axi_step();
    s_axi_aresetn = 1'b0;
    repeat (AXI_RESET_CYCLES) @(posedge s_axi_aclk);
    @(negedge core_clk);
    s_axi_aresetn = 1'b1;
  endtask

  // Pad a name for the table at the end
  function automatic string padded(string text, int width);
    padded = text;
    while (padded.len() < width) padded = {padded, " "};
  endfunction

  int idle_cycles = 500;
  int run_cycles = 6000;
  int after_cycles = 1000;
  int seed = 1;
  real timeout_us;

  initial begin
    int quiet;

    if (!$value$plusargs("idle_cycles=%d", idle_cycles)) idle_cycles = 500;
    if (!$value$plusargs("run_cycles=%d", run_cycles)) run_cycles = 6000;
    if (!$value$plusargs("after_cycles=%d", after_cycles)) after_cycles = 1000;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    $display("four_state: resets at their minimum, %0d idle, %0d running and twice %0d core cycles after a reset in traffic, seed %0d",
             idle_cycles, run_cycles, after_cycles, seed);

    // Hold both resets from the start for their minimum length
    fork
      begin
        repeat (CORE_RESET_CYCLES) @(posedge core_clk);
        @(negedge core_clk);
        core_rst_n = 1'b1;
      end
      begin
        repeat (AXI_RESET_CYCLES) @(posedge s_axi_aclk);
        @(negedge core_clk);
        s_axi_aresetn = 1'b1;
      end
    join
    released_at = cycle;
    phase = "idle";
    $display("four_state: cycle %0d: resets released, %0d control outputs were unknown at start", cycle,
             unknown_at_start);
    if (unknown_at_start == 0)
      $fatal(1, "four_state: FAILED, no control output was unknown at start, so the run did not start from x");

    // Lanes idle, with register traffic once the ready outputs are up
    repeat (idle_cycles / 2) @(negedge core_clk);
    check_read(16'h0000, 16'h5447);
    for (int p = 0; p < PARTITIONS; p++) check_read(16'h1000 + 16'(16'h0400 * p));
    axi_write(16'h0010, 16'h0000);
    check_read(16'h0008, 0);

    // Set hit thresholds above the noise in every partition, to apply with the first frame
    axi_write(16'h2000 + 4 * 16'h43, 16'd200);
    axi_write(16'h2000 + 4 * 16'h44, 16'd100);
    axi_write(16'h0004, 16'h0001);
    repeat (idle_cycles / 2) @(negedge core_clk);

    // Lanes running
    phase = "running";
    $display("four_state: cycle %0d: lanes start", cycle);
    lanes_running = 1;
    repeat (run_cycles / 2) @(negedge core_clk);
    check_read(16'h0008, 1);
    check_read(16'h000C);
    repeat (run_cycles / 2) @(negedge core_clk);

    // Each reset alone in mid-traffic
    phase = "core reset in traffic";
    $display("four_state: cycle %0d: core reset for %0d cycles", cycle, CORE_RESET_CYCLES);
    pulse_core_reset();
    repeat (after_cycles / 2) @(negedge core_clk);
    check_read(16'h0000, 16'h5447);
    repeat (after_cycles / 2) @(negedge core_clk);
    phase = "AXI reset in traffic";
    $display("four_state: cycle %0d: AXI reset for %0d AXI cycles", cycle, AXI_RESET_CYCLES);
    pulse_axi_reset();
    repeat (after_cycles / 2) @(negedge core_clk);
    check_read(16'h0000, 16'h5447);
    repeat (after_cycles / 2) @(negedge core_clk);
    lanes_running = 0;

    // Report each control output; one that never rose was not exercised
    quiet = 0;
    foreach (known_from[i]) begin
      $display("four_state: %s known from cycle %0d, 1 in %0d cycles, unknown in %0d after reset",
               padded(control_name(i), 24), known_from[i], active_cycles[i], unknown_cycles[i]);
      if (active_cycles[i] == 0) quiet++;
    end
    if (data_unknown > 0) $display("four_state: %0d cycles with unknown data under a valid", data_unknown);
    if (errors > 0 || data_unknown > 0)
      $fatal(1, "four_state: FAILED, %0d unknown control values and %0d unknown data cycles after reset", errors,
             data_unknown);
    if (quiet > 0) $fatal(1, "four_state: FAILED, %0d control outputs never rose, so the run did not exercise them", quiet);
    $display("four_state: PASSED, %0d cycles after reset", cycle - released_at);
    $finish;
  end

  // Stop a hung run
  initial begin
    if (!$value$plusargs("timeout_us=%f", timeout_us)) timeout_us = 2000.0;
    #(timeout_us * 1000.0);
    $fatal(1, "four_state: FAILED, time-out after %.0f us", timeout_us);
  end

endmodule
