diff --git a/tb/almonte_tpg_tb.sv b/tb/almonte_tpg_tb.sv
index e9dbeed..2b42820 100644
--- a/tb/almonte_tpg_tb.sv
+++ b/tb/almonte_tpg_tb.sv
@@ -307,7 +307,6 @@ module almonte_tpg_tb;
   int latency_late = 0;
   int latency_run_max = 0;
   int latency_unjudged = 0;
-  int latency_listed_gap = 0;
 
   // current run of transfers at the east port, and the first strobe at or after its start
   int port_run = 0;
@@ -520,6 +519,178 @@ module almonte_tpg_tb;
     if (reset_seen && $realtime != last_core_rise)
       fail($sformatf("prim_valid changed at %0t, between core clock edges", $realtime));
 
+`ifdef MERGE_PROBES
+  // Each partition's marks at its hit port, after a core reset: the first is mark 0, each explicit mark is newer than
+  // the last one, and a carried mark moves it on by one. The partition ports lie inside the top, so this check is
+  // built only with the merge probes.
+  logic [3:0][15:0] port_mark;
+  logic [3:0] port_second;
+  logic [3:0] port_valid;
+  logic [3:0] port_ready;
+  logic [3:0] port_last;
+  logic [3:0] port_flag;
+  logic [3:0][31:0] port_data;
+
+  assign port_valid = {dut.u_part3.hit_valid, dut.u_part2.hit_valid, dut.u_part1.hit_valid, dut.u_part0.hit_valid};
+  assign port_ready = {dut.u_part3.hit_ready, dut.u_part2.hit_ready, dut.u_part1.hit_ready, dut.u_part0.hit_ready};
+  assign port_last = {dut.u_part3.hit_last, dut.u_part2.hit_last, dut.u_part1.hit_last, dut.u_part0.hit_last};
+  assign port_flag = {dut.u_part3.hit_mark, dut.u_part2.hit_mark, dut.u_part1.hit_mark, dut.u_part0.hit_mark};
+  assign port_data = {dut.u_part3.hit_data, dut.u_part2.hit_data, dut.u_part1.hit_data, dut.u_part0.hit_data};
+
+  always @(posedge core_clk) begin
+    if (!core_rst_n || test_mode || scan_en) begin
+      port_mark <= {4{16'hFFFF}};
+      port_second <= 4'b0000;
+    end else begin
+      for (int p = 0; p < 4; p++)
+        if (port_valid[p] === 1'b1 && port_ready[p] === 1'b1) begin
+          if (port_second[p]) begin
+            port_second[p] <= 1'b0;
+            if (port_flag[p])
+              port_mark[p] <= port_mark[p] + 16'd1;
+          end else if (!port_last[p]) begin
+            port_second[p] <= 1'b1;
+          end else if (port_flag[p]) begin
+            if (port_data[p][15:0] - port_mark[p] == 16'd0 || port_data[p][15:0] - port_mark[p] >= 16'h8000)
+              fail($sformatf("partition %0d sent mark %0d after mark %0d", p, port_data[p][15:0], port_mark[p]));
+            port_mark[p] <= port_data[p][15:0];
+          end
+        end
+    end
+  end
+`endif
+
+  // ------------------------------------------------------------------
+  // merge store probes
+
+  // The drain reads a close sample as its entries arrive, ahead of the watermarks. These probes count the cycles in
+  // which each hazard of that scheme is live, and check every drain read against the last write to its word.
+  // They name nets inside the merge, which a netlist does not keep, so they are built only with MERGE_PROBES.
+`ifdef MERGE_PROBES
+  int merge_hold_slot = 0;
+  int merge_hold_link = 0;
+  int merge_buffered = 0;
+  int merge_buffered_passed = 0;
+  int merge_reopen = 0;
+  int merge_ahead = 0;
+  int merge_stalled = 0;
+  int merge_edge_store = 0;
+  int merge_edge_drop = 0;
+  int merge_reuse = 0;
+  int merge_reset_open = 0;
+  bit merge_emptied = 1'b0;
+  longint merge_freed_at [64];
+  logic [15:0] merge_freed_sample [64];
+  logic [63:0] merge_shadow [2][512];
+  logic [63:0] merge_expect [$];
+  bit merge_open_ahead = 1'b0;
+  bit merge_idle = 1'b0;
+
+  always @(posedge core_clk) begin
+    logic [15:0] ahead;
+    bit passed;
+    bit open;
+    bit buffered_late;
+
+    // drain sample against the insert stage and the watermarks
+    ahead = dut.u_merge.u_store.stage_sample - dut.u_merge.u_store.drain_sample;
+    passed = &dut.u_merge.u_store.watermark_passed;
+    open = dut.u_merge.u_store.drain_desc_valid;
+
+    // The wanted word waits in a write buffer and is not written in this cycle, so a read issued now would reach
+    // the SRAM ahead of the write.
+    if (dut.u_merge.u_store.read_bank)
+      buffered_late = dut.u_merge.query_match[1] &&
+                      !(dut.u_merge.g_bank[1].u_bank.sram_write &&
+                        dut.u_merge.g_bank[1].u_bank.sram_address == dut.u_merge.u_store.read_address);
+    else
+      buffered_late = dut.u_merge.query_match[0] &&
+                      !(dut.u_merge.g_bank[0].u_bank.sram_write &&
+                        dut.u_merge.g_bank[0].u_bank.sram_address == dut.u_merge.u_store.read_address);
+
+    if (!core_rst_n) begin
+      if (open && !passed && reset_seen)
+        merge_reset_open++;
+      merge_expect.delete();
+      merge_emptied = 1'b0;
+    end else begin
+      // check the read that returns now, then queue the one issued now
+      for (int b = 0; b < 2; b++)
+        if (dut.u_merge.bank_data_valid[b]) begin
+          if (merge_expect.size() == 0)
+            fail($sformatf("merge SRAM %0d returned a word that no drain read asked for", b));
+          else if (dut.u_merge.bank_data[b] !== merge_expect[0])
+            fail($sformatf("merge SRAM %0d read %h, but the last write to that word was %h", b,
+                           dut.u_merge.bank_data[b], merge_expect[0]));
+          if (merge_expect.size() != 0)
+            void'(merge_expect.pop_front());
+        end
+      if (dut.u_merge.u_store.read_valid)
+        merge_expect.push_back(merge_shadow[dut.u_merge.u_store.read_bank][dut.u_merge.u_store.read_address]);
+      if (dut.u_merge.u_store.write_valid)
+        merge_shadow[dut.u_merge.u_store.write_bank][dut.u_merge.u_store.write_address] =
+          dut.u_merge.u_store.write_data;
+
+      // Watermarks pass a sample only after every entry of it has left its partition, so no entry may come for a
+      // sample that the drain has left.
+      if (dut.u_merge.u_store.stage_valid && ahead[15])
+        fail($sformatf("merge: entry of close sample %0d after the drain moved on to %0d",
+                       dut.u_merge.u_store.stage_sample, dut.u_merge.u_store.drain_sample));
+
+      // With one wire tap every entry of sample D leaves its partition before the watermark of D-1, so none can
+      // reach the drain sample.
+      if (H == 0 && dut.u_merge.u_store.drain_hold)
+        fail($sformatf("merge: entry of the drain sample %0d in the insert stage with one wire tap",
+                       dut.u_merge.u_store.drain_sample));
+
+      // case counts
+      if (dut.u_merge.u_store.drain_hold && open && dut.u_merge.u_store.last_entry &&
+          dut.u_merge.read_credit && !dut.u_merge.query_match[dut.u_merge.u_store.read_bank]) begin
+        if (dut.u_merge.u_store.insert_desc_fill == 5'd16)
+          merge_hold_link++;
+        else
+          merge_hold_slot++;
+      end
+      if (open && !passed && dut.u_merge.read_credit && buffered_late)
+        merge_buffered++;
+      if (open && passed && dut.u_merge.read_credit && buffered_late)
+        merge_buffered_passed++;
+      if (dut.u_merge.u_store.store && dut.u_merge.u_store.drain_hold && merge_emptied &&
+          !dut.u_merge.u_store.insert_desc_valid)
+        merge_reopen++;
+      if (dut.u_merge.u_store.read_valid && !passed)
+        merge_ahead++;
+      if (open && !passed && !dut.u_merge.read_credit)
+        merge_stalled++;
+      if (open && dut.u_merge.u_store.store && ahead == 16'd63)
+        merge_edge_store++;
+      if (open && dut.u_merge.u_store.drop && ahead == 16'd64)
+        merge_edge_drop++;
+      if (dut.u_merge.u_store.store && !dut.u_merge.u_store.insert_desc_valid &&
+          dut.u_merge.u_store.stage_sample == merge_freed_sample[dut.u_merge.u_store.insert_index] + 16'd64 &&
+          cycle - merge_freed_at[dut.u_merge.u_store.insert_index] < 60)
+        merge_reuse++;
+      if (passed && dut.u_merge.u_store.drain_hold)
+        fail($sformatf("merge: every watermark passed close sample %0d with an entry of it in the insert stage",
+                       dut.u_merge.u_store.drain_sample));
+
+      // the drain sample emptied and still held
+      if (dut.u_merge.u_store.drain_advance)
+        merge_emptied = 1'b0;
+      else if (dut.u_merge.u_store.drain_emptied)
+        merge_emptied = 1'b1;
+      if (dut.u_merge.u_store.drain_emptied) begin
+        merge_freed_at[dut.u_merge.u_store.drain_desc_index] = cycle;
+        merge_freed_sample[dut.u_merge.u_store.drain_desc_index] = dut.u_merge.u_store.drain_sample;
+      end
+    end
+
+    // states that the sequences wait for or check
+    merge_open_ahead = open && !passed;
+    merge_idle = (&dut.u_merge.u_store.free_blocks) && (dut.u_merge.u_store.desc_valid == '0);
+  end
+`endif
+
   // ------------------------------------------------------------------
   // AXI master
 
@@ -1172,21 +1343,7 @@ module almonte_tpg_tb;
       note({$sformatf("%s: latency checked on %0d primitives (%s), %0d after their deadline, ", sb.name,
                       sb.latency_checked, held, sb.latency_late),
             $sformatf("largest %0d strobes, longest full-rate run %0d cycles", sb.latency_max, sb.latency_run_max)});
-
-      // a listed miss is reported and counted, and must still be seen
-      if (sb.latency_listed) begin
-        latency_listed_gap += sb.latency_gap;
-        note($sformatf("%s: LISTED MISS latency, %0d of %0d primitives later than %0d strobes after a gap, first at %s",
-                       sb.name, sb.latency_gap, sb.latency_checked, sb.latency_bound, sb.latency_first_gap));
-        if (sb.latency_gap == 0)
-          fail($sformatf("%s: the listed latency miss is no longer seen", sb.name));
-      end else
-        errors += sb.judge_latency();
-    endfunction
-
-    // report the segment's latency misses as listed
-    function automatic void latency_miss_listed();
-      sb.latency_listed = 1'b1;
+      errors += sb.judge_latency();
     endfunction
 
     // a segment cut by a core reset: what left must be true, nothing more
@@ -2988,11 +3145,6 @@ module almonte_tpg_tb;
       // of chain A at sample 1, 14 of chain B at sample 2 and 5 of chain A at sample 3. The pattern itself is one
       // primitive a cycle, so what the merge could not take of them stays in the hit queues to the end.
       start_segment("close samples of 59 and 61 primitives behind full hit queues", CFG_IDENT);
-
-      // Close sample 2 leaves after its deadline and after a gap at the port. The upper halves' primitives of it
-      // wait in their full hit queues while the merge inserts newer ones of the lower halves in turn, so the port
-      // runs dry before its drain can start. This stands as a listed miss.
-      latency_miss_listed();
       note($sformatf("33 extra closures a partition at samples 1 to 3, then the same pattern, %0d frames", frames));
       for (int l = 0; l < 4; l++) begin
         for (int w = 0; w < 14; w++) begin
@@ -3037,6 +3189,7 @@ module almonte_tpg_tb;
 
       test_carried_marks();
       test_buffered_drain();
+      test_merge_drain();
     endtask
 
     // ----------------------------------------------------------------
@@ -3335,6 +3488,217 @@ module almonte_tpg_tb;
         fail($sformatf("a primitive of close %0d was lost while the merge needed only %0d of 64 blocks",
                        first_loss, blocks));
     endtask
+
+    // ----------------------------------------------------------------
+    // drain of a close sample ahead of its watermarks
+
+    // the merge must hold nothing once a segment has flushed
+    task automatic merge_empty_check(string what);
+      logic [31:0] v;
+      reg_read(TOP_MERGELEVEL, v);
+      if (v[15:0] != 0)
+        fail($sformatf("%s: MERGELEVEL %0d after the flush", what, v[15:0]));
+`ifdef MERGE_PROBES
+      if (!merge_idle)
+        fail($sformatf("%s: a merge block or descriptor is still in use after the flush", what));
+`endif
+    endtask
+
+    // The last wire of each chain B waits for its neighbour, so with three or five wire taps its primitive of sample
+    // D leaves an upper half right after the watermark of D-1 and reaches the merge two or three cycles after the
+    // drain has taken D. Every second sample closes wire 59 of all four partitions beside none, one or 4 to 40 other
+    // primitives, and prim_ready is throttled in phases. The drain is then on the last stored entry of D when a
+    // late one arrives, or done with D, or behind.
+    task automatic merge_late_entries(int samples);
+      int pct [3] = '{100, 70, 45};
+      foreach (last_close[l, w])
+        last_close[l][w] = (w == 59) ? 1 << 30 : -10;
+      for (int c = 4; c < samples + 4; c++) begin
+        if (c % 2 == 0)
+          for (int l = 0; l < 4; l++)
+            pulse_closing(l, 59, sf0 + c, 1);
+        // Leave every sixth sample to the four late primitives alone, so the drain is on the last stored entry
+        // when the first late primitive of the upper halves arrives.
+        if (c % 6 == 2)
+          close_many(c, 1);
+        else if (c % 6 != 0)
+          close_many(c, $urandom_range(40, 4));
+      end
+      for (int k = 0; k < samples + 8; k += 10) begin
+        ready_mode = 2;
+        ready_pct = pct[(k / 10) % 3];
+        send_frames(10);
+      end
+      ready_mode = 0;
+    endtask
+
+    task automatic test_merge_drain();
+      int missing;
+      int total;
+      int frame;
+      logic [31:0] v;
+      noise_amp = 0;
+      set_baseline(CFG_IDENT);
+      note($sformatf("REG_WIRE_TAPS %0d: the last wire of each chain B has a lag of %0d frames (lower) and %0d (upper)",
+                     REG_WIRE_TAPS, wire_lag(59, 1'b0), wire_lag(59, 1'b1)));
+
+      // late entries into the sample being drained, with prim_ready throttled
+      start_segment("late entries of the drain sample", CFG_IDENT);
+      note("wire 59 of every partition closes on even samples beside 4 to 40 others, prim_ready at 100, 70, 45%");
+      merge_late_entries(150);
+      flush();
+      end_segment(1'b0, missing);
+      expect_no_drops("after late entries of the drain sample");
+      merge_empty_check("late entries of the drain sample");
+
+      // one primitive every 8 samples, nothing older: it leaves once the watermarks reach the sample before it
+      start_segment("isolated primitives", CFG_IDENT);
+      note("one primitive each from wire 0 of partition 0 and wire 59 of partition 3 every 8 samples");
+      for (int c = 8; c < 80; c += 8) begin
+        pulse_closing(0, 0, sf0 + c, 1);
+        pulse_closing(3, 59, sf0 + c, 1);
+      end
+      send_frames(82);
+      flush();
+      note($sformatf("isolated primitives: largest latency %0d strobes after the frame start of the close sample",
+                     sb.latency_max));
+      // The upper halves make the mark of sample D after upper frame D+5, at least 360 strobes after the frame start
+      // of D. A drain that takes D once every watermark has reached D-1 sends an isolated primitive before that.
+      if (sb.latency_max >= 360)
+        fail($sformatf("isolated primitives: a primitive left %0d strobes after its frame start, so the drain waited for the watermarks of its own sample",
+                       sb.latency_max));
+      end_segment(1'b0, missing);
+      merge_empty_check("isolated primitives");
+
+      // the drain stopped inside sample D while D+63 is stored and D+64 arrives, then released during D+64
+      start_segment("window with the drain inside a sample", CFG_IDENT);
+      frame = 2;
+      note($sformatf("prim_ready low from sample 0: 40 primitives at sample %0d, 4 from the lower halves at %0d, 30 at %0d",
+                     frame, frame + 63, frame + 64));
+      ready_mode = 1;
+      for (int i = 0; i < 40; i++)
+        pulse_closing(i % 4, 10 + i / 4, sf0 + frame, 1);
+      for (int l = 0; l < 4; l += 2) begin
+        pulse_closing(l, 5, sf0 + frame + 63, 1);
+        pulse_closing(l, 6, sf0 + frame + 63, 1);
+      end
+      for (int w = 0; w < 30; w++)
+        pulse_closing(0, w, sf0 + frame + 64, 1);
+      fork
+        send_frames(frame + 70);
+        begin
+          wait_slot(sf0 + frame + 64, 0);
+          ready_mode = 0;
+        end
+      join
+      flush();
+      begin
+        int beyond = 0;
+        int list[$];
+        sb.closes(list);
+        foreach (list[i])
+          if (list[i] != frame + 64 && sb.observed_at(list[i]) != sb.expected_at(list[i]))
+            fail($sformatf("window: close %0d has %0d primitives at the port, expected %0d", list[i],
+                           sb.observed_at(list[i]), sb.expected_at(list[i])));
+        beyond = sb.expected_at(frame + 64) - sb.observed_at(frame + 64);
+        end_segment(1'b1, missing);
+        reg_read(TOP_MERGEDROP, v);
+        note($sformatf("window: %0d of the 30 primitives of sample %0d dropped, MERGEDROP %0d", beyond, frame + 64,
+                       v[15:0]));
+        if (beyond == 0 || beyond == 30)
+          fail($sformatf("window: %0d of 30 primitives of sample %0d dropped, so the drain did not leave sample %0d while they arrived",
+                         beyond, frame + 64, frame));
+        if (missing != beyond || v[15:0] != beyond)
+          fail($sformatf("window: %0d missing, %0d beyond the window, MERGEDROP %0d", missing, beyond, v[15:0]));
+      end
+      merge_empty_check("window with the drain inside a sample");
+
+      // core reset while the drain reads a sample ahead of its watermarks
+      start_segment("core reset inside the drain sample", CFG_IDENT);
+`ifdef MERGE_PROBES
+      note("core reset in the first cycle in which the drain holds unread entries of a sample not yet passed");
+`else
+      note("core reset 40 cycles into sample 12, after a level read that must find entries in the merge");
+`endif
+      foreach (last_close[l, w])
+        last_close[l][w] = -10;
+      for (int c = 2; c < 30; c++)
+        close_many(c, $urandom_range(30, 10));
+      ready_mode = 2;
+      ready_pct = 60;
+      fork
+        begin
+          send_frames(30);
+        end
+        begin
+          wait_slot(sf0 + 12, 0);
+`ifdef MERGE_PROBES
+          do
+            @(posedge core_clk);
+          while (!merge_open_ahead);
+`else
+          // Wait a fixed 40 cycles, which with seed 13 ends the level read below in the middle of a 38-cycle span
+          // with the drain sample open ahead of its watermarks. The port cannot show that span, only a merge that
+          // still holds entries.
+          repeat (40)
+            @(posedge core_clk);
+          reg_read(TOP_MERGELEVEL, v);
+          if (v[15:0] == 0)
+            fail("core reset inside the drain sample: MERGELEVEL 0 before the reset, so the merge held nothing");
+          note($sformatf("core reset with MERGELEVEL %0d", v[15:0]));
+`endif
+          traffic_stop = 1'b1;
+          core_reset(20);
+        end
+      join
+      ready_mode = 0;
+      cycle_q.delete();
+      end_segment_cut();
+      reg_read(TOP_MERGELEVEL, v);
+      if (v[15:0] != 0)
+        fail($sformatf("MERGELEVEL %0d after a core reset", v[15:0]));
+`ifdef MERGE_PROBES
+      if (!merge_idle)
+        fail("a merge block or descriptor in use after a core reset");
+`endif
+      start_segment("after a core reset inside the drain sample", CFG_IDENT);
+      merge_late_entries(40);
+      flush();
+      end_segment(1'b0, missing);
+      expect_no_drops("after a core reset inside the drain sample");
+      merge_empty_check("after a core reset inside the drain sample");
+
+`ifdef MERGE_PROBES
+      // what the segments reached
+      note($sformatf("drain on the last entry of its sample with the next one in the insert stage: %0d same block, %0d new block",
+                     merge_hold_slot, merge_hold_link));
+      note($sformatf("drain sample ahead of its watermarks: %0d reads, %0d cycles behind a buffered write, %0d cycles without credit",
+                     merge_ahead, merge_buffered, merge_stalled));
+      note($sformatf("drain sample passed by every watermark: %0d cycles behind a buffered write", merge_buffered_passed));
+      note($sformatf("entries of an emptied drain sample: %0d", merge_reopen));
+      note($sformatf("drain sample open: %0d entries 63 samples on stored, %0d 64 samples on dropped, %0d descriptors taken by the sample 64 on within a frame of their release",
+                     merge_edge_store, merge_edge_drop, merge_reuse));
+      note($sformatf("core resets with the drain sample open ahead of its watermarks: %0d", merge_reset_open));
+      if (merge_ahead == 0 || merge_stalled == 0 || merge_edge_store == 0 || merge_edge_drop == 0 ||
+          merge_reuse == 0 || merge_reset_open == 0)
+        fail("a case of the drain ahead of the watermarks was not reached");
+      if (H == 0)
+        note("with one wire tap no entry reaches the drain sample, so the last-entry, emptied and buffered cases are unreachable");
+      else if (merge_hold_slot == 0 || merge_reopen == 0)
+        fail("an entry of the drain sample never met the drain on its last entry or after the sample emptied");
+
+      // The drain behind a buffered write is reached in the run queue_boundary, after the watermarks.
+      if (merge_buffered == 0)
+        note("not reached: the drain ahead of the watermarks behind a write that its SRAM has not taken yet");
+
+      // A late entry follows its partition's watermark of D-1 by a few cycles, and the drain reads at most one entry a
+      // cycle from there, so it cannot be on the sixteenth entry of a block yet.
+      if (merge_hold_link == 0)
+        note("not reached: a late entry of the drain sample that links a new block while the drain is on the last entry");
+`else
+      note("built without MERGE_PROBES: the merge store cases are judged at the port only, and their counts are not kept");
+`endif
+    endtask
   endclass
 
   testbench bench = new;
@@ -3371,6 +3735,7 @@ module almonte_tpg_tb;
       "queue_boundary": bench.test_queue_boundary();
       "sustained": bench.test_sustained();
       "pedestal_pause": bench.test_pedestal_pause();
+      "merge_drain": bench.test_merge_drain();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
 
@@ -3379,9 +3744,27 @@ module almonte_tpg_tb;
     note($sformatf("%0d primitives left the east port", prim_count));
     note($sformatf("latency rule checked on %0d primitives, %0d after their deadline, largest %0d strobes",
                    latency_checked, latency_late, latency_max));
-    note($sformatf("latency rule missed after a gap at the port by %0d primitives in listed misses",
-                   latency_listed_gap));
     note($sformatf("longest full-rate run at the east port %0d cycles", latency_run_max));
+`ifdef MERGE_PROBES
+    note($sformatf("merge drain reads held for a buffered write: %0d ahead of the watermarks, %0d after them",
+                   merge_buffered, merge_buffered_passed));
+
+    // Report the hold cases D1a, D1b and D4 of the merge drain review. A plusarg such as +reach_D1a names a case
+    // that the run must reach, and a count of zero then fails.
+    begin
+      string names [3] = '{"D1a", "D1b", "D4"};
+      string cases [3] = '{"the drain held on its last entry while the next one joins the same block",
+                           "the drain held on its last entry while the next one links a new block",
+                           "the drain ahead of the watermarks held for a write still in its buffer"};
+      int counts [3];
+      counts = '{merge_hold_slot, merge_hold_link, merge_buffered};
+      foreach (names[i]) begin
+        note($sformatf("case %s: %0d cycles with %s", names[i], counts[i], cases[i]));
+        if ($test$plusargs({"reach_", names[i]}) && counts[i] == 0)
+          fail($sformatf("case %s was not reached: no cycle with %s", names[i], cases[i]));
+      end
+    end
+`endif
     note($sformatf("latency rule not judged on %0d primitives, in segments with drops or cut by a core reset",
                    latency_unjudged));
     $display("FIGURE cycles %0d", cycle);
diff --git a/tb/tpg_scoreboard_pkg.sv b/tb/tpg_scoreboard_pkg.sv
index 949f7df..19a19ef 100644
--- a/tb/tpg_scoreboard_pkg.sv
+++ b/tb/tpg_scoreboard_pkg.sv
@@ -26,7 +26,6 @@ package tpg_scoreboard_pkg;
     int latency_gap;
     int latency_run_max;
     string latency_first_gap;
-    bit latency_listed;
 
     function new(string name);
       this.name = name;
