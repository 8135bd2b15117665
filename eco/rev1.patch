--- a/rtl/sru.sv
+++ b/rtl/sru.sv
@@ -149,6 +149,7 @@
     .clk(core_clk),
     .rst(core_rst),
     .stall(stall),
+    .in_valid(in_valid),
     .req_valid(req_valid),
     .req_write(req_write),
     .req_addr(req_addr),
--- a/rtl/sru_const_loader.sv
+++ b/rtl/sru_const_loader.sv
@@ -2,6 +2,7 @@
   input  logic                clk,
   input  logic                rst,
   input  logic                stall,
+  input  logic                in_valid,
 
   // requests from the crossing
   input  logic                req_valid,
@@ -49,10 +50,12 @@
   logic              select_update;
   logic              command_update;
   logic              error_clear;
+  logic              selection_clear;
   logic              start_access;
   logic [31:0]       read_value;
 
   logic              frame_flag;
+  logic              no_selection;
   logic [7:0]        command_word;
   logic              command_bank;
   logic              command_write;
@@ -91,6 +94,7 @@
   assign command_update = req_valid && req_write && hit_command && full_strobe;
   assign start_access = command_update && command_free;
   assign error_clear = req_valid && req_write && hit_error && req_strb[0] && req_wdata[0];
+  assign selection_clear = req_valid && req_write && hit_error && req_strb[0] && req_wdata[1];
 
   // read mux
   always_comb begin
@@ -100,7 +104,7 @@
     if (hit_status)
       read_value = {24'd0, stall, active_set, active_bank, change_pending, bank_in_use, busy};
     if (hit_error)
-      read_value = {31'd0, frame_flag};
+      read_value = {30'd0, no_selection, frame_flag};
     if (hit_command)
       read_value = {15'd0, command_write, 7'd0, command_bank, command_word};
     if (hit_data)
@@ -138,6 +142,16 @@
       frame_flag <= 1'b0;
   end
 
+  // beats offered with no valid selection, set wins over a clear as for the framing error
+  always_ff @(posedge clk) begin
+    if (rst)
+      no_selection <= 1'b0;
+    else if (in_valid && !select_valid)
+      no_selection <= 1'b1;
+    else if (selection_clear)
+      no_selection <= 1'b0;
+  end
+
   // bank command, kept even when the bank is in use
   always_ff @(posedge clk) begin
     if (rst) begin
--- a/rtl/sru_pkg.sv
+++ b/rtl/sru_pkg.sv
@@ -27,7 +27,7 @@
   localparam int SUM_BITS = 60;
   localparam int CORR_BITS = 55;
 
-  localparam logic [31:0] ID_VALUE = {16'h5352, 4'h0, 4'(LANES), 8'(FRAME_CYCLES)};
+  localparam logic [31:0] ID_VALUE = {16'h5352, 4'h1, 4'(LANES), 8'(FRAME_CYCLES)};
 
   typedef struct packed {
     logic       bank;
--- a/rtl/sru_revision.sv
+++ b/rtl/sru_revision.sv
@@ -4,8 +4,8 @@
 
   // One tie cell per bit, so that a metal change can move each bit to the tie of the other
   // value that the flow places beside it.
-  TIELOx1_ASAP7_75t_R u_bit_0 (
-    .L(revision[0])
+  TIEHIx1_ASAP7_75t_R u_bit_0 (
+    .H(revision[0])
   );
 
   TIELOx1_ASAP7_75t_R u_bit_1 (
