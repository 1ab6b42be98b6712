// Partition in lockstep with release 1.3.1
module tpg_partition #(
  parameter int REG_WIRE_TAPS = tpg_pkg::REG_WIRE_TAPS
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [15:0] lane_data,
  input  logic        lane_valid,
  input  logic        lane_first,
  output logic [31:0] hit_data,
  output logic        hit_valid,
  output logic        hit_last,
  output logic        hit_mark,
  input  logic        hit_ready,
  input  logic [7:0]  cfg_addr,
  input  logic [15:0] cfg_wdata,
  input  logic        cfg_wen,
  input  logic        cfg_ren,
  output logic [15:0] cfg_rdata,
  output logic        cfg_rvalid,
  input  logic [15:0] xlo_z_in,
  input  logic        xlo_z_in_valid,
  output logic [15:0] xlo_z_out,
  output logic        xlo_z_out_valid,
  input  logic [15:0] xhi_z_in,
  input  logic        xhi_z_in_valid,
  output logic [15:0] xhi_z_out,
  output logic        xhi_z_out_valid,
  input  logic        plane_upper,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out,
  input  logic        scan_en,
  input  logic        test_mode
);

  logic [31:0] release_hit_data;
  logic        release_hit_valid;
  logic        release_hit_last;
  logic        release_hit_mark;
  logic [15:0] release_cfg_rdata;
  logic        release_cfg_rvalid;
  logic [15:0] release_xlo_z_out;
  logic        release_xlo_z_out_valid;
  logic [15:0] release_xhi_z_out;
  logic        release_xhi_z_out_valid;
  logic [3:0]  release_scan_out;

  // New partition, which drives the ports
  tpg_partition_new #(
    .REG_WIRE_TAPS(REG_WIRE_TAPS)
  ) u_new (
    .clk(clk),
    .rst_n(rst_n),
    .lane_data(lane_data),
    .lane_valid(lane_valid),
    .lane_first(lane_first),
    .hit_data(hit_data),
    .hit_valid(hit_valid),
    .hit_last(hit_last),
    .hit_mark(hit_mark),
    .hit_ready(hit_ready),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_wen(cfg_wen),
    .cfg_ren(cfg_ren),
    .cfg_rdata(cfg_rdata),
    .cfg_rvalid(cfg_rvalid),
    .xlo_z_in(xlo_z_in),
    .xlo_z_in_valid(xlo_z_in_valid),
    .xlo_z_out(xlo_z_out),
    .xlo_z_out_valid(xlo_z_out_valid),
    .xhi_z_in(xhi_z_in),
    .xhi_z_in_valid(xhi_z_in_valid),
    .xhi_z_out(xhi_z_out),
    .xhi_z_out_valid(xhi_z_out_valid),
    .plane_upper(plane_upper),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .scan_en(scan_en),
    .test_mode(test_mode)
  );

  // Release 1.3.1 on the same inputs
  r131_tpg_partition #(
    .REG_WIRE_TAPS(REG_WIRE_TAPS)
  ) u_release (
    .clk(clk),
    .rst_n(rst_n),
    .lane_data(lane_data),
    .lane_valid(lane_valid),
    .lane_first(lane_first),
    .hit_data(release_hit_data),
    .hit_valid(release_hit_valid),
    .hit_last(release_hit_last),
    .hit_mark(release_hit_mark),
    .hit_ready(hit_ready),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_wen(cfg_wen),
    .cfg_ren(cfg_ren),
    .cfg_rdata(release_cfg_rdata),
    .cfg_rvalid(release_cfg_rvalid),
    .xlo_z_in(xlo_z_in),
    .xlo_z_in_valid(xlo_z_in_valid),
    .xlo_z_out(release_xlo_z_out),
    .xlo_z_out_valid(release_xlo_z_out_valid),
    .xhi_z_in(xhi_z_in),
    .xhi_z_in_valid(xhi_z_in_valid),
    .xhi_z_out(release_xhi_z_out),
    .xhi_z_out_valid(release_xhi_z_out_valid),
    .plane_upper(plane_upper),
    .scan_in(scan_in),
    .scan_out(release_scan_out),
    .scan_en(scan_en),
    .test_mode(test_mode)
  );

  // Comparison
  string  name;
  logic   reset_seen = 1'b0;
  logic   comparing = 1'b0;
  longint cycle = 0;
  longint compared = 0;
  longint mismatches = 0;

  initial begin
    name = $sformatf("%m");
    tpg_lockstep_pkg::partitions++;
  end

  function automatic void compare(string port, logic [31:0] now, logic [31:0] then);
    if (now !== then) begin
      mismatches++;
      tpg_lockstep_pkg::mismatches++;
      if (tpg_lockstep_pkg::printed < tpg_lockstep_pkg::PRINTED_MISMATCHES) begin
        tpg_lockstep_pkg::printed++;
        $display("lockstep: MISMATCH %s.%s in cycle %0d: new %h, release 1.3.1 %h", name, port, cycle, now, then);
      end
    end
  endfunction

  // Sample the ports at the rising edge, as the top's registers take them, from the end of the first reset on.
  // Cycles of later resets are compared too.
  always @(posedge clk) begin
    cycle++;
    if (!rst_n)
      reset_seen <= 1'b1;
    else if (reset_seen)
      comparing <= 1'b1;
    if (comparing) begin
      compared++;
      compare("hit_data", 32'(hit_data), 32'(release_hit_data));
      compare("hit_valid", 32'(hit_valid), 32'(release_hit_valid));
      compare("hit_last", 32'(hit_last), 32'(release_hit_last));
      compare("hit_mark", 32'(hit_mark), 32'(release_hit_mark));
      compare("cfg_rdata", 32'(cfg_rdata), 32'(release_cfg_rdata));
      compare("cfg_rvalid", 32'(cfg_rvalid), 32'(release_cfg_rvalid));
      compare("xlo_z_out", 32'(xlo_z_out), 32'(release_xlo_z_out));
      compare("xlo_z_out_valid", 32'(xlo_z_out_valid), 32'(release_xlo_z_out_valid));
      compare("xhi_z_out", 32'(xhi_z_out), 32'(release_xhi_z_out));
      compare("xhi_z_out_valid", 32'(xhi_z_out_valid), 32'(release_xhi_z_out_valid));
      compare("scan_out", 32'(scan_out), 32'(release_scan_out));
    end
  end

  // Totals, and the verdict from the last partition to finish
  final begin
    $display("lockstep: %s compared %0d cycles, %0d mismatches", name, compared, mismatches);
    if (tpg_lockstep_pkg::fewest_cycles < 0 || compared < tpg_lockstep_pkg::fewest_cycles)
      tpg_lockstep_pkg::fewest_cycles = compared;
    tpg_lockstep_pkg::finished++;
    if (tpg_lockstep_pkg::finished == tpg_lockstep_pkg::partitions) begin
      if (tpg_lockstep_pkg::mismatches == 0 && tpg_lockstep_pkg::fewest_cycles > 0)
        $display("LOCKSTEP PASS %0d cycles, %0d partitions", tpg_lockstep_pkg::fewest_cycles,
                 tpg_lockstep_pkg::partitions);
      else begin
        $display("lockstep: %0d mismatches, fewest compared cycles %0d", tpg_lockstep_pkg::mismatches,
                 tpg_lockstep_pkg::fewest_cycles);
        $display("LOCKSTEP FAIL");
      end
    end
  end

endmodule
