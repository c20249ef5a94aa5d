// Data store

module kloof_dstore
  import kloof_pkg::*;
#(
  parameter int OUT_SLOTS = OUT_SLOTS_DEFAULT
) (
  input  logic                               clk,
  input  logic                               rst,
  input  logic                               scan_en,

  // latency FIFO head
  input  logic                               hent_valid,
  output logic                               hent_ready,
  input  fifo_entry_t                        hent,

  // miss unit
  input  logic [MISS_ENTRIES-1:0]            miss_busy,
  input  logic                               fill_wr_valid,
  input  logic [SET_W-1:0]                   fill_wr_set,
  input  logic [WAY_W-1:0]                   fill_wr_way,
  input  logic                               fill_wr_beat,
  input  logic [4*BANK_W-1:0]                fill_wr_data,

  // epoch release to the tags
  output logic                               rel_valid,
  output logic                               rel_epoch,

  // crossbar
  input  logic                               xbar_credit,
  output logic [BANKS-1:0][BANK_W-1:0]       bank_rdata,
  output logic                               xsel_valid,
  output logic [TEXELS-1:0]                  xsel_lane,
  output logic [TEXELS-1:0][3:0]             xsel_bank,
  output logic [TEXELS-1:0]                  xsel_half,
  output logic                               xsel_done,

  output logic                               dstore_idle
);

  localparam int CREDIT_W = $clog2(OUT_SLOTS + 1);

  // D0 entry register
  logic [TEXELS-1:0][3:0]             d0_bank;
  logic [TEXELS-1:0][BANK_ADDR_W-1:0] d0_row;
  logic [TEXELS-1:0]                  d0_half;
  logic [TEXEL_PAIRS-1:0]             d0_same_bank;
  logic [TEXEL_PAIRS-1:0]             d0_same_word;
  logic                               d0_last;
  logic                               d0_epoch;

  // D0 pass state
  logic                               d0_valid;
  logic [TEXELS-1:0]                  d0_unserved;
  logic [TEXELS-1:0]                  d0_first;
  logic [BANKS-1:0]                   d0_need;
  logic                               d0_final;
  logic                               mid_quad;
  logic [CREDIT_W-1:0]                credits;

  logic [TEXELS-1:0][3:0]             map_bank;
  logic [TEXELS-1:0][BANK_ADDR_W-1:0] map_row;
  logic [TEXELS-1:0]                  map_half;
  logic [TEXEL_PAIRS-1:0]             map_same_bank;
  logic [TEXEL_PAIRS-1:0]             map_same_word;
  logic [TEXELS-1:0][BANKS-1:0]       map_hot;
  logic [TEXELS-1:0]                  map_first;
  logic [BANKS-1:0]                   map_need;
  logic                               map_final;

  logic                               wait_clear;
  logic                               credit_ok;
  logic                               d0_free;
  logic                               take;
  logic                               take_credit;
  logic [CREDIT_W-1:0]                credits_kept;
  logic [CREDIT_W-1:0]                credits_spent;

  logic [TEXELS-1:0]                  served;
  logic [TEXELS-1:0]                  next_unserved;
  logic [TEXELS-1:0]                  next_first;
  logic [BANKS-1:0]                   next_need;
  logic                               next_final;
  logic                               pass_go;

  logic [TEXELS-1:0][BANKS-1:0]       bank_hot;
  logic [BANKS-1:0][BANK_ADDR_W-1:0]  read_row;
  logic [BANKS-1:0][2:0]              fill_word;
  logic [BANKS-1:0]                   fill_bank;
  logic [BANK_ADDR_W-1:0]             fill_row;
  logic                               fill_clash;

  logic [BANKS-1:0]                   bank_ce;
  logic [BANKS-1:0]                   bank_we;
  logic [BANKS-1:0][BANK_ADDR_W-1:0]  bank_addr;
  logic [BANKS-1:0][BANK_W-1:0]       bank_wdata;

  logic                               entry_enable;
  logic                               pass_enable;
  logic                               d1_enable;
  logic                               entry_clk;
  logic                               pass_clk;
  logic                               d1_clk;

  // map texels to bank, row and half
  always_comb begin
    for (int t = 0; t < TEXELS; t++) begin
      map_bank[t][3] = hent.loc[t].set[0];
      map_bank[t][2:0] = hent.loc[t].offset[3:1] + {hent.loc[t].set[2:1], 1'b0};
      map_row[t] = {hent.loc[t].set[5:1], hent.loc[t].way};
      map_half[t] = hent.loc[t].offset[0];
    end
  end

  // compare texel pairs
  always_comb begin
    for (int t = 0; t < TEXELS; t++) begin
      for (int u = 0; u < t; u++) begin
        map_same_bank[texel_pair(t, u)] = map_bank[t] == map_bank[u];
        map_same_word[texel_pair(t, u)] = (map_bank[t] == map_bank[u]) & (map_row[t] == map_row[u]);
      end
    end
  end

  // plan the entry's first pass
  always_comb begin
    for (int t = 0; t < TEXELS; t++) begin
      for (int k = 0; k < BANKS; k++) begin
        map_hot[t][k] = map_bank[t] == 4'(k);
      end
    end
  end

  always_comb begin
    for (int k = 0; k < BANKS; k++) begin
      map_need[k] = 1'b0;
      for (int t = 0; t < TEXELS; t++) begin
        map_need[k] = map_need[k] | (hent.texel_mask[t] & map_hot[t][k]);
      end
    end
  end

  kloof_dstore_plan u_plan (
    .unserved   (hent.texel_mask),
    .same_bank  (map_same_bank),
    .same_word  (map_same_word),
    .first      (map_first),
    .final_pass (map_final)
  );

  // admit the head entry
  assign wait_clear = ~|(hent.wait_mask & miss_busy);
  assign credit_ok = mid_quad | (credits != '0) | xbar_credit;
  assign d0_free = ~d0_valid | (pass_go & d0_final);
  assign take = ~rst & hent_valid & wait_clear & credit_ok & d0_free;
  assign take_credit = take & ~mid_quad;
  assign hent_ready = take;

  // The entry fields have a gate of their own, so that they need no hold
  // multiplexers while later passes update the pass state.
  assign entry_enable = take | rst;
  assign pass_enable = take | pass_go | xbar_credit | rst;
  assign d1_enable = pass_go | xsel_valid | rst;

  kloof_icg u_entry_icg (
    .clk         (clk),
    .enable      (entry_enable),
    .test_enable (scan_en),
    .gclk        (entry_clk)
  );

  kloof_icg u_pass_icg (
    .clk         (clk),
    .enable      (pass_enable),
    .test_enable (scan_en),
    .gclk        (pass_clk)
  );

  kloof_icg u_d1_icg (
    .clk         (clk),
    .enable      (d1_enable),
    .test_enable (scan_en),
    .gclk        (d1_clk)
  );

  // D0 entry register
  always_ff @(posedge entry_clk) begin
    d0_bank <= map_bank;
    d0_row <= map_row;
    d0_half <= map_half;
    d0_same_bank <= map_same_bank;
    d0_same_word <= map_same_word;
    d0_last <= hent.last;
    d0_epoch <= hent.epoch;
  end

  // Both credit counts are formed ahead of take, which only selects one,
  // because take settles late in the clock.
  assign credits_kept = credits + CREDIT_W'(xbar_credit);
  assign credits_spent = credits_kept - 1'b1;

  // D0 pass state and output credits
  always_ff @(posedge pass_clk) begin
    if (rst) begin
      d0_valid <= 1'b0;
      mid_quad <= 1'b0;
      credits <= CREDIT_W'(OUT_SLOTS);
    end else begin
      if (take) begin
        d0_valid <= 1'b1;
        mid_quad <= ~hent.last;
      end else if (pass_go) begin
        d0_valid <= ~d0_final;
      end
      credits <= take_credit ? credits_spent : credits_kept;
    end
  end

  always_ff @(posedge pass_clk) begin
    if (take) begin
      d0_unserved <= hent.texel_mask;
      d0_first <= map_first;
      d0_need <= map_need;
      d0_final <= map_final;
    end else if (pass_go) begin
      d0_unserved <= next_unserved;
      d0_first <= next_first;
      d0_need <= next_need;
      d0_final <= next_final;
    end
  end

  // serve this pass and plan the next
  kloof_dstore_pass u_pass (
    .unserved      (d0_unserved),
    .first         (d0_first),
    .same_bank     (d0_same_bank),
    .same_word     (d0_same_word),
    .served        (served),
    .next_unserved (next_unserved),
    .next_first    (next_first),
    .next_final    (next_final)
  );

  // find the banks and rows to read
  always_comb begin
    for (int t = 0; t < TEXELS; t++) begin
      for (int k = 0; k < BANKS; k++) begin
        bank_hot[t][k] = d0_bank[t] == 4'(k);
      end
    end
  end

  always_comb begin
    for (int k = 0; k < BANKS; k++) begin
      next_need[k] = 1'b0;
      read_row[k] = '0;
      for (int t = 0; t < TEXELS; t++) begin
        next_need[k] = next_need[k] | (next_unserved[t] & bank_hot[t][k]);
        read_row[k] = read_row[k] | ({BANK_ADDR_W{d0_first[t] & bank_hot[t][k]}} & d0_row[t]);
      end
    end
  end

  // Word 4b+i of a fill beat goes to bank (4b + i + 2 s[2:1]) mod 8 of half
  // s[0], so bank k takes beat word {k[1] ^ s[1], k[0]} whenever the
  // rotation puts it in the beat.
  always_comb begin
    for (int k = 0; k < BANKS; k++) begin
      fill_word[k] = 3'(k) - {fill_wr_set[2:1], 1'b0};
      fill_bank[k] = fill_wr_valid & (fill_wr_set[0] == 1'(k / 8)) & (fill_word[k][2] == fill_wr_beat);
      bank_wdata[k] = fill_wr_data[BANK_W * fill_word[k][1:0] +: BANK_W];
    end
  end

  assign fill_row = {fill_wr_set[5:1], fill_wr_way};

  // hold the whole pass while a fill takes one of its banks
  assign fill_clash = |(d0_need & fill_bank);
  assign pass_go = d0_valid & ~fill_clash;

  // A held pass still reads its banks, to keep pass_go off the enables. The
  // crossbar ignores that data because xsel_valid stays low.
  always_comb begin
    for (int k = 0; k < BANKS; k++) begin
      bank_we[k] = fill_bank[k];
      bank_ce[k] = fill_bank[k] | (d0_valid & d0_need[k]);
      bank_addr[k] = fill_bank[k] ? fill_row : read_row[k];
    end
  end

  for (genvar k = 0; k < BANKS; k++) begin : g_bank
    kloof_sram_bank u_bank (
      .clk   (clk),
      .ce    (bank_ce[k]),
      .we    (bank_we[k]),
      .addr  (bank_addr[k]),
      .wdata (bank_wdata[k]),
      .rdata (bank_rdata[k])
    );
  end

  // D1 selects for the crossbar
  always_ff @(posedge d1_clk) begin
    if (rst) begin
      xsel_valid <= 1'b0;
      rel_valid <= 1'b0;
    end else begin
      xsel_valid <= pass_go;
      rel_valid <= pass_go & d0_final;
    end
  end

  always_ff @(posedge d1_clk) begin
    xsel_lane <= served;
    xsel_bank <= d0_bank;
    xsel_half <= d0_half;
    xsel_done <= d0_final & d0_last;
    rel_epoch <= d0_epoch;
  end

  assign dstore_idle = ~d0_valid & ~xsel_valid;

endmodule
