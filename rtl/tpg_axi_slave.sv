// AXI4-Lite slave port
module tpg_axi_slave (
  input  logic        clk,
  input  logic        rst_n,

  // AXI4-Lite
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [15:2] s_axi_awaddr,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  input  logic [15:0] s_axi_wdata,
  input  logic [1:0]  s_axi_wstrb,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  output logic [1:0]  s_axi_bresp,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  input  logic [15:2] s_axi_araddr,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,

  // request to the core domain
  output logic        request_valid,
  output logic        request_write,
  output logic [15:2] request_address,
  output logic [15:0] request_data,

  // answer from the core domain
  input  logic        core_ready,
  input  logic        core_busy,
  input  logic        response_valid,
  input  logic [15:0] response_data
);

  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  typedef enum logic [1:0] {
    IDLE,
    WAIT,
    RESPOND
  } state_t;

  state_t      state;
  logic        aw_held;
  logic        w_held;
  logic        ar_held;
  logic [15:2] aw_address;
  logic [15:0] w_data;
  logic        w_strobe_ok;
  logic [15:2] ar_address;
  logic [15:0] read_data;

  logic aw_take;
  logic w_take;
  logic ar_take;
  logic write_waiting;
  logic core_free;
  logic reject_write;
  logic launch_write;
  logic launch_read;
  logic launch;
  logic complete;
  logic response_taken;
  logic aw_held_next;
  logic w_held_next;
  logic ar_held_next;

  // channel handshakes
  assign aw_take = s_axi_awvalid & s_axi_awready;
  assign w_take = s_axi_wvalid & s_axi_wready;
  assign ar_take = s_axi_arvalid & s_axi_arready;

  // pick the next transfer, write first
  assign write_waiting = aw_held & w_held;
  assign core_free = core_ready & ~core_busy & ~response_valid;
  assign reject_write = (state == IDLE) & write_waiting & ~w_strobe_ok;
  assign launch_write = (state == IDLE) & write_waiting & w_strobe_ok & core_free;
  assign launch_read = (state == IDLE) & ~write_waiting & ar_held & core_free;
  assign launch = launch_write | launch_read;

  // a transfer at the core ends with its answer or with a core reset
  assign complete = (state == WAIT) & (response_valid | ~core_ready);
  assign response_taken = (s_axi_bvalid & s_axi_bready) | (s_axi_rvalid & s_axi_rready);

  assign aw_held_next = aw_take | (aw_held & ~launch_write & ~reject_write);
  assign w_held_next = w_take | (w_held & ~launch_write & ~reject_write);
  assign ar_held_next = ar_take | (ar_held & ~launch_read);

  // hold flags and ready outputs
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      aw_held <= 1'b0;
      w_held <= 1'b0;
      ar_held <= 1'b0;
      s_axi_awready <= 1'b0;
      s_axi_wready <= 1'b0;
      s_axi_arready <= 1'b0;
    end else begin
      aw_held <= aw_held_next;
      w_held <= w_held_next;
      ar_held <= ar_held_next;
      s_axi_awready <= core_ready & ~aw_held_next;
      s_axi_wready <= core_ready & ~w_held_next;
      s_axi_arready <= core_ready & ~ar_held_next;
    end
  end

  // accepted address and data
  always_ff @(posedge clk) begin
    if (aw_take) begin
      aw_address <= s_axi_awaddr;
    end
    if (w_take) begin
      w_data <= s_axi_wdata;
      w_strobe_ok <= &s_axi_wstrb;
    end
    if (ar_take) begin
      ar_address <= s_axi_araddr;
    end
  end

  // transfer state and responses
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      s_axi_bvalid <= 1'b0;
      s_axi_bresp <= RESP_OKAY;
      s_axi_rvalid <= 1'b0;
      s_axi_rresp <= RESP_OKAY;
      read_data <= 16'h0000;
    end else begin
      case (state)
        IDLE: begin
          if (reject_write) begin
            s_axi_bvalid <= 1'b1;
            s_axi_bresp <= RESP_SLVERR;
            state <= RESPOND;
          end else if (launch) begin
            state <= WAIT;
          end
        end
        WAIT: begin
          if (complete) begin
            state <= RESPOND;
            if (request_write) begin
              s_axi_bvalid <= 1'b1;
              s_axi_bresp <= core_ready ? RESP_OKAY : RESP_SLVERR;
            end else begin
              s_axi_rvalid <= 1'b1;
              s_axi_rresp <= core_ready ? RESP_OKAY : RESP_SLVERR;
              read_data <= core_ready ? response_data : 16'h0000;
            end
          end
        end
        default: begin
          if (response_taken) begin
            s_axi_bvalid <= 1'b0;
            s_axi_rvalid <= 1'b0;
            state <= IDLE;
          end
        end
      endcase
    end
  end

  assign s_axi_rdata = {16'h0000, read_data};

  // Request to the core domain. These registers take no asynchronous reset,
  // so an AXI reset can never land untimed in the core domain.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
    end else if (launch) begin
      request_valid <= 1'b1;
    end else if (complete) begin
      request_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (launch) begin
      request_write <= launch_write;
      request_address <= launch_write ? aw_address : ar_address;
      request_data <= w_data;
    end
  end

endmodule
