--- a/tb/sru_tb.sv
+++ b/tb/sru_tb.sv
@@ -12,7 +12,7 @@
   localparam int TABLE_WORD = 64;
   localparam int TABLE_WORDS = 10;
   localparam int TILE = 64;
-  localparam logic [31:0] ID_VALUE = {16'h5352, 4'h0, 4'(LANES), 8'(FRAME_CYCLES)};
+  localparam logic [31:0] ID_VALUE = {16'h5352, 4'h1, 4'(LANES), 8'(FRAME_CYCLES)};
   localparam real APB_PERIOD = 5.0;
 
   // register map
