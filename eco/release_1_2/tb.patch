diff --git a/tb/linsang_ceq_tb.sv b/tb/linsang_ceq_tb.sv
index ad5d3f1..7b6a36b 100644
--- a/tb/linsang_ceq_tb.sv
+++ b/tb/linsang_ceq_tb.sv
@@ -188,10 +188,19 @@ module linsang_ceq_tb;
   int          clip_reads = 0;
   int          repeat_left = -1;
 
+  // CLIP_SEEN bits, bounded by the same chips as the counts, since their last W1C clear
+  int          seen_clear_low [4];
+  int          seen_clear_high [4];
+  logic        seen_last [4];
+  logic        seen_unknown [4];
+  int          seen_reads = 0;
+
   // ready pattern
+  // a strict pattern cannot fill the output FIFO, so every frame must come out
   longint ready_low = 0;
   longint ready_high = 0;
   longint ready_count = 0;
+  logic   ready_strict = 1'b0;
 
   // figures
   logic   window_open = 1'b0;
@@ -243,8 +252,8 @@ module linsang_ceq_tb;
       fail("no access acknowledged after the last timed rst_cfg_n release");
     finished = 1'b1;
 
-    $display("BENCH SUMMARY case %s: %0d chips accepted, %0d frames matched, %0d frames dropped, %0d chips lost at core resets, %0d register reads checked (%0d CLIP_COUNT against the chips), %0d writes, %0d transfers ended by rst_cfg_n",
-             case_name, accepted_chips, matched_frames, drops, lost_at_reset, reads_checked, clip_reads, writes_done, transfers_aborted);
+    $display("BENCH SUMMARY case %s: %0d chips accepted, %0d frames matched, %0d frames dropped, %0d chips lost at core resets, %0d register reads checked (%0d CLIP_COUNT and %0d CLIP_SEEN bits against the chips), %0d writes, %0d transfers ended by rst_cfg_n",
+             case_name, accepted_chips, matched_frames, drops, lost_at_reset, reads_checked, clip_reads, seen_reads, writes_done, transfers_aborted);
     total = failures + protocol_failures;
     if (total == 0) begin
       $display("BENCH PASS");
@@ -287,18 +296,18 @@ module linsang_ceq_tb;
       expect_file[k] = '0;
     foreach (expect_words[k])
       expect_words[k] = '0;
-    path = {"build/eco/src/tests/cases/", case_name, "/stim.hex"};
+    path = {"build/eco12/src/tests/cases/", case_name, "/stim.hex"};
     $readmemh(path, stim);
-    path = {"build/eco/src/tests/cases/", case_name, "/expect.hex"};
+    path = {"build/eco12/src/tests/cases/", case_name, "/expect.hex"};
     $readmemh(path, expect_file);
     expand_expect();
 
     if (stim[0] == '0) begin
-      fail($sformatf("build/eco/src/tests/cases/%s/stim.hex is missing or empty", case_name));
+      fail($sformatf("build/eco12/src/tests/cases/%s/stim.hex is missing or empty", case_name));
       finish_run();
     end
     if (expect_words[0] == '0) begin
-      fail($sformatf("build/eco/src/tests/cases/%s/expect.hex is missing or empty", case_name));
+      fail($sformatf("build/eco12/src/tests/cases/%s/expect.hex is missing or empty", case_name));
       finish_run();
     end
 
@@ -310,12 +319,12 @@ module linsang_ceq_tb;
         break;
       end
       if (!(kind inside {[4'd1:4'd12]})) begin
-        fail($sformatf("stimulus word %0d of build/eco/src/tests/cases/%s/stim.hex is not an event (%h)", i, case_name, stim[i]));
+        fail($sformatf("stimulus word %0d of build/eco12/src/tests/cases/%s/stim.hex is not an event (%h)", i, case_name, stim[i]));
         finish_run();
       end
     end
     if (stim_length < 0) begin
-      fail($sformatf("build/eco/src/tests/cases/%s/stim.hex has no end event", case_name));
+      fail($sformatf("build/eco12/src/tests/cases/%s/stim.hex has no end event", case_name));
       finish_run();
     end
 
@@ -333,11 +342,11 @@ module linsang_ceq_tb;
         epoch_end.push_back(i);
         break;
       end
-      fail($sformatf("expected word %0d of build/eco/src/tests/cases/%s/expect.hex is not a chip, marker or end (%h)", i, case_name, expect_words[i]));
+      fail($sformatf("expected word %0d of build/eco12/src/tests/cases/%s/expect.hex is not a chip, marker or end (%h)", i, case_name, expect_words[i]));
       finish_run();
     end
     if (epoch_end.size() != epoch_begin.size()) begin
-      fail($sformatf("build/eco/src/tests/cases/%s/expect.hex has no end word", case_name));
+      fail($sformatf("build/eco12/src/tests/cases/%s/expect.hex has no end word", case_name));
       finish_run();
     end
     for (i = 0; i < epoch_end.size(); i++) begin
@@ -373,7 +382,7 @@ module linsang_ceq_tb;
       if (word[31:28] == 4'd2) begin
         if (n < 4 || expect_words[n - 1][31:28] != 4'd1 || expect_words[n - 4][31:28] != 4'd1
             || n + 4 * longint'(word[23:0]) > EXPECT_DEPTH) begin
-          fail($sformatf("repeat word %0d of build/eco/src/tests/cases/%s/expect.hex follows no frame or overflows %0d words",
+          fail($sformatf("repeat word %0d of build/eco12/src/tests/cases/%s/expect.hex follows no frame or overflows %0d words",
                          i, case_name, EXPECT_DEPTH));
           finish_run();
         end
@@ -385,7 +394,7 @@ module linsang_ceq_tb;
         continue;
       end
       if (n >= EXPECT_DEPTH) begin
-        fail($sformatf("build/eco/src/tests/cases/%s/expect.hex expands past %0d words", case_name, EXPECT_DEPTH));
+        fail($sformatf("build/eco12/src/tests/cases/%s/expect.hex expands past %0d words", case_name, EXPECT_DEPTH));
         finish_run();
       end
       expect_words[n] = word;
@@ -461,7 +470,7 @@ module linsang_ceq_tb;
   // output monitor
   always @(posedge clk_core) begin
     core_cycles++;
-    if (!chip_ready)
+    if (!chip_ready && !ready_strict)
       last_ready_low = core_cycles;
     if (armed && rst_core_n && chip_valid && chip_ready)
       take_chip({chip_tag, chip_i, chip_q});
@@ -562,13 +571,17 @@ module linsang_ceq_tb;
     clip_restart();
   endtask
 
-  // rst_core_n sets every count to 0
+  // rst_core_n sets every count and CLIP_SEEN bit to 0
   function automatic void clip_restart();
     for (int c = 0; c < 4; c++) begin
       clip_clear_low[c] = epoch_begin[epoch];
       clip_clear_high[c] = epoch_begin[epoch];
       clip_last[c] = 0;
       clip_unknown[c] = 1'b0;
+      seen_clear_low[c] = epoch_begin[epoch];
+      seen_clear_high[c] = epoch_begin[epoch];
+      seen_last[c] = 1'b0;
+      seen_unknown[c] = 1'b0;
     end
   endfunction
 
@@ -606,6 +619,36 @@ module linsang_ceq_tb;
     clip_last[cs] = value;
   endtask
 
+  // a CLIP_SEEN bit read 1 needs a saturated chip of its own carrier-stream offered since its last
+  // clear was requested, and must read 1 once such a chip offered after that clear was acknowledged
+  // has come out; once read 1 it stays 1 until the next clear
+  task automatic check_seen_read(input logic [3:0] bits, input int seen, input int offered, input int index);
+    logic must;
+    logic may;
+    for (int cs = 0; cs < 4; cs++) begin
+      if (seen_unknown[cs]) begin
+        note($sformatf("CLIP_SEEN %0d not compared, its last clear was ended by rst_cfg_n", cs));
+        continue;
+      end
+      if (clip_prefix[4][offered] != clip_prefix[4][seen_clear_low[cs]]) begin
+        note($sformatf("CLIP_SEEN %0d not compared, chips since its last clear are matched on the tag alone", cs));
+        continue;
+      end
+      must = clip_prefix[cs][seen] > clip_prefix[cs][seen_clear_high[cs]];
+      may = clip_prefix[cs][offered] > clip_prefix[cs][seen_clear_low[cs]];
+      seen_reads++;
+      if (bits[cs] && !may)
+        fail($sformatf("STATUS read (stimulus word %0d) gave CLIP_SEEN %0d set, with no saturated chip of carrier-stream %0d offered since its last clear",
+                       index, cs, cs));
+      if (!bits[cs] && must)
+        fail($sformatf("STATUS read (stimulus word %0d) gave CLIP_SEEN %0d clear, after %0d saturated chips of carrier-stream %0d came out following its last clear",
+                       index, cs, clip_prefix[cs][seen] - clip_prefix[cs][seen_clear_high[cs]], cs));
+      if (!bits[cs] && seen_last[cs])
+        fail($sformatf("STATUS read (stimulus word %0d) gave CLIP_SEEN %0d clear, after a read of 1 without a clear", index, cs));
+      seen_last[cs] = bits[cs];
+    end
+  endtask
+
   // DROP_COUNT against the frames seen missing: a read counts the drops of every frame before it,
   // which the output shows only once the frames started before the read have come out
   function automatic int saturate_count(input int count);
@@ -755,6 +798,11 @@ module linsang_ceq_tb;
       cfg_abort = 1'b0;
       if (write && addr >= 16'h0018 && addr <= 16'h001B)
         clip_unknown[cs] = 1'b1;
+      if (write && addr == 16'h0002) begin
+        for (int c = 0; c < 4; c++)
+          if (data[8 + c])
+            seen_unknown[c] = 1'b1;
+      end
       return;
     end
     rdata = cfg_rdata;
@@ -793,6 +841,16 @@ module linsang_ceq_tb;
         clip_last[cs] = 0;
         clip_unknown[cs] = 1'b0;
       end
+      if (addr == 16'h0002) begin
+        for (int c = 0; c < 4; c++) begin
+          if (data[8 + c]) begin
+            seen_clear_low[c] = req_seen;
+            seen_clear_high[c] = offered;
+            seen_last[c] = 1'b0;
+            seen_unknown[c] = 1'b0;
+          end
+        end
+      end
       return;
     end
 
@@ -813,6 +871,8 @@ module linsang_ceq_tb;
     end
     if (addr >= 16'h0018 && addr <= 16'h001B)
       check_clip_read(cs, int'(rdata[15:0]), req_seen, offered, index);
+    if (addr == 16'h0002)
+      check_seen_read(rdata[11:8], req_seen, offered, index);
     if (addr == 16'h000C && rdata[23:0] != 24'd0) begin
       if (rdata[7:0] + 1 > latency_max)
         latency_max = rdata[7:0] + 1;
@@ -896,7 +956,8 @@ module linsang_ceq_tb;
       smp_step();
   endtask
 
-  task automatic apply_reset(input logic core, input logic smp, input logic cfg, input real low_ns, input logic timed);
+  task automatic apply_reset(input logic core, input logic smp, input logic cfg, input real low_ns, input logic timed,
+                             input logic offer);
     if (low_ns < 100.0)
       fail($sformatf("reset event with %0.1f ns low time, below the 100 ns minimum", low_ns));
 
@@ -929,6 +990,16 @@ module linsang_ceq_tb;
       entry_slot = 0;
     if (core)
       core_reset_resync();
+
+    // an offered entry is held on the sample port while the reset is low and up to the first
+    // clk_smp edge after the release, and the case's next entries follow at once; the
+    // specification drops every entry up to the second edge after the release
+    if (offer) begin
+      smp_carrier = 1'b0;
+      smp_ant1 = 24'($urandom);
+      smp_ant0 = 24'($urandom);
+      smp_valid = 1'b1;
+    end
     #(low_ns);
 
     // a timed release lands DRIVE_NS after a clk_cfg edge, so that the first access after it
@@ -943,10 +1014,10 @@ module linsang_ceq_tb;
     rst_core_n = 1'b1;
     rst_smp_n = 1'b1;
     rst_cfg_n = 1'b1;
-    holdoff_until = smp_edges + RELEASE_HOLDOFF;
+    holdoff_until = offer ? smp_edges : smp_edges + RELEASE_HOLDOFF;
     if (core)
       core_release = core_cycles;
-    need_barrier = 1'b1;
+    need_barrier = !offer;
     aligned = 1'b0;
   endtask
 
@@ -1010,7 +1081,7 @@ module linsang_ceq_tb;
           code_target.push_back(core_cycles + word[123:108]);
         end
         4'd5:
-          apply_reset(word[96], word[97], word[98], real'(word[95:64]), word[32]);
+          apply_reset(word[96], word[97], word[98], real'(word[95:64]), word[32], word[33]);
         4'd6:
           pace = word[123:96] == 0 ? 1 : int'(word[123:96]);
         4'd7:
@@ -1027,6 +1098,7 @@ module linsang_ceq_tb;
           ready_low = word[123:96];
           ready_high = word[95:64];
           ready_count = 0;
+          ready_strict = word[32];
         end
         4'd11: begin
           test_levels(word[96], word[97]);
