--- a/rtl/part/me_ctu_control.sv
+++ b/rtl/part/me_ctu_control.sv
@@ -7,6 +7,7 @@
   input  logic        command_valid,
   input  logic [7:0]  command_column,
   input  logic        command_first,
+  input  logic        command_last,
   input  logic [5:0]  command_qp,
   input  logic [12:0] command_lambda,
   input  logic [7:0]  command_refresh_column,
@@ -55,7 +56,8 @@
   output logic        result_start,
   output logic [7:0]  result_column,
   output logic [5:0]  result_qp,
-  output logic        result_first
+  output logic        result_first,
+  output logic        result_last
 );
 
   // cost unit, minimum over the columns, tracker lookup, compare and write
@@ -64,6 +66,7 @@
   // received command
   logic        command_pending;
   logic        pending_first;
+  logic        pending_last;
   logic [5:0]  pending_qp;
   logic [12:0] pending_lambda;
   logic [7:0]  pending_refresh_column;
@@ -76,6 +79,7 @@
     if (command_valid) begin
       load_column <= command_column;
       pending_first <= command_first;
+      pending_last <= command_last;
       pending_qp <= command_qp;
       pending_lambda <= command_lambda;
       pending_refresh_column <= command_refresh_column;
@@ -162,6 +166,7 @@
 
   // active CTU, taken with ctu_start
   logic active_first;
+  logic active_last;
 
   always_ff @(posedge clk) begin
     if (state == STATE_COPY && copy_done) begin
@@ -174,6 +179,7 @@
       result_column <= load_column;
       result_qp <= pending_qp;
       active_first <= pending_first;
+      active_last <= pending_last;
       if (!pending_first && block0_valid) begin
         mvp_x <= block0_dx;
         mvp_y <= block0_dy;
@@ -186,6 +192,7 @@
   end
 
   assign result_first = active_first;
+  assign result_last = active_last;
 
   // requests rise once after reset and then at each end of search
   // a command taken during a search is not asked for again, and its reference transfer is asked
--- a/rtl/part/me_part.sv
+++ b/rtl/part/me_part.sv
@@ -68,6 +68,7 @@
   logic         command_valid;
   logic [7:0]   command_column;
   logic         command_first;
+  logic         command_last;
   logic [5:0]   command_qp;
   logic [12:0]  command_lambda;
   logic [7:0]   command_refresh_column;
@@ -115,6 +116,7 @@
     .command_valid(command_valid),
     .command_column(command_column),
     .command_first(command_first),
+    .command_last(command_last),
     .command_qp(command_qp),
     .command_lambda(command_lambda),
     .command_refresh_column(command_refresh_column),
@@ -166,6 +168,7 @@
   logic [7:0]   result_column;
   logic [5:0]   result_qp;
   logic         result_first;
+  logic         result_last;
 
   me_ctu_control u_ctu_control (
     .clk(clk),
@@ -173,6 +176,7 @@
     .command_valid(command_valid),
     .command_column(command_column),
     .command_first(command_first),
+    .command_last(command_last),
     .command_qp(command_qp),
     .command_lambda(command_lambda),
     .command_refresh_column(command_refresh_column),
@@ -216,7 +220,8 @@
     .result_start(result_start),
     .result_column(result_column),
     .result_qp(result_qp),
-    .result_first(result_first)
+    .result_first(result_first),
+    .result_last(result_last)
   );
 
   // search core
@@ -375,6 +380,7 @@
     .result_column(result_column),
     .result_qp(result_qp),
     .result_first(result_first),
+    .result_last(result_last),
     .any_valid(any_valid),
     .results_sent(results_sent),
     .read_enable(read_enable),
--- a/rtl/part/me_result_output.sv
+++ b/rtl/part/me_result_output.sv
@@ -8,6 +8,7 @@
   input  logic [7:0]   result_column,
   input  logic [5:0]   result_qp,
   input  logic         result_first,
+  input  logic         result_last,
   input  logic         any_valid,
   output logic         results_sent,
 
@@ -31,12 +32,14 @@
   logic [7:0] header_column;
   logic [5:0] header_qp;
   logic       header_first;
+  logic       header_last;
 
   always_ff @(posedge clk) begin
     if (result_start) begin
       header_column <= result_column;
       header_qp <= result_qp;
       header_first <= result_first;
+      header_last <= result_last;
     end
   end
 
@@ -86,7 +89,7 @@
 
   always_ff @(posedge clk) begin
     if (state == STATE_HEADER) begin
-      beat_data <= {110'd0, ~any_valid, header_first, 2'd0, header_qp, header_column};
+      beat_data <= {109'd0, header_last, ~any_valid, header_first, 2'd0, header_qp, header_column};
       beat_last <= 1'b0;
     end
     if (state == STATE_LOW) begin
--- a/rtl/part/me_window_loader.sv
+++ b/rtl/part/me_window_loader.sv
@@ -20,6 +20,7 @@
   output logic         command_valid,
   output logic [7:0]   command_column,
   output logic         command_first,
+  output logic         command_last,
   output logic [5:0]   command_qp,
   output logic [12:0]  command_lambda,
   output logic [7:0]   command_refresh_column,
@@ -81,6 +82,7 @@
   // command fields
   assign command_column = head_data[7:0];
   assign command_first = head_data[8];
+  assign command_last = head_data[9];
   assign command_qp = head_data[21:16];
   assign command_lambda = head_data[44:32];
   assign command_refresh_column = head_data[55:48];
--- a/rtl/top/me_axil_regs.sv
+++ b/rtl/top/me_axil_regs.sv
@@ -43,10 +43,10 @@
   localparam logic [6:0] WORD_PART_CTU_COUNT = 7'h01;
   localparam logic [9:0] WORD_REVISION = 10'h011;
 
-  // release 1.2, metal revision 0
+  // release 1.2, metal revision 1
   localparam logic [7:0] MAJOR_REVISION = 8'd1;
   localparam logic [7:0] MINOR_REVISION = 8'd2;
-  localparam logic [7:0] METAL_REVISION = 8'h00;
+  localparam logic [7:0] METAL_REVISION = 8'h01;
 
   logic write_ready;
   logic write_taken;
--- a/rtl/top/me_rc_decoder.sv
+++ b/rtl/top/me_rc_decoder.sv
@@ -79,6 +79,7 @@
     command_word = '0;
     command_word[7:0] = message[7:0];
     command_word[8] = message[14];
+    command_word[9] = message[15];
     command_word[21:16] = qp;
     command_word[44:32] = lambda;
     command_word[55:48] = refresh_column[message_partition];
