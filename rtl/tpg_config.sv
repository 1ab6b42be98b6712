// Partition configuration registers
module tpg_config #(
  parameter int H = 1
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,
  input  logic [7:0]               cfg_addr,
  input  logic [15:0]              cfg_wdata,
  input  logic                     cfg_wen,
  input  logic                     cfg_ren,
  output logic [15:0]              cfg_rdata,
  output logic                     cfg_rvalid,
  input  logic                     apply_arm,
  input  logic                     apply_done,
  input  logic                     drop,
  output logic                     apply_request,
  output logic [59:0][15:0]        pedestal,
  output logic [15:0]              a1_next,
  output logic [15:0]              a2_next,
  output logic [11:0]              c_next,
  output logic [14:0]              th_next,
  output logic [14:0]              tl_next,
  output logic [4*(H+1)-1:0][11:0] g_next
);

  localparam int TAPS = 4 * (H + 1);
  localparam logic [7:0] G_LAST = tpg_pkg::REG_G_BASE + 8'(TAPS - 1);
  localparam logic [TAPS-1:0][11:0] G_RESET = (TAPS * 12)'(tpg_pkg::G_CENTRE_RESET);

  logic [7:0]             address;
  logic [15:0]            wdata;
  logic                   write;
  logic                   read;
  logic [15:0]            a1_shadow;
  logic [15:0]            a2_shadow;
  logic [11:0]            c_shadow;
  logic [14:0]            th_shadow;
  logic [14:0]            tl_shadow;
  logic [TAPS-1:0][11:0]  g_shadow;
  logic [15:0]            hit_drops;
  logic                   apply_busy;
  logic [15:0]            read_value;
  logic [4:0]             g_offset;
  logic                   reset_open;
  logic                   request_clk;
  logic                   drops_load;
  logic                   drops_clk;
  logic                   next_clk;
  logic                   answer_clk;

  // Register the bus
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write <= 1'b0;
      read <= 1'b0;
    end else begin
      write <= cfg_wen;
      read <= cfg_ren;
    end
  end

  // Keep the register gates open through the reset and for one edge after its release
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reset_open <= 1'b1;
    end else begin
      reset_open <= 1'b0;
    end
  end

  // Hold the request's address and data behind a gate that opens on a request
  tpg_clock_gate u_request_gate (
    .clk(clk),
    .enable(cfg_wen || cfg_ren),
    .scan_en(scan_en),
    .gated_clk(request_clk)
  );

  always_ff @(posedge request_clk) begin
    address <= cfg_addr;
    wdata <= cfg_wdata;
  end

  assign g_offset = address[4:0] - tpg_pkg::REG_G_BASE[4:0];

  // Write each pedestal and shadow register behind a gate of its own
  for (genvar w = 0; w <= int'(tpg_pkg::REG_PED_LAST); w++) begin : g_pedestal
    tpg_config_word #(
      .WIDTH(16),
      .ADDRESS(8'(w)),
      .RESET('0)
    ) u_word (
      .clk(clk),
      .rst_n(rst_n),
      .reset_open(reset_open),
      .scan_en(scan_en),
      .write(write),
      .address(address),
      .wdata(wdata),
      .value(pedestal[w])
    );
  end

  tpg_config_word #(
    .WIDTH(16),
    .ADDRESS(tpg_pkg::REG_A1),
    .RESET('0)
  ) u_a1 (
    .clk(clk),
    .rst_n(rst_n),
    .reset_open(reset_open),
    .scan_en(scan_en),
    .write(write),
    .address(address),
    .wdata(wdata[15:0]),
    .value(a1_shadow)
  );

  tpg_config_word #(
    .WIDTH(16),
    .ADDRESS(tpg_pkg::REG_A2),
    .RESET('0)
  ) u_a2 (
    .clk(clk),
    .rst_n(rst_n),
    .reset_open(reset_open),
    .scan_en(scan_en),
    .write(write),
    .address(address),
    .wdata(wdata[15:0]),
    .value(a2_shadow)
  );

  tpg_config_word #(
    .WIDTH(12),
    .ADDRESS(tpg_pkg::REG_C),
    .RESET('0)
  ) u_c (
    .clk(clk),
    .rst_n(rst_n),
    .reset_open(reset_open),
    .scan_en(scan_en),
    .write(write),
    .address(address),
    .wdata(wdata[11:0]),
    .value(c_shadow)
  );

  tpg_config_word #(
    .WIDTH(15),
    .ADDRESS(tpg_pkg::REG_TH),
    .RESET(tpg_pkg::TH_RESET[14:0])
  ) u_th (
    .clk(clk),
    .rst_n(rst_n),
    .reset_open(reset_open),
    .scan_en(scan_en),
    .write(write),
    .address(address),
    .wdata(wdata[14:0]),
    .value(th_shadow)
  );

  tpg_config_word #(
    .WIDTH(15),
    .ADDRESS(tpg_pkg::REG_TL),
    .RESET('0)
  ) u_tl (
    .clk(clk),
    .rst_n(rst_n),
    .reset_open(reset_open),
    .scan_en(scan_en),
    .write(write),
    .address(address),
    .wdata(wdata[14:0]),
    .value(tl_shadow)
  );

  for (genvar t = 0; t < TAPS; t++) begin : g_tap
    tpg_config_word #(
      .WIDTH(12),
      .ADDRESS(tpg_pkg::REG_G_BASE + 8'(t)),
      .RESET(G_RESET[t])
    ) u_g (
      .clk(clk),
      .rst_n(rst_n),
      .reset_open(reset_open),
      .scan_en(scan_en),
      .write(write),
      .address(address),
      .wdata(wdata[11:0]),
      .value(g_shadow[t])
    );
  end

  // Count dropped primitives until any write clears the count
  assign drops_load = (write && address == tpg_pkg::REG_HITDROP) || (drop && hit_drops != 16'hFFFF);

  tpg_clock_gate u_drops_gate (
    .clk(clk),
    .enable(drops_load || reset_open),
    .scan_en(scan_en),
    .gated_clk(drops_clk)
  );

  always_ff @(posedge drops_clk or negedge rst_n) begin
    if (!rst_n) begin
      hit_drops <= '0;
    end else if (write && address == tpg_pkg::REG_HITDROP) begin
      hit_drops <= '0;
    end else if (drop && hit_drops != 16'hFFFF) begin
      hit_drops <= hit_drops + 16'd1;
    end
  end

  // Track an APPLY from its write until the hit stage has switched
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      apply_request <= 1'b0;
      apply_busy <= 1'b0;
    end else begin
      if (write && address == tpg_pkg::REG_APPLY && wdata[0]) begin
        apply_request <= 1'b1;
      end else if (apply_arm) begin
        apply_request <= 1'b0;
      end
      if (apply_arm) begin
        apply_busy <= 1'b1;
      end else if (apply_done) begin
        apply_busy <= 1'b0;
      end
    end
  end

  // Copy the shadows at the armed frame start, for the units to take in turn
  tpg_clock_gate u_next_gate (
    .clk(clk),
    .enable(apply_arm || reset_open),
    .scan_en(scan_en),
    .gated_clk(next_clk)
  );

  always_ff @(posedge next_clk or negedge rst_n) begin
    if (!rst_n) begin
      a1_next <= '0;
      a2_next <= '0;
      c_next <= '0;
      th_next <= tpg_pkg::TH_RESET[14:0];
      tl_next <= '0;
      g_next <= G_RESET;
    end else if (apply_arm) begin
      a1_next <= a1_shadow;
      a2_next <= a2_shadow;
      c_next <= c_shadow;
      th_next <= th_shadow;
      tl_next <= tl_shadow;
      g_next <= g_shadow;
    end
  end

  // Select the read data
  always_comb begin
    read_value = '0;
    if (address <= tpg_pkg::REG_PED_LAST) begin
      read_value = pedestal[address[5:0]];
    end
    if (address >= tpg_pkg::REG_G_BASE && address <= G_LAST) begin
      read_value = {{4{g_shadow[g_offset][11]}}, g_shadow[g_offset]};
    end
    case (address)
      tpg_pkg::REG_A1:      read_value = a1_shadow;
      tpg_pkg::REG_A2:      read_value = a2_shadow;
      tpg_pkg::REG_C:       read_value = {{4{c_shadow[11]}}, c_shadow};
      tpg_pkg::REG_TH:      read_value = {1'b0, th_shadow};
      tpg_pkg::REG_TL:      read_value = {1'b0, tl_shadow};
      tpg_pkg::REG_HITDROP: read_value = hit_drops;
      tpg_pkg::REG_APPLY:   read_value = {15'h0, apply_request || apply_busy};
      default: ;
    endcase
  end

  // Answer two cycles after the request
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_rvalid <= 1'b0;
    end else begin
      cfg_rvalid <= read;
    end
  end

  tpg_clock_gate u_answer_gate (
    .clk(clk),
    .enable(read || reset_open),
    .scan_en(scan_en),
    .gated_clk(answer_clk)
  );

  always_ff @(posedge answer_clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_rdata <= '0;
    end else if (read) begin
      cfg_rdata <= read_value;
    end
  end

endmodule
