diff --git a/rtl/ceq_regs.sv b/rtl/ceq_regs.sv
index 53fa8f0..4851d0f 100644
--- a/rtl/ceq_regs.sv
+++ b/rtl/ceq_regs.sv
@@ -65,7 +65,7 @@ module ceq_regs
   localparam logic [15:0] ADDR_ERROR = 16'h0010;
   localparam logic [15:0] ADDR_CLIP_COUNT = 16'h0018;
 
-  localparam logic [31:0] ID_VALUE = 32'h0CE00200 + 32'(TAPS);
+  localparam logic [31:0] ID_VALUE = 32'h0CE00300 + 32'(TAPS);
   localparam logic [3:0] OUT_SCALE_DEFAULT = 4'd6;
   localparam logic [15:0] REF_DEFAULT = 16'h4000;
   localparam logic [31:0] MU_DEFAULT = 32'h40404040;
@@ -612,10 +612,12 @@ module ceq_regs
   // a branch of the clock tree of its own
   logic [3:0]       write_clip_count;
   logic [3:0][15:0] clip_count;
+  logic [3:0]       clip_seen;
 
   for (genvar cs = 0; cs < 4; cs++) begin : g_clip_count
     logic       increment;
     logic [15:0] count;
+    logic       seen;
 
     assign write_clip_count[cs] = execute & cmd_write & (cmd_addr == ADDR_CLIP_COUNT + 16'(cs));
     assign increment = clip_set & (clip_cs == 2'(cs));
@@ -633,6 +635,19 @@ module ceq_regs
 
     assign clip_count[cs] = count;
 
+    // CLIP_SEEN, set also while the count holds at 0xFFFF
+    always_ff @(posedge clk_core or negedge rst_core_n) begin
+      if (!rst_core_n) begin
+        seen <= 1'b0;
+      end else if (increment) begin
+        seen <= 1'b1;
+      end else if (write_status & cmd_wdata[8 + cs]) begin
+        seen <= 1'b0;
+      end
+    end
+
+    assign clip_seen[cs] = seen;
+
     // same-edge rules, checked in simulation only
     // The clear is checked one edge later, with every operand evaluated in every cycle so that each
     // $past samples each edge. The read is checked at its own edge on the value that the read
@@ -640,6 +655,8 @@ module ceq_regs
     // gated clock samples, while in the layout that is the read register's hold check.
     int unsigned clear_events;
     int unsigned read_events;
+    int unsigned seen_clear_events;
+    int unsigned seen_read_events;
 
     always_ff @(posedge clk_core) begin
       clip_clear_rule: assert (~rst_core_n | ~$past(rst_core_n) | ~$past(write_clip_count[cs] & increment) | (count == 16'd1)) begin
@@ -658,6 +675,22 @@ module ceq_regs
           $error("CLIP_COUNT %0d: a read meeting a counted chip does not return the count before it", cs);
         end
       end
+      seen_clear_rule: assert (~rst_core_n | ~$past(rst_core_n) | ~$past(write_status & cmd_wdata[8 + cs] & increment) | seen) begin
+        if (rst_core_n & $past(rst_core_n) & $past(write_status & cmd_wdata[8 + cs] & increment)) begin
+          seen_clear_events++;
+          $info("RULE seen_clear cs=%0d event %0d", cs, seen_clear_events);
+        end
+      end else begin
+        $error("STATUS: a clear of CLIP_SEEN meeting a counted chip does not leave 1");
+      end
+      if (rst_core_n & execute & ~cmd_write & (cmd_addr == ADDR_STATUS) & increment) begin
+        seen_read_rule: assert (read_load & (read_next[8 + cs] == seen)) begin
+          seen_read_events++;
+          $info("RULE seen_read cs=%0d event %0d", cs, seen_read_events);
+        end else begin
+          $error("STATUS: a read meeting a counted chip does not return CLIP_SEEN before it");
+        end
+      end
     end
   end
 
@@ -666,16 +699,16 @@ module ceq_regs
   logic [31:0] read_next;
   logic        read_load;
   logic        read_clk;
-  logic [7:0]  status;
+  logic [11:0] status;
 
-  assign status = {swap_late_seen, pilot_on, pass_busy, init_busy, out_drop, seq_err, smp_ovf, backlog};
+  assign status = {clip_seen, swap_late_seen, pilot_on, pass_busy, init_busy, out_drop, seq_err, smp_ovf, backlog};
 
   always_comb begin
     read_value = '0;
     case (cmd_addr)
       ADDR_ID:          read_value = ID_VALUE;
       ADDR_CONTROL:     read_value = {20'd0, out_scale_shadow, 6'd0, pilot_en, adapt_en_shadow};
-      ADDR_STATUS:      read_value = {24'd0, status};
+      ADDR_STATUS:      read_value = {20'd0, status};
       ADDR_DROP_COUNT:  read_value = {16'd0, drop_count};
       ADDR_CHIP_COUNT:  read_value = {8'd0, chip_count};
       ADDR_PILOT_START: read_value = {8'd0, start_word, start_symbol};
