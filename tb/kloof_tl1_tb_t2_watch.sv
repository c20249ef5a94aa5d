// Kloof-TL1 testbench: tag unit watch

// The group in T2 must keep its results from the clock its last slot is
// placed until it leaves. Swaps of the in-use epochs while it waits for the
// FIFO register are counted. Sign-off's bench keeps to the ports, so only
// tb/run.sh compiles this file, after the testbench.
module kloof_tl1_tb_t2_watch
  import kloof_pkg::*;
#(
  parameter int LOOKUPS = LOOKUPS_DEFAULT
) (
  input logic                              clk,
  input logic                              rst,
  input logic                              r1_valid,
  input logic                              r1_all_hit,
  input logic [LOOKUPS-1:0]                slot_done,
  input logic                              step_decide,
  input logic                              step_done,
  input logic [LOOKUPS-1:0][WAY_W-1:0]     result_way,
  input logic [LOOKUPS-1:0][MISS_ID_W-1:0] result_entry,
  input logic [LOOKUPS-1:0]                result_alloc,
  input logic [LOOKUPS-1:0]                result_wait,
  input logic                              t2_commit,
  input logic                              fent_valid,
  input logic                              fent_ready,
  input logic                              current_epoch
);
  import kloof_tl1_tb_pkg::*;

  logic [255:0] placed_result;
  logic [255:0] result_now;
  bit           placed;
  bit           placed_waiting;
  bit           fifo_waiting;
  logic         epoch_before;

  initial t2_watch_bound = 1'b1;

  assign result_now = 256'({result_way, result_entry, result_alloc, result_wait});

  always @(negedge clk) begin
    if (rst || !t2_watch_on) begin
      placed = 1'b0;
      placed_waiting = 1'b0;
      fifo_waiting = 1'b0;
    end else begin
      // the previous clock's wait saw a swap if the epoch flipped since
      if (current_epoch !== epoch_before) begin
        if (fifo_waiting)
          t2_fifo_swaps++;
        if (placed_waiting)
          t2_placed_swaps++;
      end

      if (r1_valid && !r1_all_hit && &slot_done) begin
        if (!placed) begin
          placed = 1'b1;
          placed_result = result_now;
        end else if (result_now !== placed_result || (step_decide && step_done)) begin
          t2_changes++;
          placed_result = result_now;
        end
      end else begin
        placed = 1'b0;
      end
      fifo_waiting = r1_valid && !t2_commit && fent_valid && !fent_ready;
      placed_waiting = fifo_waiting && placed;
      if (placed_waiting)
        t2_placed_clocks++;
    end
    epoch_before = current_epoch;
  end
endmodule

bind kloof_tags kloof_tl1_tb_t2_watch #(.LOOKUPS(LOOKUPS)) u_t2_watch (.*);
