// Two-flop synchronizer with clear

module kloof_sync2_clear (
  input  logic clk,
  input  logic clear,
  input  logic d,
  output logic q
);

  logic meta;

  // The source domain's reset empties both stages at once, so that a level
  // caught before the reset can't come out while this clock is stopped.
  always_ff @(posedge clk or posedge clear) begin
    if (clear) begin
      meta <= 1'b0;
      q <= 1'b0;
    end else begin
      meta <= d;
      q <= meta;
    end
  end

endmodule
