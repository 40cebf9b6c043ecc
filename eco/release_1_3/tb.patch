diff -ruN a/tb/linsang_ceq_tb.sv b/tb/linsang_ceq_tb.sv
--- a/tb/linsang_ceq_tb.sv
+++ b/tb/linsang_ceq_tb.sv
@@ -296,18 +296,18 @@
       expect_file[k] = '0;
     foreach (expect_words[k])
       expect_words[k] = '0;
-    path = {"build/eco12/src/tests/cases/", case_name, "/stim.hex"};
+    path = {"build/eco13/src/tests/cases/", case_name, "/stim.hex"};
     $readmemh(path, stim);
-    path = {"build/eco12/src/tests/cases/", case_name, "/expect.hex"};
+    path = {"build/eco13/src/tests/cases/", case_name, "/expect.hex"};
     $readmemh(path, expect_file);
     expand_expect();
 
     if (stim[0] == '0) begin
-      fail($sformatf("build/eco12/src/tests/cases/%s/stim.hex is missing or empty", case_name));
+      fail($sformatf("build/eco13/src/tests/cases/%s/stim.hex is missing or empty", case_name));
       finish_run();
     end
     if (expect_words[0] == '0) begin
-      fail($sformatf("build/eco12/src/tests/cases/%s/expect.hex is missing or empty", case_name));
+      fail($sformatf("build/eco13/src/tests/cases/%s/expect.hex is missing or empty", case_name));
       finish_run();
     end
 
@@ -319,12 +319,12 @@
         break;
       end
       if (!(kind inside {[4'd1:4'd12]})) begin
-        fail($sformatf("stimulus word %0d of build/eco12/src/tests/cases/%s/stim.hex is not an event (%h)", i, case_name, stim[i]));
+        fail($sformatf("stimulus word %0d of build/eco13/src/tests/cases/%s/stim.hex is not an event (%h)", i, case_name, stim[i]));
         finish_run();
       end
     end
     if (stim_length < 0) begin
-      fail($sformatf("build/eco12/src/tests/cases/%s/stim.hex has no end event", case_name));
+      fail($sformatf("build/eco13/src/tests/cases/%s/stim.hex has no end event", case_name));
       finish_run();
     end
 
@@ -342,11 +342,11 @@
         epoch_end.push_back(i);
         break;
       end
-      fail($sformatf("expected word %0d of build/eco12/src/tests/cases/%s/expect.hex is not a chip, marker or end (%h)", i, case_name, expect_words[i]));
+      fail($sformatf("expected word %0d of build/eco13/src/tests/cases/%s/expect.hex is not a chip, marker or end (%h)", i, case_name, expect_words[i]));
       finish_run();
     end
     if (epoch_end.size() != epoch_begin.size()) begin
-      fail($sformatf("build/eco12/src/tests/cases/%s/expect.hex has no end word", case_name));
+      fail($sformatf("build/eco13/src/tests/cases/%s/expect.hex has no end word", case_name));
       finish_run();
     end
     for (i = 0; i < epoch_end.size(); i++) begin
@@ -382,7 +382,7 @@
       if (word[31:28] == 4'd2) begin
         if (n < 4 || expect_words[n - 1][31:28] != 4'd1 || expect_words[n - 4][31:28] != 4'd1
             || n + 4 * longint'(word[23:0]) > EXPECT_DEPTH) begin
-          fail($sformatf("repeat word %0d of build/eco12/src/tests/cases/%s/expect.hex follows no frame or overflows %0d words",
+          fail($sformatf("repeat word %0d of build/eco13/src/tests/cases/%s/expect.hex follows no frame or overflows %0d words",
                          i, case_name, EXPECT_DEPTH));
           finish_run();
         end
@@ -394,7 +394,7 @@
         continue;
       end
       if (n >= EXPECT_DEPTH) begin
-        fail($sformatf("build/eco12/src/tests/cases/%s/expect.hex expands past %0d words", case_name, EXPECT_DEPTH));
+        fail($sformatf("build/eco13/src/tests/cases/%s/expect.hex expands past %0d words", case_name, EXPECT_DEPTH));
         finish_run();
       end
       expect_words[n] = word;
