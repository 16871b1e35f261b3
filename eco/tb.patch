--- a/tb/exposure_bank_tb.sv
+++ b/tb/exposure_bank_tb.sv
@@ -1,4 +1,4 @@
-// Self-checking testbench that plays one case file from tests/cases against the exposure bank.
+// Self-checking testbench that plays one case file of release 1.1 against the exposure bank.
 module exposure_bank_tb;
 
   // CASE FILE OPERATIONS
@@ -21,6 +21,8 @@
   localparam logic [7:0] OP_UNFILLED     = 8'hFF;
 
   localparam int MAX_LINES = 16384;
+  // The bench runs from the project root, and the release 1.1 cases are generated beside the patched sources.
+  localparam string CASE_FOLDER = "build/eco/src/tests/cases/";
   localparam int LATENCY = 7;
   localparam int REG_TIMEOUT = 600;      // reg_clk cycles, covers a core reset and the sweep
   localparam int READY_TIMEOUT = 5000;   // clk cycles
@@ -513,9 +515,9 @@
       $display("BENCH FAIL: no +test=NAME given");
       $finish;
     end
-    $readmemh({"tests/cases/", test_name, ".hex"}, script);
+    $readmemh({CASE_FOLDER, test_name, ".hex"}, script);
     if (script[0][199:192] != OP_BUDGET) begin
-      $display("BENCH FAIL: tests/cases/%0s.hex is missing or does not start with its budget", test_name);
+      $display("BENCH FAIL: %0s%0s.hex is missing or does not start with its budget", CASE_FOLDER, test_name);
       finished = 1'b1;
       $finish;
     end
