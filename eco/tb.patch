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
@@ -1007,7 +1007,7 @@
       fail($sformatf("first read of SELECT after the core reset returned %h (PSLVERR %0d)", data, error));
     read_expect(SELECT, 32'h0, 32'hFFFF_FFFF, "after the core reset");
     read_expect(STATUS, 32'h0, 32'hFFFF_FFFF, "after the core reset");
-    read_expect(ERROR, 32'h0, 32'hFFFF_FFFF, "after the core reset");
+    read_expect(ERROR, 32'h2, 32'hFFFF_FFFF, "after the core reset, with in_valid held and no selection");
     repeat (300) @(posedge core_clk);
     if (!in_valid)
       fail("bench: in_valid is not held across the core reset");
@@ -1339,6 +1339,82 @@
     read_expect(STATUS, idle_status(0, 0), 32'hFFFF_FFFF, "after the BFV tiles");
   endtask
 
+  // in_valid with no selection
+  task automatic hold_in_valid(input bit value, input int cycles);
+    @(negedge core_clk);
+    in_valid = value;
+    in_last = 0;
+    repeat (cycles) @(posedge core_clk);
+  endtask
+
+  task automatic run_no_selection();
+    tile_t tile = make_tile(MIN_RAND, 0, 0, 0);
+    tile_t tiles [$];
+    logic [31:0] data;
+    bit error;
+    bit done;
+
+    load_set(0, 0, MIN);
+    read_expect(ERROR, 32'h0, 32'hFFFF_FFFF, "before in_valid");
+    hold_in_valid(1, 20);
+    read_expect(ERROR, 32'h2, 32'hFFFF_FFFF, "while in_valid is high with no selection");
+    write_register(ERROR, 32'h2, 0, 4'b0001);
+    read_expect(ERROR, 32'h2, 32'hFFFF_FFFF, "after writing 1 while in_valid is high with no selection");
+    hold_in_valid(0, 20);
+
+    // each bit cleared alone
+    write_register(ERROR, 32'h2, 0, 4'b1110);
+    read_expect(ERROR, 32'h2, 32'hFFFF_FFFF, "after writing bit 1 without the strobe of byte 0");
+    write_register(ERROR, 32'h1, 0, 4'b0001);
+    read_expect(ERROR, 32'h2, 32'hFFFF_FFFF, "after writing bit 0");
+    write_register(ERROR, 32'h2, 0, 4'b0001);
+    read_expect(ERROR, 32'h0, 32'hFFFF_FFFF, "after writing bit 1");
+
+    // core reset, with in_valid high until the pin rises
+    hold_in_valid(1, 20);
+    read_expect(ERROR, 32'h2, 32'hFFFF_FFFF, "with in_valid high again");
+    @(negedge core_clk);
+    core_rst_n = 0;
+    repeat (10) @(posedge apb_clk);
+    @(negedge core_clk);
+    core_rst_n = 1;
+    in_valid = 0;
+    apb_access(0, ERROR, 32'h0, 4'h0, data, error, done);
+    if (!done || (!error && data != 32'h0))
+      fail($sformatf("first read of ERROR after the core reset returned %h (PSLVERR %0d)", data, error));
+    read_expect(ERROR, 32'h0, 32'hFFFF_FFFF, "after the core reset");
+
+    // both bits
+    hold_in_valid(1, 20);
+    hold_in_valid(0, 1);
+    write_select(select_word(0, 0, MIN));
+    tile.early_last = 0;
+    tiles = {tile};
+    send_tiles(tiles);
+    repeat (20) @(posedge core_clk);
+    read_expect(ERROR, 32'h3, 32'hFFFF_FFFF, "after a framing error with NO_SELECTION set");
+    write_register(ERROR, 32'h3, 0, 4'b0001);
+    read_expect(ERROR, 32'h0, 32'hFFFF_FFFF, "after writing both bits");
+
+    // valid selection
+    tile = make_tile(MIN_RAND, 1, 0, 0);
+    tile.late_last = 1;
+    tiles = {tile};
+    send_tiles(tiles);
+    repeat (20) @(posedge core_clk);
+    read_expect(ERROR, 32'h1, 32'hFFFF_FFFF, "after a framing error with a valid selection");
+    write_register(ERROR, 32'h2, 0, 4'b0001);
+    read_expect(ERROR, 32'h1, 32'hFFFF_FFFF, "after writing bit 1 with FRAME set");
+    write_register(ERROR, 32'h1, 0, 4'b0001);
+
+    send_stream(MIN_RAND, 0, 2, 0, 0);
+    wait_drained(20000);
+    read_expect(ERROR, 32'h0, 32'hFFFF_FFFF, "after tiles with a valid selection");
+    if (tile_done_cycle.size() != 4)
+      fail($sformatf("%0d tiles came out of 4", tile_done_cycle.size()));
+    read_expect(STATUS, idle_status(0, 0), 32'hFFFF_FFFF, "after the tiles");
+  endtask
+
   task automatic finish_run();
     $display("FIGURE cycles %0d", cycle);
     if (failures == 0)
@@ -1378,6 +1454,7 @@
       "reset_min": run_reset_min();
       "malformed": run_malformed();
       "bfv": run_bfv();
+      "no_selection": run_no_selection();
       default: fail($sformatf("unknown test %s", test));
     endcase
     $display("sru_tb: %0d output beats checked in %0d tiles", beats_checked, tile_done_cycle.size());
