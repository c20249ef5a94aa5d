// Latency FIFO unit test

module kloof_lfifo_tb;
  import kloof_pkg::*;

  logic        clk = 1'b0;
  logic        rst = 1'b1;
  logic        fent_valid = 1'b0;
  logic        fent_ready;
  fifo_entry_t fent = '0;
  logic        hent_valid;
  logic        hent_ready = 1'b0;
  fifo_entry_t hent;
  logic        fifo_idle;

  int unsigned sent = 0;
  int unsigned taken = 0;
  int unsigned errors = 0;
  int unsigned cycle = 0;
  int unsigned burst_start = 0;
  int unsigned send_edge [int unsigned];
  int          phase = 0;

  kloof_lfifo dut (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (1'b0),
    .fent_valid (fent_valid),
    .fent_ready (fent_ready),
    .fent       (fent),
    .hent_valid (hent_valid),
    .hent_ready (hent_ready),
    .hent       (hent),
    .fifo_idle  (fifo_idle)
  );

  always #1 clk = ~clk;

  // entry number n is carried in the locators
  function automatic fifo_entry_t entry_of(input int unsigned n);
    fifo_entry_t e;
    e = '0;
    e.loc[0] = LOC_W'(n);
    e.loc[15] = LOC_W'(n * 7);
    e.wait_mask = 16'(n * 3);
    e.last = n[0];
    return e;
  endfunction

  // check and count every transfer on both sides
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (!rst && hent_valid && hent_ready) begin
      if (hent != entry_of(taken)) begin
        $display("error: entry %0d read out of order", taken);
        errors++;
      end
      if (phase == 0 && cycle != send_edge[taken] + 2) begin
        $display("error: entry %0d took %0d clocks", taken, cycle - send_edge[taken]);
        errors++;
      end
      taken <= taken + 1;
    end
    if (!rst && fent_valid && fent_ready) begin
      send_edge[sent] = cycle;
      sent <= sent + 1;
    end
  end

  // drive the next entry after each transfer
  always @(negedge clk) begin
    if (!rst) begin
      case (phase)
        0: begin
          fent_valid = sent < 200;
          hent_ready = 1'b1;
        end
        1: begin
          fent_valid = 1'b1;
          hent_ready = 1'b0;
        end
        3: begin
          fent_valid = 1'b0;
          hent_ready = 1'b1;
        end
        2: begin
          fent_valid = ($urandom % 2) != 0;
          hent_ready = ($urandom % 3) != 0;
        end
        default: begin
          fent_valid = ($urandom % 3) != 0;
          hent_ready = ($urandom % 2) != 0;
        end
      endcase
      fent = entry_of(sent);
    end
  end

  initial begin
    repeat (4) @(posedge clk);
    rst = 1'b0;

    $display("streaming at one entry per clock");
    wait (taken == 200);
    repeat (3) @(posedge clk);

    $display("filling with the head held");
    @(negedge clk);
    phase = 1;
    repeat (100) @(posedge clk);
    if (sent - taken < 66) begin
      $display("error: only %0d entries held", sent - taken);
      errors++;
    end
    if (fent_ready) begin
      $display("error: ready while full");
      errors++;
    end
    $display("held %0d entries", sent - taken);

    $display("random traffic, mostly empty");
    @(negedge clk);
    phase = 2;
    repeat (3000) @(posedge clk);
    $display("random traffic, mostly full");
    @(negedge clk);
    phase = 4;
    repeat (3000) @(posedge clk);
    @(negedge clk);
    phase = 3;
    fent_valid = 1'b0;
    hent_ready = 1'b1;
    repeat (200) @(posedge clk);
    if (taken != sent || !fifo_idle) begin
      $display("error: %0d sent, %0d taken, idle %0d", sent, taken, fifo_idle);
      errors++;
    end

    if (errors == 0) begin
      $display("lfifo: %0d entries, 1 passed, 0 failed", taken);
    end else begin
      $display("lfifo: %0d errors, 0 passed, 1 failed", errors);
    end
    $finish;
  end

  initial begin
    #200000;
    $display("error: watchdog");
    $finish;
  end

endmodule
