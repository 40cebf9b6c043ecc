diff --git a/design.json b/design.json
index 1730d1c..d983783 100644
--- a/design.json
+++ b/design.json
@@ -1,34 +1,34 @@
 {
   "top": "linsang_ceq",
   "files": [
-    "rtl/ceq_pkg.sv",
-    "rtl/ceq_sync.sv",
-    "rtl/ceq_reset_sync.sv",
-    "rtl/ceq_clock_gate.sv",
-    "rtl/ceq_sram_256x48.sv",
-    "rtl/ceq_sram_64x64.sv",
-    "rtl/ceq_sram_256x32.sv",
-    "rtl/ceq_clk_rst.sv",
-    "rtl/ceq_smp_fifo.sv",
-    "rtl/ceq_ring_ctrl.sv",
-    "rtl/ceq_ring.sv",
-    "rtl/ceq_frame_ctrl.sv",
-    "rtl/ceq_code_buf.sv",
-    "rtl/ceq_weight_bank.sv",
-    "rtl/ceq_cmac.sv",
-    "rtl/ceq_filter_tile.sv",
-    "rtl/ceq_filter_array.sv",
-    "rtl/ceq_corr_slice.sv",
-    "rtl/ceq_tap_corr.sv",
-    "rtl/ceq_nlms_snapshot.sv",
-    "rtl/ceq_nlms_cmul.sv",
-    "rtl/ceq_nlms_scale.sv",
-    "rtl/ceq_nlms_recip.sv",
-    "rtl/ceq_nlms_port.sv",
-    "rtl/ceq_nlms.sv",
-    "rtl/ceq_out_stage.sv",
-    "rtl/ceq_regs.sv",
-    "rtl/linsang_ceq.sv"
+    "build/eco/src/rtl/ceq_pkg.sv",
+    "build/eco/src/rtl/ceq_sync.sv",
+    "build/eco/src/rtl/ceq_reset_sync.sv",
+    "build/eco/src/rtl/ceq_clock_gate.sv",
+    "build/eco/src/rtl/ceq_sram_256x48.sv",
+    "build/eco/src/rtl/ceq_sram_64x64.sv",
+    "build/eco/src/rtl/ceq_sram_256x32.sv",
+    "build/eco/src/rtl/ceq_clk_rst.sv",
+    "build/eco/src/rtl/ceq_smp_fifo.sv",
+    "build/eco/src/rtl/ceq_ring_ctrl.sv",
+    "build/eco/src/rtl/ceq_ring.sv",
+    "build/eco/src/rtl/ceq_frame_ctrl.sv",
+    "build/eco/src/rtl/ceq_code_buf.sv",
+    "build/eco/src/rtl/ceq_weight_bank.sv",
+    "build/eco/src/rtl/ceq_cmac.sv",
+    "build/eco/src/rtl/ceq_filter_tile.sv",
+    "build/eco/src/rtl/ceq_filter_array.sv",
+    "build/eco/src/rtl/ceq_corr_slice.sv",
+    "build/eco/src/rtl/ceq_tap_corr.sv",
+    "build/eco/src/rtl/ceq_nlms_snapshot.sv",
+    "build/eco/src/rtl/ceq_nlms_cmul.sv",
+    "build/eco/src/rtl/ceq_nlms_scale.sv",
+    "build/eco/src/rtl/ceq_nlms_recip.sv",
+    "build/eco/src/rtl/ceq_nlms_port.sv",
+    "build/eco/src/rtl/ceq_nlms.sv",
+    "build/eco/src/rtl/ceq_out_stage.sv",
+    "build/eco/src/rtl/ceq_regs.sv",
+    "build/eco/src/rtl/linsang_ceq.sv"
   ],
   "inc": [],
   "clocks": [
@@ -68,12 +68,12 @@
   "bench": {
     "top": "linsang_ceq_tb",
     "files": [
-      "tb/ceq_tb_protocol.sv",
-      "tb/linsang_ceq_tb.sv"
+      "build/eco/src/tb/ceq_tb_protocol.sv",
+      "build/eco/src/tb/linsang_ceq_tb.sv"
     ],
     "inc": [],
     "data": [
-      "tests/cases"
+      "build/eco/src/tests/cases"
     ],
     "seconds": 40,
     "plusargs": [
@@ -81,18 +81,18 @@
       "+test=adapt90",
       "+test=pilot_lead",
       "+test=smp_fast +smp_period_ns=16.114",
-      "+test=backlog",
       "+test=wacc",
       "+test=backpressure",
       "+test=clip_window",
       "+test=regs",
+      "+test=clip_count",
       "+test=reset_core",
       "+test=reset_smp_cfg",
       "+test=reset_all +verilator+rand+reset+2 +verilator+seed+2"
     ]
   },
   "spec": "doc/spec.rst",
-  "model": "model/ceq_model.py",
+  "model": "build/eco/src/model/ceq_model.py",
   "macros": [
     "RM_IHPSG13_1P_256x48_c2_bm_bist",
     "RM_IHPSG13_1P_64x64_c2_bm_bist",
@@ -113,4 +113,4 @@
     "kind": "own",
     "documents": []
   }
-}
\ No newline at end of file
+}
