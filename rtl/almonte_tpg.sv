// Almonte-TPG top level
module almonte_tpg (
  input  logic          core_clk,
  input  logic          core_rst_n,
  input  logic          s_axi_aclk,
  input  logic          s_axi_aresetn,

  // west edge
  input  logic [63:0]   smp_data,
  input  logic [3:0]    smp_valid,
  input  logic          smp_first,
  input  logic [143:0]  raw_in,

  // east edge
  output logic [143:0]  raw_out,
  output logic [63:0]   prim_data,
  output logic          prim_valid,
  input  logic          prim_ready,

  // AXI4-Lite
  input  logic          s_axi_awvalid,
  output logic          s_axi_awready,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [15:0]   s_axi_awaddr,
  // verilator lint_on UNUSEDSIGNAL
  input  logic          s_axi_wvalid,
  output logic          s_axi_wready,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [31:0]   s_axi_wdata,
  input  logic [3:0]    s_axi_wstrb,
  // verilator lint_on UNUSEDSIGNAL
  output logic          s_axi_bvalid,
  input  logic          s_axi_bready,
  output logic [1:0]    s_axi_bresp,
  input  logic          s_axi_arvalid,
  output logic          s_axi_arready,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [15:0]   s_axi_araddr,
  // verilator lint_on UNUSEDSIGNAL
  output logic          s_axi_rvalid,
  input  logic          s_axi_rready,
  output logic [31:0]   s_axi_rdata,
  output logic [1:0]    s_axi_rresp,

  // test
  input  logic          scan_clk,
  input  logic          scan_en,
  input  logic          test_mode,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [19:0]   scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [19:0]   scan_out
);

  logic core_clock;
  logic axi_clock;
  // Each synchronized reset also clears its domain's crossing registers
  // synchronously, so these nets are used both ways.
  // verilator lint_off SYNCASYNCNET
  logic core_reset_n;
  logic axi_reset_n;
  // verilator lint_on SYNCASYNCNET

  logic        request_valid;
  logic        request_write;
  logic [15:2] request_address;
  logic [15:0] request_data;
  logic        core_ready;
  logic        core_busy;
  logic        response_valid;
  logic [15:0] response_data;

  logic [3:0][7:0]  cfg_addr;
  logic [3:0][15:0] cfg_wdata;
  logic [3:0]       cfg_wen;
  logic [3:0]       cfg_ren;
  logic [3:0][15:0] cfg_rdata;
  logic [3:0]       cfg_rvalid;

  logic [3:0][15:0] lane_data;
  logic [3:0]       lane_valid;
  logic [3:0]       lane_first;
  logic             started;
  logic [15:0]      frame;
  logic             mismatch;
  logic             realign;

  logic [3:0][31:0] hit_data;
  logic [3:0]       hit_valid;
  logic [3:0]       hit_last;
  logic [3:0]       hit_mark;
  logic [3:0]       hit_ready;
  logic             merge_drop;
  logic [10:0]      merge_level;

  logic [3:0][15:0] xlo_z_in;
  logic [3:0]       xlo_z_in_valid;
  logic [3:0][15:0] xhi_z_in;
  logic [3:0]       xhi_z_in_valid;
  // the outputs at the plane ends have no receiver
  // verilator lint_off UNUSEDSIGNAL
  logic [3:0][15:0] xlo_z_out;
  logic [3:0]       xlo_z_out_valid;
  logic [3:0][15:0] xhi_z_out;
  logic [3:0]       xhi_z_out_valid;
  // verilator lint_on UNUSEDSIGNAL
  logic [3:0][3:0]  partition_scan_out;

  // clock roots
  tpg_clock_mux u_core_clock_mux (
    .clk_in   (core_clk),
    .scan_clk (scan_clk),
    .test_mode(test_mode),
    .clk_out  (core_clock)
  );

  tpg_clock_mux u_axi_clock_mux (
    .clk_in   (s_axi_aclk),
    .scan_clk (scan_clk),
    .test_mode(test_mode),
    .clk_out  (axi_clock)
  );

  // reset synchronizers
  tpg_reset_sync u_core_reset_sync (
    .clk      (core_clock),
    .rst_n_in (core_rst_n),
    .test_mode(test_mode),
    .rst_n_out(core_reset_n)
  );

  tpg_reset_sync u_axi_reset_sync (
    .clk      (axi_clock),
    .rst_n_in (s_axi_aresetn),
    .test_mode(test_mode),
    .rst_n_out(axi_reset_n)
  );

  // register access
  tpg_axi_slave u_axi_slave (
    .clk            (axi_clock),
    .rst_n          (axi_reset_n),
    .s_axi_awvalid  (s_axi_awvalid),
    .s_axi_awready  (s_axi_awready),
    .s_axi_awaddr   (s_axi_awaddr[15:2]),
    .s_axi_wvalid   (s_axi_wvalid),
    .s_axi_wready   (s_axi_wready),
    .s_axi_wdata    (s_axi_wdata[15:0]),
    .s_axi_wstrb    (s_axi_wstrb[1:0]),
    .s_axi_bvalid   (s_axi_bvalid),
    .s_axi_bready   (s_axi_bready),
    .s_axi_bresp    (s_axi_bresp),
    .s_axi_arvalid  (s_axi_arvalid),
    .s_axi_arready  (s_axi_arready),
    .s_axi_araddr   (s_axi_araddr[15:2]),
    .s_axi_rvalid   (s_axi_rvalid),
    .s_axi_rready   (s_axi_rready),
    .s_axi_rdata    (s_axi_rdata),
    .s_axi_rresp    (s_axi_rresp),
    .request_valid  (request_valid),
    .request_write  (request_write),
    .request_address(request_address),
    .request_data   (request_data),
    .core_ready     (core_ready),
    .core_busy      (core_busy),
    .response_valid (response_valid),
    .response_data  (response_data)
  );

  tpg_regfile u_regfile (
    .clk            (core_clock),
    .rst_n          (core_reset_n),
    .request_valid  (request_valid),
    .request_write  (request_write),
    .request_address(request_address),
    .request_data   (request_data),
    .core_ready     (core_ready),
    .core_busy      (core_busy),
    .response_valid (response_valid),
    .response_data  (response_data),
    .cfg_addr       (cfg_addr),
    .cfg_wdata      (cfg_wdata),
    .cfg_wen        (cfg_wen),
    .cfg_ren        (cfg_ren),
    .cfg_rdata      (cfg_rdata),
    .cfg_rvalid     (cfg_rvalid),
    .frame_start    (lane_valid & lane_first),
    .started        (started),
    .frame          (frame),
    .mismatch       (mismatch),
    .realign        (realign),
    .merge_drop     (merge_drop),
    .merge_level    (merge_level)
  );

  // samples to the partitions
  tpg_distributor u_distributor (
    .clk       (core_clock),
    .rst_n     (core_reset_n),
    .core_ready(core_ready),
    .smp_data  (smp_data),
    .smp_valid (smp_valid),
    .smp_first (smp_first),
    .lane_data (lane_data),
    .lane_valid(lane_valid),
    .lane_first(lane_first),
    .started   (started),
    .frame     (frame),
    .mismatch  (mismatch),
    .realign   (realign)
  );

  // partitions: 0 and 1 plane U, 2 and 3 plane V, odd ones the upper halves
  tpg_partition u_part0 (
    .clk            (core_clock),
    .rst_n          (core_reset_n),
    .lane_data      (lane_data[0]),
    .lane_valid     (lane_valid[0]),
    .lane_first     (lane_first[0]),
    .hit_data       (hit_data[0]),
    .hit_valid      (hit_valid[0]),
    .hit_last       (hit_last[0]),
    .hit_mark       (hit_mark[0]),
    .hit_ready      (hit_ready[0]),
    .cfg_addr       (cfg_addr[0]),
    .cfg_wdata      (cfg_wdata[0]),
    .cfg_wen        (cfg_wen[0]),
    .cfg_ren        (cfg_ren[0]),
    .cfg_rdata      (cfg_rdata[0]),
    .cfg_rvalid     (cfg_rvalid[0]),
    .xlo_z_in       (xlo_z_in[0]),
    .xlo_z_in_valid (xlo_z_in_valid[0]),
    .xlo_z_out      (xlo_z_out[0]),
    .xlo_z_out_valid(xlo_z_out_valid[0]),
    .xhi_z_in       (xhi_z_in[0]),
    .xhi_z_in_valid (xhi_z_in_valid[0]),
    .xhi_z_out      (xhi_z_out[0]),
    .xhi_z_out_valid(xhi_z_out_valid[0]),
    .plane_upper    (1'b0),
    .scan_in        (scan_in[7:4]),
    .scan_out       (partition_scan_out[0]),
    .scan_en        (scan_en),
    .test_mode      (test_mode)
  );

  tpg_partition u_part1 (
    .clk            (core_clock),
    .rst_n          (core_reset_n),
    .lane_data      (lane_data[1]),
    .lane_valid     (lane_valid[1]),
    .lane_first     (lane_first[1]),
    .hit_data       (hit_data[1]),
    .hit_valid      (hit_valid[1]),
    .hit_last       (hit_last[1]),
    .hit_mark       (hit_mark[1]),
    .hit_ready      (hit_ready[1]),
    .cfg_addr       (cfg_addr[1]),
    .cfg_wdata      (cfg_wdata[1]),
    .cfg_wen        (cfg_wen[1]),
    .cfg_ren        (cfg_ren[1]),
    .cfg_rdata      (cfg_rdata[1]),
    .cfg_rvalid     (cfg_rvalid[1]),
    .xlo_z_in       (xlo_z_in[1]),
    .xlo_z_in_valid (xlo_z_in_valid[1]),
    .xlo_z_out      (xlo_z_out[1]),
    .xlo_z_out_valid(xlo_z_out_valid[1]),
    .xhi_z_in       (xhi_z_in[1]),
    .xhi_z_in_valid (xhi_z_in_valid[1]),
    .xhi_z_out      (xhi_z_out[1]),
    .xhi_z_out_valid(xhi_z_out_valid[1]),
    .plane_upper    (1'b1),
    .scan_in        (scan_in[11:8]),
    .scan_out       (partition_scan_out[1]),
    .scan_en        (scan_en),
    .test_mode      (test_mode)
  );

  tpg_partition u_part2 (
    .clk            (core_clock),
    .rst_n          (core_reset_n),
    .lane_data      (lane_data[2]),
    .lane_valid     (lane_valid[2]),
    .lane_first     (lane_first[2]),
    .hit_data       (hit_data[2]),
    .hit_valid      (hit_valid[2]),
    .hit_last       (hit_last[2]),
    .hit_mark       (hit_mark[2]),
    .hit_ready      (hit_ready[2]),
    .cfg_addr       (cfg_addr[2]),
    .cfg_wdata      (cfg_wdata[2]),
    .cfg_wen        (cfg_wen[2]),
    .cfg_ren        (cfg_ren[2]),
    .cfg_rdata      (cfg_rdata[2]),
    .cfg_rvalid     (cfg_rvalid[2]),
    .xlo_z_in       (xlo_z_in[2]),
    .xlo_z_in_valid (xlo_z_in_valid[2]),
    .xlo_z_out      (xlo_z_out[2]),
    .xlo_z_out_valid(xlo_z_out_valid[2]),
    .xhi_z_in       (xhi_z_in[2]),
    .xhi_z_in_valid (xhi_z_in_valid[2]),
    .xhi_z_out      (xhi_z_out[2]),
    .xhi_z_out_valid(xhi_z_out_valid[2]),
    .plane_upper    (1'b0),
    .scan_in        (scan_in[15:12]),
    .scan_out       (partition_scan_out[2]),
    .scan_en        (scan_en),
    .test_mode      (test_mode)
  );

  tpg_partition u_part3 (
    .clk            (core_clock),
    .rst_n          (core_reset_n),
    .lane_data      (lane_data[3]),
    .lane_valid     (lane_valid[3]),
    .lane_first     (lane_first[3]),
    .hit_data       (hit_data[3]),
    .hit_valid      (hit_valid[3]),
    .hit_last       (hit_last[3]),
    .hit_mark       (hit_mark[3]),
    .hit_ready      (hit_ready[3]),
    .cfg_addr       (cfg_addr[3]),
    .cfg_wdata      (cfg_wdata[3]),
    .cfg_wen        (cfg_wen[3]),
    .cfg_ren        (cfg_ren[3]),
    .cfg_rdata      (cfg_rdata[3]),
    .cfg_rvalid     (cfg_rvalid[3]),
    .xlo_z_in       (xlo_z_in[3]),
    .xlo_z_in_valid (xlo_z_in_valid[3]),
    .xlo_z_out      (xlo_z_out[3]),
    .xlo_z_out_valid(xlo_z_out_valid[3]),
    .xhi_z_in       (xhi_z_in[3]),
    .xhi_z_in_valid (xhi_z_in_valid[3]),
    .xhi_z_out      (xhi_z_out[3]),
    .xhi_z_out_valid(xhi_z_out_valid[3]),
    .plane_upper    (1'b1),
    .scan_in        (scan_in[19:16]),
    .scan_out       (partition_scan_out[3]),
    .scan_en        (scan_en),
    .test_mode      (test_mode)
  );

  // plane ends: no neighbour below the lower halves or above the upper ones
  assign xlo_z_in[0] = 16'h0000;
  assign xlo_z_in_valid[0] = 1'b0;
  assign xlo_z_in[2] = 16'h0000;
  assign xlo_z_in_valid[2] = 1'b0;
  assign xhi_z_in[1] = 16'h0000;
  assign xhi_z_in_valid[1] = 1'b0;
  assign xhi_z_in[3] = 16'h0000;
  assign xhi_z_in_valid[3] = 1'b0;

  // edge exchange, plane U and plane V
  tpg_exchange u_exchange_u (
    .clk              (core_clock),
    .rst_n            (core_reset_n),
    .lower_z_out      (xhi_z_out[0]),
    .lower_z_out_valid(xhi_z_out_valid[0]),
    .upper_z_out      (xlo_z_out[1]),
    .upper_z_out_valid(xlo_z_out_valid[1]),
    .lower_z_in       (xhi_z_in[0]),
    .lower_z_in_valid (xhi_z_in_valid[0]),
    .upper_z_in       (xlo_z_in[1]),
    .upper_z_in_valid (xlo_z_in_valid[1])
  );

  tpg_exchange u_exchange_v (
    .clk              (core_clock),
    .rst_n            (core_reset_n),
    .lower_z_out      (xhi_z_out[2]),
    .lower_z_out_valid(xhi_z_out_valid[2]),
    .upper_z_out      (xlo_z_out[3]),
    .upper_z_out_valid(xlo_z_out_valid[3]),
    .lower_z_in       (xhi_z_in[2]),
    .lower_z_in_valid (xhi_z_in_valid[2]),
    .upper_z_in       (xlo_z_in[3]),
    .upper_z_in_valid (xlo_z_in_valid[3])
  );

  // primitives to the east port
  tpg_merge u_merge (
    .clk       (core_clock),
    .rst_n     (core_reset_n),
    .hit_data  (hit_data),
    .hit_valid (hit_valid),
    .hit_last  (hit_last),
    .hit_mark  (hit_mark),
    .hit_ready (hit_ready),
    .prim_valid(prim_valid),
    .prim_ready(prim_ready),
    .prim_data (prim_data),
    .drop      (merge_drop),
    .level     (merge_level)
  );

  // raw bus, two halves in separate channels
  tpg_passthrough #(
    .WIDTH(72)
  ) u_passthrough_low (
    .clk     (core_clock),
    .data_in (raw_in[71:0]),
    .data_out(raw_out[71:0])
  );

  tpg_passthrough #(
    .WIDTH(72)
  ) u_passthrough_high (
    .clk     (core_clock),
    .data_in (raw_in[143:72]),
    .data_out(raw_out[143:72])
  );

  // Top chains 0 to 3 are stitched in the layout flow; the partitions'
  // chains pass through their own scan pins.
  assign scan_out = {partition_scan_out[3], partition_scan_out[2], partition_scan_out[1], partition_scan_out[0], 4'b0000};

endmodule
