// Scan shift testbench
`timescale 1ns/1ps

module scan_shift_tb;

`ifdef BLOCK
  localparam int CHAINS = 20;
`else
  localparam int CHAINS = 4;
`endif
  localparam int LEVEL_CHAINS = 4;
  localparam real PERIOD_NS = 40.0;

  logic scan_clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  // Hold shift mode with the resets released and every functional clock still
`ifdef BLOCK
  wire [143:0] raw_out;
  wire [63:0] prim_data;
  wire prim_valid;
  wire s_axi_awready;
  wire s_axi_wready;
  wire s_axi_bvalid;
  wire [1:0] s_axi_bresp;
  wire s_axi_arready;
  wire s_axi_rvalid;
  wire [31:0] s_axi_rdata;
  wire [1:0] s_axi_rresp;

  almonte_tpg dut (
    .core_clk(1'b0),
    .core_rst_n(1'b1),
    .s_axi_aclk(1'b0),
    .s_axi_aresetn(1'b1),
    .smp_data(64'd0),
    .smp_valid(4'd0),
    .smp_first(1'b0),
    .raw_in(144'd0),
    .raw_out(raw_out),
    .prim_data(prim_data),
    .prim_valid(prim_valid),
    .prim_ready(1'b1),
    .s_axi_awvalid(1'b0),
    .s_axi_awready(s_axi_awready),
    .s_axi_awaddr(16'd0),
    .s_axi_wvalid(1'b0),
    .s_axi_wready(s_axi_wready),
    .s_axi_wdata(32'd0),
    .s_axi_wstrb(4'd0),
    .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bready(1'b1),
    .s_axi_bresp(s_axi_bresp),
    .s_axi_arvalid(1'b0),
    .s_axi_arready(s_axi_arready),
    .s_axi_araddr(16'd0),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(1'b1),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp),
    .scan_clk(scan_clk),
    .scan_en(1'b1),
    .test_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );
`else
  wire [31:0] hit_data;
  wire hit_valid;
  wire hit_last;
  wire hit_mark;
  wire [15:0] cfg_rdata;
  wire cfg_rvalid;
  wire [15:0] xlo_z_out;
  wire xlo_z_out_valid;
  wire [15:0] xhi_z_out;
  wire xhi_z_out_valid;

  // The partition's clock pin is fed by the top's clock mux, which gives it the scan clock in shift mode.
  tpg_partition dut (
    .clk(scan_clk),
    .rst_n(1'b1),
    .lane_data(16'd0),
    .lane_valid(1'b0),
    .lane_first(1'b0),
    .hit_data(hit_data),
    .hit_valid(hit_valid),
    .hit_last(hit_last),
    .hit_mark(hit_mark),
    .hit_ready(1'b1),
    .cfg_addr(8'd0),
    .cfg_wdata(16'd0),
    .cfg_wen(1'b0),
    .cfg_ren(1'b0),
    .cfg_rdata(cfg_rdata),
    .cfg_rvalid(cfg_rvalid),
    .xlo_z_in(16'd0),
    .xlo_z_in_valid(1'b0),
    .xlo_z_out(xlo_z_out),
    .xlo_z_out_valid(xlo_z_out_valid),
    .xhi_z_in(16'd0),
    .xhi_z_in_valid(1'b0),
    .xhi_z_out(xhi_z_out),
    .xhi_z_out_valid(xhi_z_out_valid),
    .plane_upper(1'b0),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .scan_en(1'b1),
    .test_mode(1'b1)
  );
`endif

  always #(PERIOD_NS / 2) scan_clk = ~scan_clk;

  // Read the chain lengths of one level from its chain order file
  function automatic void read_chains(string path, output int lengths[LEVEL_CHAINS]);
    int file;
    int line_number;
    string line;
    int chain;
    int position;
    string flop_name;

    foreach (lengths[c]) lengths[c] = 0;
    file = $fopen(path, "r");
    if (file == 0) $fatal(1, "scan: can't open chain order file %s", path);
    line_number = 0;
    while ($fgets(line, file) > 0) begin
      line_number++;
      if (line.len() > 0 && line[line.len() - 1] == "\n") line = line.substr(0, line.len() - 2);
      if (line.len() == 0 || line[0] == "#") continue;
      if ($sscanf(line, "%d %d %s", chain, position, flop_name) != 3)
        $fatal(1, "scan: %s line %0d not understood: '%s'", path, line_number, line);
      if (chain < 0 || chain >= LEVEL_CHAINS)
        $fatal(1, "scan: %s line %0d names chain %0d", path, line_number, chain);
      if (position != lengths[chain])
        $fatal(1, "scan: %s line %0d gives position %0d of chain %0d, expected %0d", path, line_number, position,
               chain, lengths[chain]);
      lengths[chain]++;
    end
    $fclose(file);
    foreach (lengths[c])
      if (lengths[c] == 0) $fatal(1, "scan: %s lists no flop for chain %0d", path, c);
    $display("scan: %s: chains of %0d, %0d, %0d and %0d flops", path, lengths[0], lengths[1], lengths[2],
             lengths[3]);
  endfunction

  int length[CHAINS];
  int longest;
  int shortest;
  int shifts;
  bit pattern[CHAINS][];
  logic delivered[CHAINS][];
  int seed = 1;
  real timeout_us;

  initial begin
    string path;
    int level_lengths[LEVEL_CHAINS];
    int failures;

    // Take the chain lengths at this level's pins
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
`ifdef BLOCK
    if (!$value$plusargs("top_chains=%s", path)) $fatal(1, "scan: +top_chains=FILE is missing");
    read_chains(path, level_lengths);
    for (int c = 0; c < LEVEL_CHAINS; c++) length[c] = level_lengths[c];
    if (!$value$plusargs("partition_chains=%s", path)) $fatal(1, "scan: +partition_chains=FILE is missing");
    read_chains(path, level_lengths);
    for (int c = LEVEL_CHAINS; c < CHAINS; c++) length[c] = level_lengths[c % LEVEL_CHAINS];
`else
    if (!$value$plusargs("chains=%s", path)) $fatal(1, "scan: +chains=FILE is missing");
    read_chains(path, level_lengths);
    foreach (length[c]) length[c] = level_lengths[c];
`endif

    // Draw a pattern twice as long as the longest chain, so that every chain is filled and emptied at least once
    longest = 0;
    shortest = length[0];
    foreach (length[c]) begin
      if (length[c] > longest) longest = length[c];
      if (length[c] < shortest) shortest = length[c];
    end
    shifts = 2 * longest;
    void'($urandom(seed));
    foreach (pattern[c]) begin
      pattern[c] = new[shifts];
      delivered[c] = new[shifts];
      for (int n = 0; n < shifts; n++) pattern[c][n] = $urandom_range(1, 0);
    end
    $display("scan: %0d chains, %0d to %0d flops, %0d shifts at %.0f ns, seed %0d", CHAINS, shortest,
             longest, shifts, PERIOD_NS, seed);

    // Shift: drive scan_in after the falling edge and take scan_out before the next rising edge
    for (int n = 0; n < shifts; n++) begin
      foreach (scan_in[c]) scan_in[c] = pattern[c][n];
      @(posedge scan_clk);
      @(negedge scan_clk);
      foreach (scan_out[c]) delivered[c][n] = scan_out[c];
      if ((n + 1) % 500 == 0) $display("scan: %0d of %0d shifts", n + 1, shifts);
    end

    // Check that bit n comes out after shift n + length - 1, and that nothing is unknown from then on
    failures = 0;
    foreach (length[c]) begin
      int mismatches;
      int unknown;
      int first_bad;
      mismatches = 0;
      unknown = 0;
      first_bad = -1;
      for (int n = length[c] - 1; n < shifts; n++) begin
        if ($isunknown(delivered[c][n])) unknown++;
        if (delivered[c][n] !== pattern[c][n - length[c] + 1]) begin
          mismatches++;
          if (first_bad < 0) first_bad = n;
        end
      end
      if (mismatches == 0) begin
        $display("scan: chain %0d: %0d flops, %0d bits delivered intact", c, length[c], shifts - length[c] + 1);
      end else begin
        failures++;
        $display("scan: chain %0d: %0d flops, %0d of %0d bits wrong (%0d unknown), first at shift %0d%s", c,
                 length[c], mismatches, shifts - length[c] + 1, unknown, first_bad, delay_found(c));
      end
    end

    if (failures > 0) $fatal(1, "scan: FAILED, %0d of %0d chains broken", failures, CHAINS);
    $display("scan: PASSED, %0d chains", CHAINS);
    $finish;
  end

  // Name the shift count after which a chain's output does follow its input, for the report of a broken chain
  function automatic string delay_found(int c);
    for (int delay = 1; delay < shifts - 64; delay++) begin
      bit follows;
      follows = 1;
      for (int n = delay - 1; n < shifts && follows; n++)
        if (delivered[c][n] !== pattern[c][n - delay + 1]) follows = 0;
      if (follows) return $sformatf(", the pattern arrives after %0d shifts", delay);
    end
    return ", the pattern never arrives";
  endfunction

  // Stop a hung run
  initial begin
    if (!$value$plusargs("timeout_us=%f", timeout_us)) timeout_us = 1000.0;
    #(timeout_us * 1000.0);
    $fatal(1, "scan: FAILED, time-out after %.0f us", timeout_us);
  end

endmodule
