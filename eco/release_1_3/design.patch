--- a/design.json
+++ b/design.json
@@ -1,34 +1,34 @@
 {
   "top": "linsang_ceq",
   "files": [
-    "build/eco12/src/rtl/ceq_pkg.sv",
-    "build/eco12/src/rtl/ceq_sync.sv",
-    "build/eco12/src/rtl/ceq_reset_sync.sv",
-    "build/eco12/src/rtl/ceq_clock_gate.sv",
-    "build/eco12/src/rtl/ceq_sram_256x48.sv",
-    "build/eco12/src/rtl/ceq_sram_64x64.sv",
-    "build/eco12/src/rtl/ceq_sram_256x32.sv",
-    "build/eco12/src/rtl/ceq_clk_rst.sv",
-    "build/eco12/src/rtl/ceq_smp_fifo.sv",
-    "build/eco12/src/rtl/ceq_ring_ctrl.sv",
-    "build/eco12/src/rtl/ceq_ring.sv",
-    "build/eco12/src/rtl/ceq_frame_ctrl.sv",
-    "build/eco12/src/rtl/ceq_code_buf.sv",
-    "build/eco12/src/rtl/ceq_weight_bank.sv",
-    "build/eco12/src/rtl/ceq_cmac.sv",
-    "build/eco12/src/rtl/ceq_filter_tile.sv",
-    "build/eco12/src/rtl/ceq_filter_array.sv",
-    "build/eco12/src/rtl/ceq_corr_slice.sv",
-    "build/eco12/src/rtl/ceq_tap_corr.sv",
-    "build/eco12/src/rtl/ceq_nlms_snapshot.sv",
-    "build/eco12/src/rtl/ceq_nlms_cmul.sv",
-    "build/eco12/src/rtl/ceq_nlms_scale.sv",
-    "build/eco12/src/rtl/ceq_nlms_recip.sv",
-    "build/eco12/src/rtl/ceq_nlms_port.sv",
-    "build/eco12/src/rtl/ceq_nlms.sv",
-    "build/eco12/src/rtl/ceq_out_stage.sv",
-    "build/eco12/src/rtl/ceq_regs.sv",
-    "build/eco12/src/rtl/linsang_ceq.sv"
+    "build/eco13/src/rtl/ceq_pkg.sv",
+    "build/eco13/src/rtl/ceq_sync.sv",
+    "build/eco13/src/rtl/ceq_reset_sync.sv",
+    "build/eco13/src/rtl/ceq_clock_gate.sv",
+    "build/eco13/src/rtl/ceq_sram_256x48.sv",
+    "build/eco13/src/rtl/ceq_sram_64x64.sv",
+    "build/eco13/src/rtl/ceq_sram_256x32.sv",
+    "build/eco13/src/rtl/ceq_clk_rst.sv",
+    "build/eco13/src/rtl/ceq_smp_fifo.sv",
+    "build/eco13/src/rtl/ceq_ring_ctrl.sv",
+    "build/eco13/src/rtl/ceq_ring.sv",
+    "build/eco13/src/rtl/ceq_frame_ctrl.sv",
+    "build/eco13/src/rtl/ceq_code_buf.sv",
+    "build/eco13/src/rtl/ceq_weight_bank.sv",
+    "build/eco13/src/rtl/ceq_cmac.sv",
+    "build/eco13/src/rtl/ceq_filter_tile.sv",
+    "build/eco13/src/rtl/ceq_filter_array.sv",
+    "build/eco13/src/rtl/ceq_corr_slice.sv",
+    "build/eco13/src/rtl/ceq_tap_corr.sv",
+    "build/eco13/src/rtl/ceq_nlms_snapshot.sv",
+    "build/eco13/src/rtl/ceq_nlms_cmul.sv",
+    "build/eco13/src/rtl/ceq_nlms_scale.sv",
+    "build/eco13/src/rtl/ceq_nlms_recip.sv",
+    "build/eco13/src/rtl/ceq_nlms_port.sv",
+    "build/eco13/src/rtl/ceq_nlms.sv",
+    "build/eco13/src/rtl/ceq_out_stage.sv",
+    "build/eco13/src/rtl/ceq_regs.sv",
+    "build/eco13/src/rtl/linsang_ceq.sv"
   ],
   "inc": [],
   "clocks": [
@@ -68,12 +68,12 @@
   "bench": {
     "top": "linsang_ceq_tb",
     "files": [
-      "build/eco12/src/tb/ceq_tb_protocol.sv",
-      "build/eco12/src/tb/linsang_ceq_tb.sv"
+      "build/eco13/src/tb/ceq_tb_protocol.sv",
+      "build/eco13/src/tb/linsang_ceq_tb.sv"
     ],
     "inc": [],
     "data": [
-      "build/eco12/src/tests/cases"
+      "build/eco13/src/tests/cases"
     ],
     "seconds": 40,
     "plusargs": [
@@ -92,7 +92,7 @@
     ]
   },
   "spec": "doc/spec.rst",
-  "model": "build/eco12/src/model/ceq_model.py",
+  "model": "build/eco13/src/model/ceq_model.py",
   "macros": [
     "RM_IHPSG13_1P_256x48_c2_bm_bist",
     "RM_IHPSG13_1P_64x64_c2_bm_bist",
