diff --git a/tb/linsang_ceq_tb.sv b/tb/linsang_ceq_tb.sv
index 324f629..ad5d3f1 100644
--- a/tb/linsang_ceq_tb.sv
+++ b/tb/linsang_ceq_tb.sv
@@ -3,7 +3,8 @@
 module linsang_ceq_tb;
 
   localparam int STIM_DEPTH = 1 << 18;
-  localparam int EXPECT_DEPTH = 1 << 18;
+  localparam int EXPECT_DEPTH = 1 << 19;
+  localparam int EXPECT_FILE_DEPTH = 1 << 18;
   localparam real DRIVE_NS = 1.0;
   localparam real POWER_ON_RESET_NS = 100.0;
   localparam real RESET_FALL_NS = 0.1;
@@ -17,6 +18,7 @@ module linsang_ceq_tb;
   localparam int LOST_LIMIT = 48;
   localparam int FAILURE_LIMIT = 50;
   localparam int TEST_SETTLE = 8;
+  localparam int COUNT_MAX = 65535;
 
   // ports
   logic        clk_core = 1'b0;
@@ -106,7 +108,9 @@ module linsang_ceq_tb;
 
   // case files
   logic [127:0] stim [0:STIM_DEPTH-1];
+  logic [31:0]  expect_file [0:EXPECT_FILE_DEPTH-1];
   logic [31:0]  expect_words [0:EXPECT_DEPTH-1];
+  int           clip_prefix [5][EXPECT_DEPTH+1];
   string case_name = "";
   int    stim_length = 0;
   int    epoch_begin [$];
@@ -174,6 +178,16 @@ module linsang_ceq_tb;
   int          pending_word [$];
   int          lost_at_reset = 0;
 
+  // saturation counts
+  // expected chips below clip_clear_low were counted before the last clear and those from
+  // clip_clear_high on after it, because the bench cannot see the cycle of the clear
+  int          clip_clear_low [4];
+  int          clip_clear_high [4];
+  int          clip_last [4];
+  logic        clip_unknown [4];
+  int          clip_reads = 0;
+  int          repeat_left = -1;
+
   // ready pattern
   longint ready_low = 0;
   longint ready_high = 0;
@@ -229,8 +243,8 @@ module linsang_ceq_tb;
       fail("no access acknowledged after the last timed rst_cfg_n release");
     finished = 1'b1;
 
-    $display("BENCH SUMMARY case %s: %0d chips accepted, %0d frames matched, %0d frames dropped, %0d chips lost at core resets, %0d register reads checked, %0d writes, %0d transfers ended by rst_cfg_n",
-             case_name, accepted_chips, matched_frames, drops, lost_at_reset, reads_checked, writes_done, transfers_aborted);
+    $display("BENCH SUMMARY case %s: %0d chips accepted, %0d frames matched, %0d frames dropped, %0d chips lost at core resets, %0d register reads checked (%0d CLIP_COUNT against the chips), %0d writes, %0d transfers ended by rst_cfg_n",
+             case_name, accepted_chips, matched_frames, drops, lost_at_reset, reads_checked, clip_reads, writes_done, transfers_aborted);
     total = failures + protocol_failures;
     if (total == 0) begin
       $display("BENCH PASS");
@@ -269,19 +283,22 @@ module linsang_ceq_tb;
 
     foreach (stim[k])
       stim[k] = '0;
+    foreach (expect_file[k])
+      expect_file[k] = '0;
     foreach (expect_words[k])
       expect_words[k] = '0;
-    path = {"tests/cases/", case_name, "/stim.hex"};
+    path = {"build/eco/src/tests/cases/", case_name, "/stim.hex"};
     $readmemh(path, stim);
-    path = {"tests/cases/", case_name, "/expect.hex"};
-    $readmemh(path, expect_words);
+    path = {"build/eco/src/tests/cases/", case_name, "/expect.hex"};
+    $readmemh(path, expect_file);
+    expand_expect();
 
     if (stim[0] == '0) begin
-      fail($sformatf("tests/cases/%s/stim.hex is missing or empty", case_name));
+      fail($sformatf("build/eco/src/tests/cases/%s/stim.hex is missing or empty", case_name));
       finish_run();
     end
     if (expect_words[0] == '0) begin
-      fail($sformatf("tests/cases/%s/expect.hex is missing or empty", case_name));
+      fail($sformatf("build/eco/src/tests/cases/%s/expect.hex is missing or empty", case_name));
       finish_run();
     end
 
@@ -292,13 +309,13 @@ module linsang_ceq_tb;
         stim_length = i + 1;
         break;
       end
-      if (!(kind inside {[4'd1:4'd11]})) begin
-        fail($sformatf("stimulus word %0d of tests/cases/%s/stim.hex is not an event (%h)", i, case_name, stim[i]));
+      if (!(kind inside {[4'd1:4'd12]})) begin
+        fail($sformatf("stimulus word %0d of build/eco/src/tests/cases/%s/stim.hex is not an event (%h)", i, case_name, stim[i]));
         finish_run();
       end
     end
     if (stim_length < 0) begin
-      fail($sformatf("tests/cases/%s/stim.hex has no end event", case_name));
+      fail($sformatf("build/eco/src/tests/cases/%s/stim.hex has no end event", case_name));
       finish_run();
     end
 
@@ -316,11 +333,11 @@ module linsang_ceq_tb;
         epoch_end.push_back(i);
         break;
       end
-      fail($sformatf("expected word %0d of tests/cases/%s/expect.hex is not a chip, marker or end (%h)", i, case_name, expect_words[i]));
+      fail($sformatf("expected word %0d of build/eco/src/tests/cases/%s/expect.hex is not a chip, marker or end (%h)", i, case_name, expect_words[i]));
       finish_run();
     end
     if (epoch_end.size() != epoch_begin.size()) begin
-      fail($sformatf("tests/cases/%s/expect.hex has no end word", case_name));
+      fail($sformatf("build/eco/src/tests/cases/%s/expect.hex has no end word", case_name));
       finish_run();
     end
     for (i = 0; i < epoch_end.size(); i++) begin
@@ -329,6 +346,53 @@ module linsang_ceq_tb;
         finish_run();
       end
     end
+
+    // saturated chips of each carrier-stream, and chips matched on the tag alone, before each index
+    for (int c = 0; c < 5; c++)
+      clip_prefix[c][0] = 0;
+    for (i = 0; i <= epoch_end[epoch_end.size() - 1]; i++) begin
+      for (int c = 0; c < 5; c++)
+        clip_prefix[c][i + 1] = clip_prefix[c][i];
+      if (expect_words[i][31:28] == 4'd1) begin
+        if (expect_words[i][27])
+          clip_prefix[4][i + 1]++;
+        else if (expect_words[i][26])
+          clip_prefix[expect_words[i][25:24]][i + 1]++;
+      end
+    end
+    clip_restart();
+  endtask
+
+  // a repeat word stands for more copies of the frame before it
+  task automatic expand_expect();
+    int n;
+    logic [31:0] word;
+    n = 0;
+    for (int i = 0; i < EXPECT_FILE_DEPTH; i++) begin
+      word = expect_file[i];
+      if (word[31:28] == 4'd2) begin
+        if (n < 4 || expect_words[n - 1][31:28] != 4'd1 || expect_words[n - 4][31:28] != 4'd1
+            || n + 4 * longint'(word[23:0]) > EXPECT_DEPTH) begin
+          fail($sformatf("repeat word %0d of build/eco/src/tests/cases/%s/expect.hex follows no frame or overflows %0d words",
+                         i, case_name, EXPECT_DEPTH));
+          finish_run();
+        end
+        for (int k = 0; k < word[23:0]; k++) begin
+          for (int c = 0; c < 4; c++)
+            expect_words[n + c] = expect_words[n + c - 4];
+          n += 4;
+        end
+        continue;
+      end
+      if (n >= EXPECT_DEPTH) begin
+        fail($sformatf("build/eco/src/tests/cases/%s/expect.hex expands past %0d words", case_name, EXPECT_DEPTH));
+        finish_run();
+      end
+      expect_words[n] = word;
+      n++;
+      if (word[31:28] == 4'd15)
+        break;
+    end
   endtask
 
   // watchdog from the case length
@@ -346,6 +410,7 @@ module linsang_ceq_tb;
         4'd5: estimate += word[95:64] + RELEASE_HOLDOFF * smp_period + 1000.0;
         4'd6: step = word[123:96];
         4'd7: estimate += word[123:96] * smp_period;
+        4'd12: estimate += real'(word[123:96]) * word[95:64] * step * smp_period;
         4'd8, 4'd15: estimate += 5000.0 + QUIET_CYCLES * core_period;
         4'd11: estimate += 1000.0;
         default: ;
@@ -494,6 +559,51 @@ module linsang_ceq_tb;
     epoch_drops = 0;
     clear_base = 0;
     clear_exact = 1'b1;
+    clip_restart();
+  endtask
+
+  // rst_core_n sets every count to 0
+  function automatic void clip_restart();
+    for (int c = 0; c < 4; c++) begin
+      clip_clear_low[c] = epoch_begin[epoch];
+      clip_clear_high[c] = epoch_begin[epoch];
+      clip_last[c] = 0;
+      clip_unknown[c] = 1'b0;
+    end
+  endfunction
+
+  function automatic int clip_between(input int cs, input int from, input int to);
+    int count;
+    count = clip_prefix[cs][to] - clip_prefix[cs][from];
+    if (count < 0)
+      return 0;
+    return count > COUNT_MAX ? COUNT_MAX : count;
+  endfunction
+
+  // a read returns the count at one core edge between cfg_req and cfg_ack: at least the saturated
+  // chips already seen at the port or skipped as dropped, at most those of every chip whose entries
+  // were offered by cfg_ack, less the chips that may have come before the last clear
+  task automatic check_clip_read(input int cs, input int value, input int seen, input int offered, input int index);
+    int low;
+    int high;
+    if (clip_unknown[cs]) begin
+      note($sformatf("CLIP_COUNT %0d not compared, its last clear was ended by rst_cfg_n", cs));
+      return;
+    end
+    if (clip_prefix[4][offered] != clip_prefix[4][clip_clear_low[cs]]) begin
+      note($sformatf("CLIP_COUNT %0d not compared, chips since its last clear are matched on the tag alone", cs));
+      return;
+    end
+    low = clip_between(cs, clip_clear_high[cs], seen);
+    high = clip_between(cs, clip_clear_low[cs], offered);
+    clip_reads++;
+    if (value < low || value > high)
+      fail($sformatf("CLIP_COUNT %0d read (stimulus word %0d) gave %0d, the chips allow %0d to %0d",
+                     cs, index, value, low, high));
+    if (value < clip_last[cs])
+      fail($sformatf("CLIP_COUNT %0d read (stimulus word %0d) gave %0d, below the %0d read before it without a clear",
+                     cs, index, value, clip_last[cs]));
+    clip_last[cs] = value;
   endtask
 
   // DROP_COUNT against the frames seen missing: a read counts the drops of every frame before it,
@@ -586,6 +696,10 @@ module linsang_ceq_tb;
     logic         started;
     int           cycles;
     string        access;
+    int           req_epoch;
+    int           req_seen;
+    int           offered;
+    int           cs;
 
     word = stim[index];
     write = (word[127:124] == 4'd2);
@@ -614,6 +728,9 @@ module linsang_ceq_tb;
         started = 1'b1;
       end
     end
+    req_epoch = epoch;
+    req_seen = expect_index;
+    cs = int'(addr[1:0]);
 
     cycles = 0;
     forever begin
@@ -636,10 +753,19 @@ module linsang_ceq_tb;
       transfers_aborted++;
       note($sformatf("%s of address 0x%02h ended by rst_cfg_n", access, addr));
       cfg_abort = 1'b0;
+      if (write && addr >= 16'h0018 && addr <= 16'h001B)
+        clip_unknown[cs] = 1'b1;
       return;
     end
     rdata = cfg_rdata;
 
+    // an access held across rst_core_n is made after it
+    if (req_epoch != epoch)
+      req_seen = epoch_begin[epoch];
+    offered = epoch_begin[epoch] + 4 * (good_entries / 4);
+    if (offered > epoch_end[epoch])
+      offered = epoch_end[epoch];
+
     #(DRIVE_NS);
     cfg_req = 1'b0;
     cycles = 0;
@@ -661,6 +787,12 @@ module linsang_ceq_tb;
         clear_base = epoch_drops;
         clear_exact = !drops_allowed();
       end
+      if (addr >= 16'h0018 && addr <= 16'h001B) begin
+        clip_clear_low[cs] = req_seen;
+        clip_clear_high[cs] = offered;
+        clip_last[cs] = 0;
+        clip_unknown[cs] = 1'b0;
+      end
       return;
     end
 
@@ -679,6 +811,8 @@ module linsang_ceq_tb;
         note("DROP_COUNT not compared, it was cleared while frames could be dropped");
       end
     end
+    if (addr >= 16'h0018 && addr <= 16'h001B)
+      check_clip_read(cs, int'(rdata[15:0]), req_seen, offered, index);
     if (addr == 16'h000C && rdata[23:0] != 24'd0) begin
       if (rdata[7:0] + 1 > latency_max)
         latency_max = rdata[7:0] + 1;
@@ -899,6 +1033,16 @@ module linsang_ceq_tb;
           need_barrier = 1'b1;
           aligned = 1'b0;
         end
+        4'd12: begin
+          if (repeat_left < 0)
+            repeat_left = int'(word[123:96]);
+          if (repeat_left > 0) begin
+            repeat_left--;
+            stim_index -= int'(word[95:64]) + 1;
+          end else begin
+            repeat_left = -1;
+          end
+        end
         4'd15: begin
           drain(1'b1);
           finish_run();
