// Data store pass planning

module kloof_dstore_plan
  import kloof_pkg::*;
(
  input  logic [TEXELS-1:0]      unserved,
  input  logic [TEXEL_PAIRS-1:0] same_bank,
  input  logic [TEXEL_PAIRS-1:0] same_word,
  output logic [TEXELS-1:0]      first,
  output logic                   final_pass
);

  logic [TEXELS-1:0]      blocked;
  logic [TEXEL_PAIRS-1:0] clash;

  // find the lowest unserved texel of each bank
  always_comb begin
    for (int t = 0; t < TEXELS; t++) begin
      blocked[t] = 1'b0;
      for (int u = 0; u < t; u++) begin
        blocked[t] = blocked[t] | (unserved[u] & same_bank[texel_pair(t, u)]);
      end
    end
  end

  assign first = unserved & ~blocked;

  // The texels go in one pass when no two of them need different rows of one
  // bank. This is taken from the pair flags rather than from the served
  // texels, so that it can be registered ahead of the pass.
  always_comb begin
    for (int t = 0; t < TEXELS; t++) begin
      for (int u = 0; u < t; u++) begin
        clash[texel_pair(t, u)] = unserved[t] & unserved[u] & same_bank[texel_pair(t, u)] & ~same_word[texel_pair(t, u)];
      end
    end
  end

  assign final_pass = ~|clash;

endmodule
