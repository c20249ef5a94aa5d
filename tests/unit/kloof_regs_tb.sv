// Register block testbench

`timescale 1ns/1ps

module kloof_regs_tb;
  import kloof_pkg::*;

  logic                      clk_core = 1'b0;
  logic                      clk_reg = 1'b0;
  logic                      rst_core_n = 1'b0;
  logic                      rst_reg_n = 1'b0;
  logic                      core_rst;
  logic                      reg_rst;
  logic                      reg_req = 1'b0;
  logic                      reg_ack;
  logic                      reg_write = 1'b0;
  logic [7:0]                reg_addr = '0;
  logic [31:0]               reg_wdata = '0;
  logic [31:0]               reg_rdata;
  logic [CTRL_W-1:0]         ctrl;
  logic                      core_req;
  core_op_t                  core_op;
  logic                      core_ack;
  logic [31:0]               core_rdata;
  logic                      ctl_enable;
  logic                      ctl_count;
  logic                      ctl_hold;
  logic                      ctl_invalidate;
  logic                      ctl_clear_error;
  logic [LOOKUP_COUNT_W-1:0] hit_inc = '0;
  logic [LOOKUP_COUNT_W-1:0] miss_inc = '0;
  logic                      fill_error = 1'b0;
  logic                      tags_idle = 1'b1;
  int                        errors = 0;
  int                        invalidates = 0;
  int                        clear_errors = 0;
  logic [31:0]               data;

  kloof_reset u_reset (
    .clk_core   (clk_core),
    .rst_core_n (rst_core_n),
    .clk_reg    (clk_reg),
    .rst_reg_n  (rst_reg_n),
    .scan_mode  (1'b0),
    .core_rst   (core_rst),
    .reg_rst    (reg_rst)
  );

  kloof_regs u_regs (
    .clk        (clk_reg),
    .rst        (reg_rst),
    .reg_req    (reg_req),
    .reg_ack    (reg_ack),
    .reg_write  (reg_write),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_rdata  (reg_rdata),
    .ctrl       (ctrl),
    .core_req   (core_req),
    .core_op    (core_op),
    .core_ack   (core_ack),
    .core_rdata (core_rdata)
  );

  kloof_regs_core u_core (
    .clk             (clk_core),
    .rst             (core_rst),
    .ctrl            (ctrl),
    .core_req        (core_req),
    .core_op         (core_op),
    .core_ack        (core_ack),
    .core_rdata      (core_rdata),
    .ctl_enable      (ctl_enable),
    .ctl_count       (ctl_count),
    .ctl_hold        (ctl_hold),
    .ctl_invalidate  (ctl_invalidate),
    .ctl_clear_error (ctl_clear_error),
    .hit_inc         (hit_inc),
    .miss_inc        (miss_inc),
    .fill_error      (fill_error),
    .addr_idle       (1'b1),
    .tags_idle       (tags_idle),
    .miss_idle       (1'b1),
    .fifo_idle       (1'b1),
    .dstore_idle     (1'b1),
    .xbar_idle       (1'b1)
  );

  always #0.4715 clk_core = ~clk_core;
  always #2.5 clk_reg = ~clk_reg;

  // read data is zero while the acknowledge is low
  always @(negedge clk_reg) begin
    if (!reg_ack && reg_rdata != '0) begin
      $display("ERROR: read data %h with acknowledge low", reg_rdata);
      errors++;
    end
  end

  always @(negedge clk_core) begin
    if (ctl_invalidate) invalidates++;
    if (ctl_clear_error) clear_errors++;
  end

  // one four-phase access, with a time limit
  task automatic access(input logic write, input logic [7:0] address, input logic [31:0] wdata, output logic [31:0] rdata);
    int wait_clocks = 0;
    @(negedge clk_reg);
    reg_req = 1'b1;
    reg_write = write;
    reg_addr = address;
    reg_wdata = wdata;
    do begin
      @(negedge clk_reg);
      wait_clocks++;
    end while (!reg_ack && wait_clocks < 2000);
    if (!reg_ack) begin
      $display("ERROR: no acknowledge for address %h", address);
      errors++;
    end
    rdata = reg_rdata;
    reg_req = 1'b0;
    do @(negedge clk_reg); while (reg_ack);
  endtask

  task automatic expect_read(input logic [7:0] address, input logic [31:0] value);
    logic [31:0] rdata;
    access(1'b0, address, '0, rdata);
    if (rdata !== value) begin
      $display("ERROR: read %h gave %h, expected %h", address, rdata, value);
      errors++;
    end
  endtask

  // count edges from a reset pin change to the domain reset
  task automatic check_core_reset_edges();
    int edges;
    @(negedge clk_core);
    rst_core_n = 1'b0;
    edges = 0;
    while (!core_rst) begin
      @(posedge clk_core);
      edges++;
      #0.1;
    end
    if (edges != 2) begin
      $display("ERROR: core reset entered after %0d edges", edges);
      errors++;
    end
    repeat (4) @(negedge clk_core);
    rst_core_n = 1'b1;
    edges = 0;
    while (core_rst) begin
      @(posedge clk_core);
      edges++;
      #0.1;
    end
    if (edges != 4) begin
      $display("ERROR: core reset left after %0d edges", edges);
      errors++;
    end
  endtask

  initial begin
    $display("kloof_regs_tb: reset");
    repeat (4) @(negedge clk_reg);
    rst_reg_n = 1'b1;
    rst_core_n = 1'b1;
    repeat (4) @(negedge clk_reg);
    check_core_reset_edges();
    repeat (10) @(posedge clk_core);

    $display("CTRL");
    expect_read(REG_CTRL, 32'h3);
    access(1'b1, REG_CTRL, 32'hffff_fff1, data);
    expect_read(REG_CTRL, 32'h1);
    repeat (4) @(posedge clk_core);
    if (ctl_enable !== 1'b1 || ctl_count !== 1'b0) begin
      $display("ERROR: core sees enable %b count %b", ctl_enable, ctl_count);
      errors++;
    end
    access(1'b1, REG_CTRL, 32'h3, data);
    expect_read(8'h20, 32'h0);
    access(1'b1, 8'h20, 32'h5, data);
    expect_read(REG_CTRL, 32'h3);

    $display("counters and snapshot");
    @(negedge clk_core);
    hit_inc = 3'd2;
    miss_inc = 3'd1;
    repeat (100) @(negedge clk_core);
    hit_inc = 3'd0;
    miss_inc = 3'd0;
    expect_read(REG_HIT_COUNT, 32'd200);
    expect_read(REG_MISS_COUNT, 32'd100);
    access(1'b1, REG_COMMAND, 32'h4, data);
    expect_read(REG_HIT_COUNT, 32'd0);
    expect_read(REG_MISS_COUNT, 32'd0);

    $display("STATUS and CLEAR_ERROR");
    fill_error = 1'b1;
    tags_idle = 1'b0;
    expect_read(REG_STATUS, 32'h3);
    fill_error = 1'b0;
    tags_idle = 1'b1;
    expect_read(REG_STATUS, 32'h0);
    access(1'b1, REG_COMMAND, 32'h2, data);
    if (clear_errors != 1) begin
      $display("ERROR: %0d clear-error pulses", clear_errors);
      errors++;
    end

    $display("INVALIDATE");
    tags_idle = 1'b0;
    fork
      access(1'b1, REG_COMMAND, 32'h1, data);
      begin
        repeat (40) @(negedge clk_core);
        if (!ctl_hold || invalidates != 0 || reg_ack) begin
          $display("ERROR: invalidate did not wait for idle");
          errors++;
        end
        tags_idle = 1'b1;
      end
    join
    if (invalidates != 1 || ctl_hold) begin
      $display("ERROR: %0d invalidate pulses, hold %b", invalidates, ctl_hold);
      errors++;
    end

    $display("register reset during INVALIDATE");
    tags_idle = 1'b0;
    access(1'b1, REG_CTRL, 32'h0, data);
    fork
      begin
        @(negedge clk_reg);
        reg_req = 1'b1;
        reg_write = 1'b1;
        reg_addr = REG_COMMAND;
        reg_wdata = 32'h1;
      end
      begin
        wait (ctl_hold);
        repeat (5) @(negedge clk_reg);
        rst_reg_n = 1'b0;
        reg_req = 1'b0;
        repeat (3) @(negedge clk_reg);
        rst_reg_n = 1'b1;
        repeat (8) @(negedge clk_reg);
        tags_idle = 1'b1;
      end
    join
    repeat (40) @(posedge clk_core);
    if (invalidates != 2 || ctl_hold || core_ack) begin
      $display("ERROR: core side not idle after register reset: %0d invalidates, hold %b, ack %b", invalidates, ctl_hold, core_ack);
      errors++;
    end
    expect_read(REG_CTRL, 32'h3);
    expect_read(REG_STATUS, 32'h0);

    $display("core reset during a read");
    fork
      expect_read(REG_MISS_COUNT, 32'd0);
      begin
        @(negedge clk_core);
        rst_core_n = 1'b0;
        repeat (30) @(negedge clk_core);
        rst_core_n = 1'b1;
      end
    join

    if (errors == 0) begin
      $display("kloof_regs_tb: 1 passed, 0 failed");
    end else begin
      $display("kloof_regs_tb: 0 passed, 1 failed (%0d errors)", errors);
    end
    $finish;
  end

  // watchdog
  initial begin
    #200us;
    $display("ERROR: watchdog");
    $display("kloof_regs_tb: 0 passed, 1 failed (watchdog)");
    $finish;
  end

endmodule
