--- a/rtl/sru_in_port.sv
+++ b/rtl/sru_in_port.sv
@@ -33,6 +33,8 @@
 
   // accept side
   logic       in_ready_q;
+  logic       last_beat_q;
+  logic       ready_now;
   logic       accept;
   logic       tile_active;
   logic       at_last;
@@ -43,8 +45,9 @@
   logic       fresh_pending;
   logic       accept_clk;
 
-  assign accept = in_valid && in_ready_q;
-  assign in_ready = in_ready_q && !rst;
+  assign ready_now = in_ready_q && !last_beat_q;
+  assign accept = in_valid && ready_now;
+  assign in_ready = ready_now && !rst;
   assign count_next = count + 8'd1;
 
   sru_clock_gate u_accept_gate (
@@ -77,6 +80,11 @@
     end
   end
 
+  // one idle cycle after each last beat, so that tiles arrive apart
+  always_ff @(posedge clk) begin
+    last_beat_q <= in_valid && ready_now && in_last;
+  end
+
   // fresh flag goes to the next tile that starts
   always_ff @(posedge clk) begin
     if (rst)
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
