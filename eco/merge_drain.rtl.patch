diff --git a/rtl/tpg_merge_store.sv b/rtl/tpg_merge_store.sv
index f457452..a690392 100644
--- a/rtl/tpg_merge_store.sv
+++ b/rtl/tpg_merge_store.sv
@@ -91,12 +91,10 @@ module tpg_merge_store (
   logic [3:0][15:0] watermark_distance;
   logic [3:0]  watermark_passed;
   logic        drain_hold;
-  logic        drain_active;
-  logic        pass_over;
   logic        last_entry;
   logic        last_in_block;
   logic        release_block;
-  logic        sample_done;
+  logic        drain_emptied;
   logic        drain_advance;
   logic [BLOCKS-1:0] allocate_mask;
   logic [BLOCKS-1:0] release_mask;
@@ -201,7 +199,7 @@ module tpg_merge_store (
   assign write_address = {entry_block, entry_slot[3:1]};
   assign write_data = stage_primitive;
 
-  // drain: close samples in order, once every watermark has reached them
+  // drain: close samples in order, each moved on from once every watermark has reached it
   assign drain_desc_index = drain_sample[5:0];
   assign drain_desc_valid = desc_valid[drain_desc_index];
   assign drain_head = desc_head[drain_desc_index];
@@ -252,20 +250,21 @@ module tpg_merge_store (
     end
   end
 
+  // Read a sample's entries as they arrive, ahead of its watermarks, so the port keeps running while a late
+  // partition still sends to it. The entry in the insert stage may be appended to the tail that the drain is
+  // about to empty, so the drain neither reads its last entry nor moves on while that stage holds its sample.
   assign drain_hold = stage_valid & (stage_sample == drain_sample);
-  assign drain_active = (&watermark_passed) & ~drain_hold;
-  assign pass_over = drain_active & ~drain_desc_valid;
 
   assign read_bank = drain_index[0] ^ drain_sample[0];
   assign read_address = {drain_head, drain_index[3:1]};
   assign query_address = read_address;
-  assign read_valid = drain_active & drain_desc_valid & read_credit & ~query_match[read_bank];
+  assign read_valid = drain_desc_valid & read_credit & ~query_match[read_bank] & ~(last_entry & drain_hold);
 
   assign last_entry = (drain_head == drain_tail) & ({1'b0, drain_index} + 5'd1 == drain_fill);
   assign last_in_block = drain_index == 4'(ENTRIES - 1);
-  assign sample_done = read_valid & last_entry;
+  assign drain_emptied = read_valid & last_entry;
   assign release_block = read_valid & (last_entry | last_in_block);
-  assign drain_advance = pass_over | sample_done;
+  assign drain_advance = (&watermark_passed) & ~drain_hold & (~drain_desc_valid | drain_emptied);
 
   // block pool
   assign allocate_mask = allocate ? (BLOCKS'(1) << new_block) : '0;
@@ -287,7 +286,7 @@ module tpg_merge_store (
       if (store) begin
         desc_valid[insert_index] <= 1'b1;
       end
-      if (sample_done) begin
+      if (drain_emptied) begin
         desc_valid[drain_desc_index] <= 1'b0;
       end
     end
