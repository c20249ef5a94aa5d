// A response held at the east port: STATUS.BUSY and INVALIDATE
//
// With tex_rsp_ready held low, one quad's response stays on the port after
// every other unit of the block has emptied. The interface (sections
// "Counters" and "Invalidate") then asks for STATUS.BUSY 1, tex_req_ready
// low and no acknowledge of an INVALIDATE until the response has transferred.
// The bench drives kloof_tl1's ports alone.

`timescale 1ns/1ps

module kloof_tl1_east_tb;

  localparam real CORE_PERIOD = 0.943;
  localparam real REG_PERIOD = 5.0;
  localparam logic [7:0] COMMAND = 8'h04;
  localparam logic [7:0] STATUS = 8'h08;
  localparam logic [31:0] INVALIDATE = 32'h1;
  // clocks that the response is held before STATUS is read, and that the
  // INVALIDATE is watched with the response still held
  localparam int SETTLE_CLOCKS = 40;
  localparam int HELD_CLOCKS = 400;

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

  int  errors = 0;
  int  checks = 0;
  int  requests = 0;
  int  responses = 0;
  bit  reg_acked;
  bit  reg_timed_out;

  always #(CORE_PERIOD / 2) clk_core = ~clk_core;
  always #(REG_PERIOD / 2) clk_reg = ~clk_reg;

  kloof_tl1 dut (.*);

  task automatic check(bit ok, string what);
    checks++;
    if (!ok) begin
      errors++;
      $display("kloof_tl1_east_tb: ERROR at %0t: %s", $realtime, what);
    end
  endtask

  // L2: take each request, then send its two beats on the next clocks (one
  // line needs two of the four credits that the L2 side starts with)
  always @(negedge clk_core) begin
    if (rst_core_n === 1'b1 && l2_req_valid === 1'b1 && l2_req_ready === 1'b1) begin
      requests++;
      fork
        send_line(l2_req_id);
      join_none
    end
  end

  task automatic send_line(logic [3:0] id);
    repeat (6) @(negedge clk_core);
    for (int beat = 0; beat < 2; beat++) begin
      l2_fill_valid = 1'b1;
      l2_fill_id = id;
      l2_fill_beat = 1'(beat);
      for (int j = 0; j < 8; j++)
        l2_fill_data[32 * j +: 32] = 32'h5A00_0000 | 32'(8 * beat + j);
      @(negedge clk_core);
    end
    l2_fill_valid = 1'b0;
    l2_fill_data = '0;
  endtask

  // four-phase register access on clk_reg; gives up after `limit` clk_reg cycles
  task automatic reg_access(bit write, logic [7:0] addr, logic [31:0] wdata, int limit,
                            output logic [31:0] rdata);
    int waited;
    reg_acked = 1'b0;
    reg_timed_out = 1'b0;
    rdata = 'x;
    @(negedge clk_reg);
    reg_req = 1'b1;
    reg_write = write;
    reg_addr = addr;
    reg_wdata = wdata;
    waited = 0;
    while (reg_ack !== 1'b1) begin
      @(negedge clk_reg);
      if (++waited > limit) begin
        reg_timed_out = 1'b1;
        reg_req = 1'b0;
        return;
      end
    end
    reg_acked = 1'b1;
    rdata = reg_rdata;
    reg_req = 1'b0;
    waited = 0;
    while (reg_ack !== 1'b0 && waited < 8) begin
      @(negedge clk_reg);
      waited++;
    end
  endtask

  task automatic read_status(logic [31:0] expected, string what);
    logic [31:0] data;
    reg_access(1'b0, STATUS, 32'h0, 40, data);
    check(reg_acked, $sformatf("%s: STATUS read not acknowledged", what));
    check(data === expected, $sformatf("%s: STATUS reads %h, expected %h", what, data, expected));
  endtask

  // wait up to `limit` core clocks for a signal to reach a value
  task automatic wait_core(ref logic signal, input logic value, input int limit, input string what);
    int waited;
    waited = 0;
    while (signal !== value && waited < limit) begin
      @(negedge clk_core);
      waited++;
    end
    check(signal === value, $sformatf("%s after %0d clocks", what, limit));
  endtask

  initial begin
    logic [31:0] data;
    $timeformat(-9, 3, " ns", 0);

    rst_core_n = 1'b0;
    rst_reg_n = 1'b0;
    tex_req_valid = 1'b0;
    tex_req_u = '0;
    tex_req_v = '0;
    tex_req_desc = '0;
    tex_rsp_ready = 1'b0;
    l2_req_ready = 1'b1;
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

    repeat (8) @(posedge clk_reg);
    @(negedge clk_reg);
    rst_core_n = 1'b1;
    rst_reg_n = 1'b1;
    wait_core(tex_req_ready, 1'b1, 200, "tex_req_ready not high after reset");
    read_status(32'h0, "after reset");

    // one linear quad in one line: pitch 0 folds every row onto the base line
    $display("kloof_tl1_east_tb: one quad, tex_rsp_ready low");
    @(negedge clk_core);
    tex_req_valid = 1'b1;
    tex_req_desc = {12'h0, 2'd0, 14'd0, 36'h0_1234_5670};
    tex_req_u = {15'd1, 15'd0, 15'd1, 15'd0};
    tex_req_v = {15'd0, 15'd1, 15'd1, 15'd0};
    do
      @(posedge clk_core);
    while (tex_req_ready !== 1'b1);
    @(negedge clk_core);
    tex_req_valid = 1'b0;

    wait_core(tex_rsp_valid, 1'b1, 400, "no response offered");
    repeat (SETTLE_CLOCKS) @(negedge clk_core);
    check(requests == 1, $sformatf("%0d line requests for a quad in one line, expected 1", requests));
    check(tex_rsp_valid === 1'b1, "tex_rsp_valid fell with tex_rsp_ready low");

    $display("kloof_tl1_east_tb: STATUS with the response held");
    read_status(32'h2, "response held at the east port");

    $display("kloof_tl1_east_tb: INVALIDATE with the response held");
    fork
      reg_access(1'b1, COMMAND, INVALIDATE, 2000, data);
    join_none
    repeat (HELD_CLOCKS) @(negedge clk_core);
    check(!reg_acked, "INVALIDATE acknowledged while a response waits at the east port");
    check(tex_req_ready === 1'b0, "tex_req_ready high while an INVALIDATE waits on the east port");
    check(tex_rsp_valid === 1'b1, "the held response left the port with tex_rsp_ready low");

    // take the response; the invalidate then drains
    tex_rsp_ready = 1'b1;
    do
      @(posedge clk_core);
    while (tex_rsp_valid !== 1'b1);
    responses++;
    @(negedge clk_core);
    tex_rsp_ready = 1'b0;
    wait fork;
    check(reg_acked && !reg_timed_out, "INVALIDATE not acknowledged after the response transferred");
    check(tex_rsp_valid === 1'b0, "tex_rsp_valid high after the only response transferred");
    wait_core(tex_req_ready, 1'b1, 100, "tex_req_ready not high after the INVALIDATE");
    read_status(32'h0, "after the response transferred and the INVALIDATE");

    $display("kloof_tl1_east_tb: %0d checks, %0d errors, %0d requests, %0d responses",
             checks, errors, requests, responses);
    if (errors == 0 && checks == 16)
      $display("kloof_tl1_east_tb: PASS");
    else
      $display("kloof_tl1_east_tb: FAIL");
    $finish;
  end

  // a hung handshake ends the run without its PASS line
  initial begin
    #20us;
    $display("kloof_tl1_east_tb: ERROR at %0t: time-out", $realtime);
    $display("kloof_tl1_east_tb: FAIL");
    $finish;
  end

endmodule
