// In-use epochs

module kloof_tags_epoch
  import kloof_pkg::*;
#(
  parameter int LOOKUPS = LOOKUPS_DEFAULT
) (
  input  logic                               clk,
  input  logic                               rst,
  input  logic                               scan_en,

  // lines of a group leaving T2
  input  logic [LOOKUPS-1:0]                 mark_valid,
  input  logic [LOOKUPS-1:0][SET_W-1:0]      mark_set,
  input  logic [LOOKUPS-1:0][WAY_W-1:0]      mark_way,

  // entry counted in the current epoch, and released after its last read
  input  logic                               count_start,
  input  logic                               rel_valid,
  input  logic                               rel_epoch,

  // ways of one set held by either epoch
  input  logic [SET_W-1:0]                   query_set,
  output logic [WAYS-1:0]                    query_held,

  input  logic                               ctl_invalidate,
  output logic                               current
);

  localparam int COUNT_W = $clog2(FIFO_DEPTH + 16);

  logic                                epoch_clk;
  logic [1:0][SETS-1:0][WAYS-1:0]      in_use;
  logic [1:0][COUNT_W-1:0]             count;
  logic [1:0]                          marked;
  logic                                swap;
  logic                                count_pending;
  logic                                count_epoch;
  logic                                mark_clk;
  logic [LOOKUPS-1:0]                  mark_pending;
  logic [LOOKUPS-1:0][7:0]             mark_high;
  logic [LOOKUPS-1:0][7:0]             mark_low;
  logic [LOOKUPS-1:0][WAYS-1:0]        mark_hot;
  logic                                clear;
  logic [1:0]                          add;
  logic [1:0]                          remove;
  logic [SETS-1:0][WAYS-1:0]           mark;

  // Swap only while some epoch holds anything, so an idle unit keeps its
  // clock gate shut.
  assign swap = ~count_pending & (count[~current] == '0) & ((|marked) | (count[current] != '0));

  kloof_icg u_epoch_icg (
    .clk         (clk),
    .enable      ((|mark_pending) | count_pending | rel_valid | swap | clear | rst),
    .test_enable (scan_en),
    .gclk        (epoch_clk)
  );

  // Marks land one clock after the group leaves, from registers that hold
  // the set and way already decoded. The swap decision is not delayed, so
  // a mark can land in a newer epoch than its entry's count, never older.
  kloof_icg u_mark_icg (
    .clk         (clk),
    .enable      ((|mark_valid) | rst),
    .test_enable (scan_en),
    .gclk        (mark_clk)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      mark_pending <= '0;
    end else begin
      mark_pending <= mark_valid;
    end
  end

  always_ff @(posedge mark_clk) begin
    for (int k = 0; k < LOOKUPS; k++) begin
      mark_high[k] <= 8'(1) << mark_set[k][5:3];
      mark_low[k] <= 8'(1) << mark_set[k][2:0];
      mark_hot[k] <= WAYS'(1) << mark_way[k];
    end
  end

  // The invalidate pulse is registered here before it fans out to every
  // in-use flop. The unit is idle then, so the clock of delay is harmless.
  always_ff @(posedge clk) begin
    if (rst) begin
      clear <= 1'b0;
    end else begin
      clear <= ctl_invalidate;
    end
  end

  // A new entry is counted one clock later, in the epoch that was current
  // when its group left. No swap happens while that count is on its way.
  always_ff @(posedge clk) begin
    if (rst) begin
      count_pending <= 1'b0;
    end else begin
      count_pending <= count_start;
    end
    if (count_start) begin
      count_epoch <= current;
    end
  end

  always_comb begin
    for (int e = 0; e < 2; e++) begin
      add[e] = count_pending & (count_epoch == 1'(e));
      remove[e] = rel_valid & (rel_epoch == 1'(e));
    end
  end

  always_ff @(posedge epoch_clk) begin
    if (rst) begin
      current <= 1'b0;
      count <= '0;
    end else begin
      if (swap) begin
        current <= ~current;
      end
      // The late count and release terms only select a neighbour.
      for (int e = 0; e < 2; e++) begin
        case ({add[e], remove[e]})
          2'b10: count[e] <= count[e] + 1'b1;
          2'b01: count[e] <= count[e] - 1'b1;
          default: count[e] <= count[e];
        endcase
      end
    end
  end

  // Ways that the pending marks name, as one vector
  always_comb begin
    mark = '0;
    for (int k = 0; k < LOOKUPS; k++) begin
      for (int s = 0; s < SETS; s++) begin
        mark[s] = mark[s] | (mark_hot[k] & {WAYS{mark_pending[k] & mark_high[k][s / 8] & mark_low[k][s % 8]}});
      end
    end
  end

  // Marks go to the current epoch and a swap clears the older one, so the
  // two never meet in one clock.
  always_ff @(posedge epoch_clk) begin
    if (rst | clear) begin
      in_use <= '0;
      marked <= '0;
    end else begin
      for (int e = 0; e < 2; e++) begin
        if (swap & (current != 1'(e))) begin
          in_use[e] <= '0;
          marked[e] <= 1'b0;
        end else if (current == 1'(e)) begin
          in_use[e] <= in_use[e] | mark;
          marked[e] <= marked[e] | (|mark_pending);
        end
      end
    end
  end

  assign query_held = in_use[0][query_set] | in_use[1][query_set];

endmodule
