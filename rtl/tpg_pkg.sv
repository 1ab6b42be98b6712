// Almonte-TPG shared constants
package tpg_pkg;

  // sizing
  localparam int REG_WIRE_TAPS = 1;
  localparam int UPPER_OFFSET = 6;
  localparam int SLOTS = 60;
  localparam int WIRES = 60;
  localparam int HIT_QUEUE_DEPTH = 32;

  // partition register map (cfg_addr)
  localparam logic [7:0] REG_PED_LAST = 8'h3B;
  localparam logic [7:0] REG_A1 = 8'h40;
  localparam logic [7:0] REG_A2 = 8'h41;
  localparam logic [7:0] REG_C = 8'h42;
  localparam logic [7:0] REG_TH = 8'h43;
  localparam logic [7:0] REG_TL = 8'h44;
  localparam logic [7:0] REG_G_BASE = 8'h48;
  localparam logic [7:0] REG_HITDROP = 8'h60;
  localparam logic [7:0] REG_APPLY = 8'h7F;

  // top register map (AXI byte offsets)
  localparam logic [15:0] TOP_ID = 16'h0000;
  localparam logic [15:0] TOP_CTRL = 16'h0004;
  localparam logic [15:0] TOP_STATUS = 16'h0008;
  localparam logic [15:0] TOP_FRAME = 16'h000C;
  localparam logic [15:0] TOP_MISMATCH = 16'h0010;
  localparam logic [15:0] TOP_REALIGN = 16'h0014;
  localparam logic [15:0] TOP_MERGEDROP = 16'h0018;
  localparam logic [15:0] TOP_MERGELEVEL = 16'h001C;
  localparam logic [15:0] ID_VALUE = 16'h5447;

  // AXI address regions
  localparam logic [15:0] PART_BASE = 16'h1000;
  localparam logic [15:0] PART_STRIDE = 16'h0400;
  localparam logic [15:0] BCAST_BASE = 16'h2000;

  // reset values
  localparam logic [15:0] TH_RESET = 16'h7FFF;
  localparam logic [11:0] G_CENTRE_RESET = 12'd1024;

  // top level
  localparam int CORE_READY_CYCLES = 15;
  localparam logic [7:0] PLANE_V_WIRE_OFFSET = 8'd120;
  localparam int MERGE_BLOCKS = 64;
  localparam int MERGE_BLOCK_ENTRIES = 16;

endpackage
