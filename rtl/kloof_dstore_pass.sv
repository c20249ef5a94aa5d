// Data store pass arbiter

module kloof_dstore_pass
  import kloof_pkg::*;
(
  input  logic [TEXELS-1:0]      unserved,
  input  logic [TEXELS-1:0]      first,
  input  logic [TEXEL_PAIRS-1:0] same_bank,
  input  logic [TEXEL_PAIRS-1:0] same_word,
  output logic [TEXELS-1:0]      served,
  output logic [TEXELS-1:0]      next_unserved,
  output logic [TEXELS-1:0]      next_first,
  output logic                   next_final
);

  logic [TEXELS-1:0] joined;

  // serve every texel that shares the word of its bank's first texel
  always_comb begin
    for (int t = 0; t < TEXELS; t++) begin
      joined[t] = 1'b0;
      for (int u = 0; u < t; u++) begin
        joined[t] = joined[t] | (first[u] & same_word[texel_pair(t, u)]);
      end
    end
  end

  assign served = first | (unserved & joined);
  assign next_unserved = unserved & ~served;

  // plan the following pass
  kloof_dstore_plan u_plan (
    .unserved   (next_unserved),
    .same_bank  (same_bank),
    .same_word  (same_word),
    .first      (next_first),
    .final_pass (next_final)
  );

endmodule
