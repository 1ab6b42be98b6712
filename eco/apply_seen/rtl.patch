diff -ru a/rtl/tpg_config.sv b/rtl/tpg_config.sv
--- a/rtl/tpg_config.sv	2026-12-25 09:04:21.594823233 +0000
+++ b/rtl/tpg_config.sv	2026-12-25 09:04:21.860385282 +0000
@@ -40,6 +40,7 @@
   logic [TAPS-1:0][11:0]  g_shadow;
   logic [15:0]            hit_drops;
   logic                   apply_busy;
+  logic                   apply_seen;
   logic [15:0]            read_value;
   logic [4:0]             g_offset;
   logic                   reset_open;
@@ -233,6 +234,15 @@
     end
   end
 
+  // Remember that an APPLY has been armed since the reset
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      apply_seen <= 1'b0;
+    end else if (apply_busy) begin
+      apply_seen <= 1'b1;
+    end
+  end
+
   // Copy the shadows at the armed frame start, for the units to take in turn
   tpg_clock_gate u_next_gate (
     .clk(clk),
@@ -275,7 +285,7 @@
       tpg_pkg::REG_TH:      read_value = {1'b0, th_shadow};
       tpg_pkg::REG_TL:      read_value = {1'b0, tl_shadow};
       tpg_pkg::REG_HITDROP: read_value = hit_drops;
-      tpg_pkg::REG_APPLY:   read_value = {15'h0, apply_request || apply_busy};
+      tpg_pkg::REG_APPLY:   read_value = {14'h0, apply_seen, apply_request || apply_busy};
       default: ;
     endcase
   end
