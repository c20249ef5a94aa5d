Release 1.1: testbench checks of the read-only ID register at 0x14 (value, decode, ignored writes, reads during a core reset and right after a register reset)

--- a/tb/kloof_tl1_tb.sv
+++ b/tb/kloof_tl1_tb.sv
@@ -301,6 +301,10 @@
   localparam logic [7:0] STATUS = 8'h08;
   localparam logic [7:0] HIT_COUNT = 8'h0C;
   localparam logic [7:0] MISS_COUNT = 8'h10;
+  localparam logic [7:0] ID = 8'h14;
+
+  // ID value of release 1.1: BLOCK 0x4B54, MAJOR 1, MINOR 1
+  localparam logic [31:0] ID_VALUE = 32'h4B54_0101;
 
   localparam logic [31:0] INVALIDATE = 32'h1;
   localparam logic [31:0] CLEAR_ERROR = 32'h2;
@@ -531,6 +535,7 @@
   int          reg_state;
   int          reg_wait;
   int          reg_idle_ticks;
+  int          first_offer_edge;
 
   // line bookkeeping for the tests
   bit          used_lines[logic [35:0]];
@@ -1030,6 +1035,7 @@
         reg_idle_ticks++;
         if (reg_cmd_pending && (!reg_cmd_after_release || reg_running)) begin
           reg_cmd_pending = 1'b0;
+          first_offer_edge = reg_rise_edges;
           reg_req = 1'b1;
           reg_write = reg_cmd_write;
           reg_addr = reg_cmd_addr;
@@ -1116,6 +1122,31 @@
       fail($sformatf("%s: register %h reads %h, expected %h (mask %h)", what, addr, data, expected, mask));
   endtask
 
+  // ID is answered on the clk_reg side: an access is acknowledged within
+  // four clk_reg edges of reg_req rising, so the requester allows three
+  // falling edges without reg_ack (see the register master above).
+  localparam int FAST_ACK_WAIT = 3;
+
+  task automatic id_expect(string what, bit after_release = 1'b0, int timeout = FAST_ACK_WAIT);
+    logic [31:0] data;
+    bit dropped;
+    reg_start(1'b0, ID, 32'd0, after_release, timeout);
+    reg_finish(data, dropped);
+    if (dropped)
+      fail($sformatf("%s: ID read not acknowledged in time", what));
+    else if (data !== ID_VALUE)
+      fail($sformatf("%s: ID reads %h, expected %h", what, data, ID_VALUE));
+  endtask
+
+  task automatic id_write(logic [31:0] wdata, string what);
+    logic [31:0] data;
+    bit dropped;
+    reg_start(1'b1, ID, wdata, 1'b0, FAST_ACK_WAIT);
+    reg_finish(data, dropped);
+    if (dropped)
+      fail($sformatf("%s: write of %h to ID not acknowledged within four clk_reg edges", what, wdata));
+  endtask
+
   task automatic check_counters(string what);
     logic [31:0] hits;
     logic [31:0] misses;
@@ -2521,6 +2552,10 @@
     int          accepted_before;
     longint      offered_edge;
     realtime     release_time;
+    realtime     id_ack_time;
+    realtime     ctrl_ack_time;
+    realtime     id_again_time;
+    bit          in_reset;
 
     plan_hot_textures();
     set_quiet_traffic();
@@ -2625,6 +2660,49 @@
     for (int i = 0; i < 40; i++)
       send(mixed_quad());
     wait_idle("after third core reset", 8000);
+
+    note("ID, CTRL and an unmapped address read while rst_core_n is held low");
+    id_expect("ID before the fourth core reset");
+    set_traffic(50, 5, 80, 5, 2, 30, 0);
+    for (int i = 0; i < 100; i++)
+      send(mixed_quad());
+    wait_cycles(60);
+    if (send_queue.size() == 0)
+      fail("bench setup: traffic ended before the fourth core reset");
+    fork
+      begin
+        core_reset(120);
+        release_time = $realtime;
+      end
+      begin
+        while (core_fall_edges < 4)
+          @(posedge clk_core);
+        id_expect("ID read while rst_core_n is low");
+        id_ack_time = reg_ack_time;
+        reg_expect(CTRL, 32'h3, "CTRL read while rst_core_n is low");
+        ctrl_ack_time = reg_ack_time;
+        reg_expect(8'h18, 32'h0, "unmapped address 18 read while rst_core_n is low");
+        id_expect("ID read again while rst_core_n is low");
+        id_again_time = reg_ack_time;
+        in_reset = !rst_core_n && core_fall_edges >= 4;
+      end
+    join
+    if (id_ack_time >= release_time || ctrl_ack_time >= release_time || id_again_time >= release_time)
+      fail("ID and CTRL reads were not all acknowledged while rst_core_n was low");
+    else if (!in_reset)
+      fail("bench setup: the core left reset before the reads while it was in reset ended");
+    else
+      note($sformatf("ID read acknowledged %0.1f ns before rst_core_n was released",
+                     (release_time - id_ack_time) / 1ns));
+    set_quiet_traffic();
+    wait_core_running();
+    for (int i = 0; i < 20; i++)
+      send(mixed_quad());
+    wait_idle("after fourth core reset", 8000);
+    id_expect("ID after the fourth core reset");
+    reg_expect(CTRL, 32'h3, "CTRL after the fourth core reset");
+    reg_expect(STATUS, 32'h0, "STATUS idle after the fourth core reset");
+    reg_expect(COMMAND, 32'h0, "COMMAND read after the fourth core reset");
   endtask
 
   task automatic test_reg_reset();
@@ -2676,6 +2754,34 @@
     if (dropped || data !== 32'h3)
       fail($sformatf("CTRL read in the first cycle after reset gave %h", data));
 
+    note("ID read in the first cycle after a register reset, quads flowing");
+    if (send_queue.size() == 0)
+      fail("bench setup: traffic ended before the ID reads after a register reset");
+    accepted_before = quads_accepted;
+    reg_reset(5);
+    id_expect("ID read in the first cycle after a register reset", 1'b1);
+    if (first_offer_edge != 4)
+      fail($sformatf("bench setup: ID read offered after clk_reg edge %0d of the release, not 4",
+                     first_offer_edge));
+    reg_expect(CTRL, 32'h3, "CTRL after the ID read in the first cycle");
+    note("ID read raised in the first clk_reg cycle after the pin rises, held until served");
+    reg_reset(4);
+    id_expect("ID read raised while the register side leaves reset", 1'b0, 6);
+    if (first_offer_edge != 1)
+      fail($sformatf("bench setup: ID read offered after clk_reg edge %0d of the release, not 1",
+                     first_offer_edge));
+    if (quads_accepted == accepted_before)
+      fail("bench setup: no quad accepted across the ID reads after register resets");
+    else
+      note($sformatf("%0d quads accepted across the ID reads after register resets",
+                     quads_accepted - accepted_before));
+    reg_expect(CTRL, 32'h3, "CTRL after the ID reads after register resets");
+    write_register(CTRL, 32'h1);
+    id_expect("ID with CTRL 1");
+    reg_expect(CTRL, 32'h1, "CTRL written 1 around ID reads");
+    write_register(CTRL, 32'h3);
+    reg_expect(CTRL, 32'h3, "CTRL written 3 around ID reads");
+
     note("register reset during an invalidate");
     reg_start(1'b1, COMMAND, INVALIDATE, 1'b0, 4000);
     wait_cycles(30);
@@ -2747,12 +2853,29 @@
     reg_expect(CTRL, 32'h1, "CTRL written 1");
     write_register(CTRL, 32'h3);
     for (int a = 'h14; a < 'h100; a += 4)
-      if (a < 'h40 || a % 32 == 28)
+      if (a == ID)
+        id_expect("ID among the unmapped addresses");
+      else if (a < 'h40 || a % 32 == 28)
         reg_expect(8'(a), 32'h0, $sformatf("unmapped address %h", a));
+
+    note("ID decode: addresses one bit away from ID, and byte addresses inside it");
+    // No lookup has happened in this run yet, so MISS_COUNT (0x10) reads 0,
+    // and COMMAND (0x04) reads 0 too.
+    for (int b = 0; b < 8; b++)
+      reg_expect(ID ^ 8'(1 << b), 32'h0, $sformatf("address %h, bit %0d away from ID", ID ^ 8'(1 << b), b));
+    reg_expect(8'h17, 32'h0, "byte address 17 inside the ID word");
+    reg_expect(8'h16, 32'h0, "byte address 16 inside the ID word, again");
+    id_expect("ID after its neighbours");
+    write_register(CTRL, 32'h2);
+    id_expect("ID with CTRL 2");
+    reg_expect(CTRL, 32'h2, "CTRL written 2 around ID reads");
+    write_register(CTRL, 32'h3);
     write_register(8'h18, 32'hFFFF_FFFF);
     write_register(8'hFC, 32'h0);
+    write_register(8'h15, 32'hFFFF_FFFF);
     reg_expect(CTRL, 32'h3, "CTRL after writes to unmapped addresses");
     reg_expect(STATUS, 32'h0, "STATUS idle");
+    id_expect("ID after writes to unmapped addresses");
 
     note("counters against counted lookups");
     invalidate_cache();
@@ -2796,6 +2919,18 @@
     l2_inject.push_back({4'd11, 1'b1, 256'h0});
     wait_idle("stray beat");
     reg_expect(STATUS, 32'h1, "STATUS after a stray beat");
+
+    note("writes to ID are acknowledged and ignored (FILL_ERROR set, counters running)");
+    if (model_hits == 0 || model_misses == 0)
+      fail("bench setup: a counter is zero before the writes to ID");
+    id_write(32'hFFFF_FFFF, "ID written all ones");
+    id_expect("ID after a write of all ones");
+    id_write(32'h0, "ID written zero");
+    id_expect("ID after a write of zero");
+    reg_expect(CTRL, 32'h3, "CTRL after writes to ID");
+    reg_expect(STATUS, 32'h1, "STATUS after writes to ID, FILL_ERROR kept");
+    reg_expect(COMMAND, 32'h0, "COMMAND read after writes to ID");
+    check_counters("counters after writes to ID");
     write_register(COMMAND, CLEAR_ERROR);
     reg_expect(STATUS, 32'h0, "STATUS after CLEAR_ERROR");
     clear_counters();
@@ -3168,6 +3303,7 @@
     reg_state = 0;
     reg_wait = 0;
     reg_idle_ticks = 0;
+    first_offer_edge = 0;
 
     // inputs start known, resets not yet asserted
     rst_core_n = 1'b1;
