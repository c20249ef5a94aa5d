Release 1.1: read-only ID register at 0x14 (block code 0x4B54, release 1.1), answered on the clk_reg side

--- a/rtl/kloof_pkg.sv
+++ b/rtl/kloof_pkg.sv
@@ -38,6 +38,12 @@
   localparam logic [7:0] REG_STATUS = 8'h08;
   localparam logic [7:0] REG_HIT_COUNT = 8'h0C;
   localparam logic [7:0] REG_MISS_COUNT = 8'h10;
+  localparam logic [7:0] REG_ID = 8'h14;
+
+  // ID register (release 1.1): block code, major and minor release
+  localparam logic [15:0] ID_BLOCK = 16'h4B54;
+  localparam logic [7:0] ID_MAJOR = 8'd1;
+  localparam logic [7:0] ID_MINOR = 8'd1;
 
   // latency FIFO entry: one quad, or one part of a quad
   localparam int LOC_W = SET_W + WAY_W + OFFSET_W;
--- a/rtl/kloof_regs.sv
+++ b/rtl/kloof_regs.sv
@@ -101,6 +101,9 @@
               end else begin
                 reg_rdata <= {{(32 - CTRL_W){1'b0}}, ctrl};
               end
+            end else if ((address == REG_ID) & ~write) begin
+              // read-only; a write is acknowledged and ignored
+              reg_rdata <= {ID_BLOCK, ID_MAJOR, ID_MINOR};
             end
             reg_ack <= 1'b1;
             state <= ACKED;
