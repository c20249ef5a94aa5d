// Load-return pass-through

module kloof_ldret
  import kloof_pkg::*;
(
  input  logic               clk,
  input  logic [LDRET_W-1:0] ldret_in,
  output logic [LDRET_W-1:0] ldret_out
);

  logic [LDRET_W-1:0] north;

  // two stages on the free-running clock, no reset, so data passes in reset
  always_ff @(posedge clk) begin
    north <= ldret_in;
    ldret_out <= north;
  end

endmodule
