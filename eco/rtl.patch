--- a/rtl/exposure_bank.sv
+++ b/rtl/exposure_bank.sv
@@ -82,6 +82,7 @@
   logic [15:0][31:0]      rule_count;
   logic [15:0]            rule_count_clear;
   logic [511:0]           kill;
+  logic                   kill_all;
   logic [7:0]             inject_bit_a;
   logic [7:0]             inject_bit_b;
   logic                   inject_flip_a;
@@ -130,6 +131,7 @@
     .verdict_valid       (verdict_valid),
     .verdict_reason      (verdict_data[4:0]),
     .kill                (kill),
+    .kill_all            (kill_all),
     .inject_bit_a        (inject_bit_a),
     .inject_bit_b        (inject_bit_b),
     .inject_flip_a       (inject_flip_a),
@@ -248,6 +250,7 @@
     .intake_fields        (intake_fields),
     .intake_set_index     (intake_set_index),
     .kill                 (kill),
+    .kill_all             (kill_all),
     .notional             (notional),
     .notional_fits        (notional_fits),
     .slot                 (slot),
--- a/rtl/reg_map.sv
+++ b/rtl/reg_map.sv
@@ -32,6 +32,7 @@
 
   // kill bits, read by the index stage
   output logic [511:0]       kill,
+  output logic               kill_all,          // firm-wide kill (release 1.1)
 
   // error injection
   output logic [7:0]         inject_bit_a,
@@ -86,6 +87,7 @@
   localparam logic [15:0] ADDR_REPAIR_STAGE        = 16'h0110;
   localparam logic [15:0] ADDR_REPAIR_COMMIT       = 16'h0114;
   localparam logic [15:0] ADDR_KILL                = 16'h0200;
+  localparam logic [15:0] ADDR_KILL_ALL            = 16'h0210;
 
   localparam int NUM_GLOBAL = (NUM_RULES > 10) ? NUM_RULES - 10 : 0;
 
@@ -267,6 +269,27 @@
 
   assign kill = kill_word;
 
+  // FIRM-WIDE KILL (release 1.1)
+  // Written as the per-account kill words are, so that it meets events as they do.
+  logic kill_all_clk;
+  logic kill_all_q;
+
+  clock_gate u_kill_all_gate (
+    .clk       (clk),
+    .enable    ((write_start & (addr == ADDR_KILL_ALL)) | !reset_n),
+    .scan_en   (scan_en),
+    .gated_clk (kill_all_clk)
+  );
+
+  always_ff @(posedge kill_all_clk) begin
+    if (!reset_n)
+      kill_all_q <= 1'b0;
+    else
+      kill_all_q <= wdata[0];
+  end
+
+  assign kill_all = kill_all_q;
+
   // STAGING REGISTERS
   for (genvar w = 0; w < 4; w++) begin : g_limit_stage
     localparam int WIDTH = (w == 3) ? 24 : 32;
@@ -478,6 +501,8 @@
         read_word = repair_stage_words[32*addr[1:0] +: 32];
       [ADDR_KILL:ADDR_KILL + 16'd15]:
         read_word = kill_word[addr[3:0]];
+      ADDR_KILL_ALL:
+        read_word = {31'b0, kill_all_q};
       default:
         read_word = '0;
     endcase
--- a/rtl/table_access.sv
+++ b/rtl/table_access.sv
@@ -24,6 +24,7 @@
 
   // kill bits and product
   input  logic [511:0]         kill,
+  input  logic                 kill_all,            // firm-wide kill (release 1.1)
   input  logic [39:0]          notional,            // registered at edge 3
   input  logic                 notional_fits,
 
@@ -467,7 +468,7 @@
     index_entry.malformed = intake_malformed & !repair_enter;
     index_entry.fields = repair_enter ? repair_fields : intake_fields;
     index_entry.set_index = read_set;
-    index_entry.killed = kill[intake_fields.account] & !repair_enter;
+    index_entry.killed = (kill[intake_fields.account] | kill_all) & !repair_enter;
     index_entry.repair_table = repair_table & repair_enter;
     index_entry.repair_way = repair_way & repair_enter;
   end
