// Control outputs after reset

`timescale 1ns/1ps

module kloof_tl1_reset_tb;

  localparam real CORE_PERIOD = 0.943;
  localparam real REG_PERIOD = 5.0;
  localparam int HELD_REG_CYCLES = 8;
  localparam int CHECKED_CORE_CYCLES = 200;

  logic         clk_core = 1'b0;
  logic         clk_reg = 1'b0;
  logic         rst_core_n;
  logic         rst_reg_n;
  logic         tex_req_valid;
  logic         tex_req_ready;
  logic [59:0]  tex_req_u;
  logic [59:0]  tex_req_v;
  logic [63:0]  tex_req_desc;
  logic         tex_rsp_valid;
  logic         tex_rsp_ready;
  logic [511:0] tex_rsp_data;
  logic         l2_req_valid;
  logic         l2_req_ready;
  logic [35:0]  l2_req_line;
  logic [3:0]   l2_req_id;
  logic         l2_fill_valid;
  logic [3:0]   l2_fill_id;
  logic         l2_fill_beat;
  logic [255:0] l2_fill_data;
  logic         l2_fill_credit;
  logic [287:0] ldret_in;
  logic [287:0] ldret_out;
  logic         reg_req;
  logic         reg_ack;
  logic         reg_write;
  logic [7:0]   reg_addr;
  logic [31:0]  reg_wdata;
  logic [31:0]  reg_rdata;
  logic         scan_en;
  logic         scan_mode;
  logic [16:0]  scan_in;
  logic [16:0]  scan_out;

  int samples = 0;
  int unknown = 0;

  always #(CORE_PERIOD / 2) clk_core = ~clk_core;
  always #(REG_PERIOD / 2) clk_reg = ~clk_reg;

  kloof_tl1 dut (.*);

  // Look at every control output once
  task automatic look(string phase);
    logic [4:0] outputs;
    outputs = {tex_req_ready, tex_rsp_valid, l2_req_valid, l2_fill_credit, reg_ack};
    samples++;
    if ($isunknown(outputs)) begin
      unknown++;
      if (unknown <= 10)
        $error("kloof_tl1_reset_tb: %s at %0t: tex_req_ready %b tex_rsp_valid %b l2_req_valid %b l2_fill_credit %b reg_ack %b",
               phase, $realtime, tex_req_ready, tex_rsp_valid, l2_req_valid, l2_fill_credit, reg_ack);
    end
  endtask

  initial begin
    $timeformat(-9, 3, " ns", 0);

    // Hold every input at rest, with both resets asserted
    rst_core_n = 1'b0;
    rst_reg_n = 1'b0;
    tex_req_valid = 1'b0;
    tex_req_u = '0;
    tex_req_v = '0;
    tex_req_desc = '0;
    tex_rsp_ready = 1'b0;
    l2_req_ready = 1'b0;
    l2_fill_valid = 1'b0;
    l2_fill_id = '0;
    l2_fill_beat = 1'b0;
    l2_fill_data = '0;
    ldret_in = '0;
    reg_req = 1'b0;
    reg_write = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = '0;

    // Check in reset, from well past the third edge of either clock
    $display("kloof_tl1_reset_tb: both resets asserted for %0d clk_reg cycles", HELD_REG_CYCLES);
    repeat (HELD_REG_CYCLES) @(posedge clk_reg);
    repeat (4) begin
      @(negedge clk_core);
      look("in reset");
    end

    // Release both resets and check every core cycle after
    @(negedge clk_reg);
    rst_core_n = 1'b1;
    rst_reg_n = 1'b1;
    $display("kloof_tl1_reset_tb: resets released at %0t", $realtime);
    repeat (CHECKED_CORE_CYCLES) begin
      @(negedge clk_core);
      look("after reset");
    end

    $display("kloof_tl1_reset_tb: %0d samples of 5 control outputs, %0d with X or Z", samples, unknown);
    if (unknown == 0)
      $display("kloof_tl1_reset_tb: PASS");
    else
      $display("kloof_tl1_reset_tb: FAIL");
    $finish;
  end

endmodule
