diff --git a/rtl/ceq_out_stage.sv b/rtl/ceq_out_stage.sv
index ee5f2df..622c2fe 100644
--- a/rtl/ceq_out_stage.sv
+++ b/rtl/ceq_out_stage.sv
@@ -13,6 +13,8 @@ module ceq_out_stage (
   output logic [1:0]                           chip_tag,
   input  logic                                 chip_ready,
   output logic                                 drop_set,
+  output logic                                 clip_set,
+  output logic [1:0]                           clip_cs,
   output logic                                 despread_valid,
   output logic                                 despread_pilot,
   output logic [3:0][2*ceq_pkg::ERROR_W-1:0]   despread
@@ -64,6 +66,7 @@ module ceq_out_stage (
   logic [ERROR_W-1:0]   acc_i;
   logic                 unused_info;
   logic [1:0][CHIP_W-1:0] round_part;
+  logic [1:0]           saturated;
   logic [1:0]           unused_round;
 
   // input stage
@@ -116,6 +119,7 @@ module ceq_out_stage (
       end
     end
 
+    assign saturated[part] = (shifted > 1022) | (shifted < -1025);
     assign rounded = bounded + 12'sd1;
     assign round_part[part] = rounded[CHIP_W:1];
     assign unused_round[part] = rounded[11] ^ rounded[0];
@@ -162,6 +166,18 @@ module ceq_out_stage (
     end
   end
 
+  // saturation flag
+  // set for the chip now entering the scaled registers; zero reload chips never count
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      clip_set <= 1'b0;
+    end else begin
+      clip_set <= shifted_valid & ~shifted_info[2] & (|saturated);
+    end
+  end
+
+  assign clip_cs = scaled_cs;
+
   // frame admission
   assign occupancy = {1'b0, fifo_count} + {4'd0, chip_valid};
   assign room = occupancy <= 5'd12;
diff --git a/rtl/ceq_regs.sv b/rtl/ceq_regs.sv
index b6af26f..53fa8f0 100644
--- a/rtl/ceq_regs.sv
+++ b/rtl/ceq_regs.sv
@@ -22,6 +22,8 @@ module ceq_regs
   input  logic            smp_ovf,
   input  logic            seq_err_set,
   input  logic            drop_set,
+  input  logic            clip_set,
+  input  logic [1:0]      clip_cs,
 
   input  logic            pilot_en,
   input  logic            pilot_on,
@@ -61,8 +63,9 @@ module ceq_regs
   localparam logic [15:0] ADDR_WADDR = 16'h000D;
   localparam logic [15:0] ADDR_WDATA = 16'h000E;
   localparam logic [15:0] ADDR_ERROR = 16'h0010;
+  localparam logic [15:0] ADDR_CLIP_COUNT = 16'h0018;
 
-  localparam logic [31:0] ID_VALUE = 32'h0CE00100 + 32'(TAPS);
+  localparam logic [31:0] ID_VALUE = 32'h0CE00200 + 32'(TAPS);
   localparam logic [3:0] OUT_SCALE_DEFAULT = 4'd6;
   localparam logic [15:0] REF_DEFAULT = 16'h4000;
   localparam logic [31:0] MU_DEFAULT = 32'h40404040;
@@ -581,6 +584,83 @@ module ceq_regs
     end
   end
 
+  // same-edge rules, checked in simulation only, as the counts' rules are
+  int unsigned drop_clear_events;
+  int unsigned drop_read_events;
+
+  always_ff @(posedge clk_core) begin
+    drop_clear_rule: assert (~rst_core_n | ~$past(rst_core_n) | ~$past(write_drop_count & drop_set) | (drop_count == 16'd1)) begin
+      if (rst_core_n & $past(rst_core_n) & $past(write_drop_count & drop_set)) begin
+        drop_clear_events++;
+        $info("RULE drop_clear event %0d", drop_clear_events);
+      end
+    end else begin
+      $error("DROP_COUNT: a clear meeting a dropped frame does not leave 1");
+    end
+    if (rst_core_n & execute & ~cmd_write & (cmd_addr == ADDR_DROP_COUNT) & drop_set) begin
+      drop_read_rule: assert (read_load & (read_next == {16'd0, drop_count})) begin
+        drop_read_events++;
+        $info("RULE drop_read event %0d", drop_read_events);
+      end else begin
+        $error("DROP_COUNT: a read meeting a dropped frame does not return the count before it");
+      end
+    end
+  end
+
+  // saturation counts
+  // no clock gate: the counts were added to a routed layout, where a gate would need
+  // a branch of the clock tree of its own
+  logic [3:0]       write_clip_count;
+  logic [3:0][15:0] clip_count;
+
+  for (genvar cs = 0; cs < 4; cs++) begin : g_clip_count
+    logic       increment;
+    logic [15:0] count;
+
+    assign write_clip_count[cs] = execute & cmd_write & (cmd_addr == ADDR_CLIP_COUNT + 16'(cs));
+    assign increment = clip_set & (clip_cs == 2'(cs));
+
+    // a chip in the cycle of a clearing write is counted after the clear
+    always_ff @(posedge clk_core or negedge rst_core_n) begin
+      if (!rst_core_n) begin
+        count <= '0;
+      end else if (write_clip_count[cs]) begin
+        count <= {15'd0, increment};
+      end else if (increment & ~&count) begin
+        count <= count + 16'd1;
+      end
+    end
+
+    assign clip_count[cs] = count;
+
+    // same-edge rules, checked in simulation only
+    // The clear is checked one edge later, with every operand evaluated in every cycle so that each
+    // $past samples each edge. The read is checked at its own edge on the value that the read
+    // register loads: the simulators differ on which side of the count's update a register on a
+    // gated clock samples, while in the layout that is the read register's hold check.
+    int unsigned clear_events;
+    int unsigned read_events;
+
+    always_ff @(posedge clk_core) begin
+      clip_clear_rule: assert (~rst_core_n | ~$past(rst_core_n) | ~$past(write_clip_count[cs] & increment) | (count == 16'd1)) begin
+        if (rst_core_n & $past(rst_core_n) & $past(write_clip_count[cs] & increment)) begin
+          clear_events++;
+          $info("RULE clip_clear cs=%0d event %0d", cs, clear_events);
+        end
+      end else begin
+        $error("CLIP_COUNT %0d: a clear meeting a counted chip does not leave 1", cs);
+      end
+      if (rst_core_n & execute & ~cmd_write & (cmd_addr == ADDR_CLIP_COUNT + 16'(cs)) & increment) begin
+        clip_read_rule: assert (read_load & (read_next == {16'd0, count})) begin
+          read_events++;
+          $info("RULE clip_read cs=%0d event %0d", cs, read_events);
+        end else begin
+          $error("CLIP_COUNT %0d: a read meeting a counted chip does not return the count before it", cs);
+        end
+      end
+    end
+  end
+
   // read data
   logic [31:0] read_value;
   logic [31:0] read_next;
@@ -615,6 +695,10 @@ module ceq_regs
       ADDR_ERROR + 5:   read_value = {{12{error[2][19]}}, error[2][19:0]};
       ADDR_ERROR + 6:   read_value = {{12{error[3][39]}}, error[3][39:20]};
       ADDR_ERROR + 7:   read_value = {{12{error[3][19]}}, error[3][19:0]};
+      ADDR_CLIP_COUNT:     read_value = {16'd0, clip_count[0]};
+      ADDR_CLIP_COUNT + 1: read_value = {16'd0, clip_count[1]};
+      ADDR_CLIP_COUNT + 2: read_value = {16'd0, clip_count[2]};
+      ADDR_CLIP_COUNT + 3: read_value = {16'd0, clip_count[3]};
       default:          read_value = '0;
     endcase
   end
diff --git a/rtl/linsang_ceq.sv b/rtl/linsang_ceq.sv
index e1d0593..cf35416 100644
--- a/rtl/linsang_ceq.sv
+++ b/rtl/linsang_ceq.sv
@@ -387,6 +387,8 @@ module linsang_ceq (
 
   // output stage
   logic                       drop_set;
+  logic                       clip_set;
+  logic [1:0]                 clip_cs;
   logic                       despread_valid;
   logic                       despread_pilot;
   logic [3:0][2*ERROR_W-1:0]  despread;
@@ -406,6 +408,8 @@ module linsang_ceq (
     .chip_tag       (chip_tag),
     .chip_ready     (chip_ready),
     .drop_set       (drop_set),
+    .clip_set       (clip_set),
+    .clip_cs        (clip_cs),
     .despread_valid (despread_valid),
     .despread_pilot (despread_pilot),
     .despread       (despread)
@@ -482,6 +486,8 @@ module linsang_ceq (
     .smp_ovf       (smp_ovf),
     .seq_err_set   (seq_err_set),
     .drop_set      (drop_set),
+    .clip_set      (clip_set),
+    .clip_cs       (clip_cs),
     .pilot_en      (pilot_en),
     .pilot_on      (pilot_on),
     .pilot_arm     (pilot_arm),
