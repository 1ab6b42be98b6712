// Time-ordered merge of the four primitive streams
module tpg_merge (
  input  logic             clk,
  input  logic             rst_n,

  // partition hit ports
  input  logic [3:0][31:0] hit_data,
  input  logic [3:0]       hit_valid,
  input  logic [3:0]       hit_last,
  input  logic [3:0]       hit_mark,
  output logic [3:0]       hit_ready,

  // east port
  output logic             prim_valid,
  input  logic             prim_ready,
  output logic [63:0]      prim_data,

  // status
  output logic             drop,
  output logic [10:0]      level
);

  import tpg_pkg::*;

  logic [3:0]       entry_valid;
  logic [3:0]       entry_mark;
  logic [3:0]       entry_carry;
  logic [3:0][15:0] entry_sample;
  logic [3:0][63:0] entry_primitive;
  logic [3:0]       entry_pop;

  logic [1:0][2:0]  bank_pending;
  logic             write_valid;
  logic             write_bank;
  logic [8:0]       write_address;
  logic [63:0]      write_data;
  logic [8:0]       query_address;
  logic [1:0]       query_match;
  logic             read_credit;
  logic             read_valid;
  logic             read_bank;
  logic [8:0]       read_address;
  logic [1:0]       bank_data_valid;
  logic [1:0][63:0] bank_data;

  // partition inputs, plane V wires numbered from 120
  for (genvar p = 0; p < 4; p++) begin : g_input
    tpg_merge_input #(
      .WIRE_OFFSET(p >= 2 ? PLANE_V_WIRE_OFFSET : 8'd0)
    ) u_input (
      .clk            (clk),
      .rst_n          (rst_n),
      .hit_data       (hit_data[p]),
      .hit_valid      (hit_valid[p]),
      .hit_last       (hit_last[p]),
      .hit_mark       (hit_mark[p]),
      .hit_ready      (hit_ready[p]),
      .entry_valid    (entry_valid[p]),
      .entry_mark     (entry_mark[p]),
      .entry_carry    (entry_carry[p]),
      .entry_sample   (entry_sample[p]),
      .entry_primitive(entry_primitive[p]),
      .entry_pop      (entry_pop[p])
    );
  end

  tpg_merge_store u_store (
    .clk            (clk),
    .rst_n          (rst_n),
    .entry_valid    (entry_valid),
    .entry_mark     (entry_mark),
    .entry_carry    (entry_carry),
    .entry_sample   (entry_sample),
    .entry_primitive(entry_primitive),
    .entry_pop      (entry_pop),
    .bank_pending   (bank_pending),
    .write_valid    (write_valid),
    .write_bank     (write_bank),
    .write_address  (write_address),
    .write_data     (write_data),
    .query_address  (query_address),
    .query_match    (query_match),
    .read_credit    (read_credit),
    .leave          (prim_valid && prim_ready),
    .read_valid     (read_valid),
    .read_bank      (read_bank),
    .read_address   (read_address),
    .drop           (drop),
    .level          (level)
  );

  // two banks, consecutive entries of a block alternate between them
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

  tpg_merge_output u_output (
    .clk       (clk),
    .rst_n     (rst_n),
    .issue     (read_valid),
    .credit    (read_credit),
    .bank_valid(bank_data_valid),
    .bank_data (bank_data),
    .prim_valid(prim_valid),
    .prim_ready(prim_ready),
    .prim_data (prim_data)
  );

endmodule
