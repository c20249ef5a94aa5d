// Address unit

module kloof_addr
  import kloof_pkg::*;
#(
  parameter int LOOKUPS = LOOKUPS_DEFAULT
) (
  input  logic                               clk,
  input  logic                               rst,
  input  logic                               scan_en,

  // west port
  input  logic                               tex_req_valid,
  output logic                               tex_req_ready,
  input  logic [59:0]                        tex_req_u,
  input  logic [59:0]                        tex_req_v,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0]                        tex_req_desc,
  /* verilator lint_on UNUSEDSIGNAL */

  // core control
  input  logic                               ctl_enable,
  input  logic                               ctl_hold,
  output logic                               addr_idle,

  // lookup groups
  output logic                               grp_valid,
  input  logic                               grp_ready,
  output logic [LOOKUPS-1:0]                 grp_slot_valid,
  output logic [LOOKUPS-1:0][LINE_W-1:0]     grp_line,
  output logic [LOOKUPS-1:0][SET_W-1:0]      grp_set,
  output logic [1:0]                         grp_layout,
  output logic                               grp_first,
  output logic                               grp_last,
  output logic [3:0]                         grp_index,
  output logic [TEXELS-1:0][3:0]             quad_texel_line,
  output logic [TEXELS-1:0][OFFSET_W-1:0]    quad_texel_offset
);

  localparam int COORD_W = 15;
  localparam int TILE_W = 13;
  localparam int PITCH_W = DESC_PITCH_W;
  localparam int PITCH_SPLIT = 7;
  localparam int HALF_PRODUCT_W = COORD_W + PITCH_SPLIT;

  typedef struct packed {
    logic [1:0]              layout;
    logic [PITCH_W-1:0]      pitch;
    logic [LINE_W-1:0]       base;
    logic [59:0]             v;
    logic [59:0]             u;
  } quad_t;

  // stage control
  logic                      q0_valid;
  logic                      skid_valid;
  logic                      a1_valid;
  logic                      a2_valid;
  logic                      accept;
  logic                      q0_free;
  logic                      q0_load;
  logic                      skid_load;
  logic                      skid_valid_next;
  logic                      hold;
  logic                      a1_load;
  logic                      a2_load;

  // gated clocks
  logic                      q0_clk;
  logic                      skid_clk;
  logic                      a1_clk;
  logic                      a2_clk;

  // Q0: west input register and skid buffer

  quad_t                     request;
  quad_t                     q0;
  quad_t                     skid;
  logic                      q0_linear;
  logic                      q0_tiled;
  logic                      q0_morton;
  logic [PIXELS-1:0][COORD_W-1:0] q0_row;

  assign request.u = tex_req_u;
  assign request.v = tex_req_v;
  assign request.base = tex_req_desc[DESC_BASE_LSB +: LINE_W];
  assign request.pitch = tex_req_desc[DESC_PITCH_LSB +: PITCH_W];
  assign request.layout = tex_req_desc[DESC_LAYOUT_LSB +: 2];

  assign accept = tex_req_valid & tex_req_ready;
  assign q0_free = ~q0_valid | ~hold;
  assign q0_load = q0_free & (skid_valid | accept);
  assign skid_load = ~q0_free & accept;
  assign skid_valid_next = ~q0_free & (skid_valid | accept);

  kloof_icg u_icg_q0 (
    .clk         (clk),
    .enable      (q0_load | rst),
    .test_enable (scan_en),
    .gclk        (q0_clk)
  );

  kloof_icg u_icg_skid (
    .clk         (clk),
    .enable      (skid_load | rst),
    .test_enable (scan_en),
    .gclk        (skid_clk)
  );

  quad_t                     entry;
  logic [1:0]                entry_layout;

  // take the skid entry first, it arrived earlier
  assign entry = skid_valid ? skid : request;

  // code 3 is taken as linear from here on
  assign entry_layout = (entry.layout == 2'd3) ? LAYOUT_LINEAR : entry.layout;

  // decode the layout ahead of the register, to keep it off the A1 paths
  always_ff @(posedge q0_clk) begin
    q0 <= entry;
    q0_linear <= (entry_layout == LAYOUT_LINEAR);
    q0_tiled <= (entry_layout == LAYOUT_TILED);
    q0_morton <= (entry_layout == LAYOUT_MORTON);
  end

  // select each pixel's row number for the pitch product: texel rows,
  // tile rows, none for Morton
  for (genvar p = 0; p < PIXELS; p++) begin : g_q0_row
    logic [COORD_W-1:0] v;

    assign v = entry.v[COORD_W * p +: COORD_W];

    always_ff @(posedge q0_clk) begin
      if (entry_layout == LAYOUT_LINEAR) begin
        q0_row[p] <= v;
      end else if (entry_layout == LAYOUT_TILED) begin
        q0_row[p] <= {2'b00, v[COORD_W-1:2]};
      end else begin
        q0_row[p] <= '0;
      end
    end
  end

  always_ff @(posedge skid_clk) begin
    skid <= request;
  end

  // ready comes straight from a flop, so the skid entry catches the
  // quad that arrives in the clock after Q0 stalls
  always_ff @(posedge clk) begin
    if (rst) begin
      q0_valid <= 1'b0;
      skid_valid <= 1'b0;
      tex_req_ready <= 1'b0;
    end else begin
      q0_valid <= ~q0_free | skid_valid | accept;
      skid_valid <= skid_valid_next;
      tex_req_ready <= ctl_enable & ~ctl_hold & ~skid_valid_next;
    end
  end

  // A1: row and column terms, half products

  assign a1_load = q0_valid & ~hold;

  kloof_icg u_icg_a1 (
    .clk         (clk),
    .enable      (a1_load | rst),
    .test_enable (scan_en),
    .gclk        (a1_clk)
  );

  logic [1:0]                               a1_layout;
  logic [PIXELS-1:0][1:0][1:0][LINE_W-1:0]  a1_head;
  logic [PIXELS-1:0][HALF_PRODUCT_W-1:0]    a1_product_low;
  logic [PIXELS-1:0][HALF_PRODUCT_W-1:0]    a1_product_high;
  logic [PIXELS-1:0]                        a1_row_wrap;
  logic [TEXELS-1:0][OFFSET_W-1:0]          a1_offset;

  always_ff @(posedge a1_clk) begin
    a1_layout <= q0_linear ? LAYOUT_LINEAR : q0.layout;
  end

  for (genvar p = 0; p < PIXELS; p++) begin : g_a1_pixel
    logic [COORD_W-1:0]             u;
    logic [COORD_W-1:0]             v;
    logic [COORD_W-1:0]             u_next;
    logic [COORD_W-1:0]             v_next;
    logic                           wrap;
    logic                           step;
    logic [1:0][TILE_W-1:0]         column;
    logic [1:0][TILE_W-1:0]         tile_row;
    logic [1:0][2*TILE_W-1:0]       column_term;
    logic [1:0][2*TILE_W-1:0]       row_term;
    logic [HALF_PRODUCT_W-1:0]      product_low;
    logic [HALF_PRODUCT_W-1:0]      product_high;

    assign u = q0.u[COORD_W * p +: COORD_W];
    assign v = q0.v[COORD_W * p +: COORD_W];
    assign u_next = u + 1'b1;
    assign v_next = v + 1'b1;
    assign wrap = &v;

    // the second row steps by one pitch unless it stays in the tile row
    assign step = ~wrap & (q0_linear | (q0_tiled & (v[1:0] == 2'd3)));

    assign column[0] = q0_linear ? {2'b00, u[COORD_W-1:4]} : u[COORD_W-1:2];
    assign column[1] = q0_linear ? {2'b00, u_next[COORD_W-1:4]} : u_next[COORD_W-1:2];
    assign tile_row[0] = v[COORD_W-1:2];
    assign tile_row[1] = v_next[COORD_W-1:2];

    // place column and row terms, interleaved for Morton
    for (genvar i = 0; i < 2; i++) begin : g_term
      logic [2*TILE_W-1:0] column_morton;
      logic [2*TILE_W-1:0] row_morton;
      logic [2*TILE_W-1:0] row_step;

      for (genvar b = 0; b < TILE_W; b++) begin : g_bit
        assign column_morton[2 * b] = column[i][b];
        assign column_morton[2 * b + 1] = 1'b0;
        assign row_morton[2 * b] = 1'b0;
        assign row_morton[2 * b + 1] = tile_row[i][b];
      end

      assign row_step = (i == 1 && step) ? {{(2 * TILE_W - PITCH_W){1'b0}}, q0.pitch} : '0;
      assign column_term[i] = q0_morton ? column_morton : {{TILE_W{1'b0}}, column[i]};
      assign row_term[i] = q0_morton ? row_morton : row_step;
    end

    // split the row x pitch product at pitch bit 7
    assign product_low = {{PITCH_SPLIT{1'b0}}, q0_row[p]} * {{COORD_W{1'b0}}, q0.pitch[PITCH_SPLIT-1:0]};
    assign product_high = {{PITCH_SPLIT{1'b0}}, q0_row[p]} * {{COORD_W{1'b0}}, q0.pitch[PITCH_W-1:PITCH_SPLIT]};

    always_ff @(posedge a1_clk) begin
      a1_product_low[p] <= product_low;
      a1_product_high[p] <= product_high;
      a1_row_wrap[p] <= wrap;
    end

    // add base, column and row step for each corner
    for (genvar c = 0; c < 2; c++) begin : g_column
      for (genvar r = 0; r < 2; r++) begin : g_row
        always_ff @(posedge a1_clk) begin
          a1_head[p][c][r] <= q0.base + {{(LINE_W - 2 * TILE_W){1'b0}}, column_term[c]} + {{(LINE_W - 2 * TILE_W){1'b0}}, row_term[r]};
        end
      end
    end

    // texel offsets of the four corners
    for (genvar k = 0; k < 4; k++) begin : g_corner
      logic [3:0]          corner_u;
      logic [1:0]          corner_v;
      logic [OFFSET_W-1:0] offset;

      assign corner_u = (k % 2 == 1) ? u_next[3:0] : u[3:0];
      assign corner_v = (k / 2 == 1) ? v_next[1:0] : v[1:0];

      always_comb begin
        if (q0_linear) begin
          offset = corner_u;
        end else if (q0_tiled) begin
          offset = {corner_v, corner_u[1:0]};
        end else begin
          offset = {corner_v[1], corner_u[1], corner_v[0], corner_u[0]};
        end
      end

      always_ff @(posedge a1_clk) begin
        a1_offset[4 * p + k] <= offset;
      end
    end
  end

  // A2: line address and offset of each texel

  logic                      take;

  assign hold = a2_valid & ~take;
  assign a2_load = a1_valid & ~hold;

  kloof_icg u_icg_a2 (
    .clk         (clk),
    .enable      (a2_load | rst),
    .test_enable (scan_en),
    .gclk        (a2_clk)
  );

  logic [1:0]                          a2_layout;
  logic [TEXELS-1:0][LINE_W-1:0]       a2_line;
  logic [TEXELS-1:0][OFFSET_W-1:0]     a2_offset;

  always_ff @(posedge a2_clk) begin
    a2_layout <= a1_layout;
    a2_offset <= a1_offset;
  end

  for (genvar t = 0; t < TEXELS; t++) begin : g_a2_texel
    localparam int P = t / 4;
    localparam int C = t % 2;
    localparam int R = (t / 2) % 2;

    logic                      wrap;
    logic [LINE_W-1:0]         low;
    logic [LINE_W-1:0]         high;

    // the row below the last texel row is row 0, with no product
    assign wrap = (R == 1) & a1_row_wrap[P];
    assign low = wrap ? '0 : {{(LINE_W - HALF_PRODUCT_W){1'b0}}, a1_product_low[P]};
    assign high = wrap ? '0 : {{(LINE_W - HALF_PRODUCT_W - PITCH_SPLIT){1'b0}}, a1_product_high[P], {PITCH_SPLIT{1'b0}}};

    always_ff @(posedge a2_clk) begin
      a2_line[t] <= a1_head[P][C][R] + low + high;
    end
  end

  // A3: merge equal lines, lookup groups

  localparam int COUNT_W = LOOKUPS + 1;

  logic [TEXELS-1:0][TEXELS-1:0]       same_earlier;
  logic [TEXELS-1:0][TEXELS-1:0]       seen;
  logic [TEXELS-1:0]                   first;
  logic [TEXELS-1:0][3:0]              texel_line;
  logic [TEXELS-1:0][COUNT_W-1:0]      first_before;
  logic [COUNT_W-1:0]                  first_total;
  logic [3:0]                          last_line;
  logic [LOOKUPS-1:0][TEXELS-1:0]      quad_pick;

  // number of ones
  function automatic logic [4:0] count_ones(input logic [TEXELS-1:0] bits);
    logic [7:0][1:0] pairs;
    logic [3:0][2:0] quads;
    logic [1:0][3:0] octets;
    for (int i = 0; i < 8; i++) begin
      pairs[i] = {1'b0, bits[2 * i]} + {1'b0, bits[2 * i + 1]};
    end
    for (int i = 0; i < 4; i++) begin
      quads[i] = {1'b0, pairs[2 * i]} + {1'b0, pairs[2 * i + 1]};
    end
    for (int i = 0; i < 2; i++) begin
      octets[i] = {1'b0, quads[2 * i]} + {1'b0, quads[2 * i + 1]};
    end
    return {1'b0, octets[0]} + {1'b0, octets[1]};
  endfunction

  // sum of two counts in thermometer code, bit k meaning at least k+1
  function automatic logic [COUNT_W-1:0] add_counts(
    input logic [COUNT_W-1:0] a,
    input logic [COUNT_W-1:0] b
  );
    logic [COUNT_W-1:0] sum;
    sum = a | b;
    for (int k = 1; k < COUNT_W; k++) begin
      for (int i = 0; i < k; i++) begin
        sum[k] = sum[k] | (a[i] & b[k - 1 - i]);
      end
    end
    return sum;
  endfunction

  // number of ones, saturated at COUNT_W, in thermometer code
  function automatic logic [COUNT_W-1:0] count_to_limit(input logic [TEXELS-1:0] bits);
    logic [TEXELS-1:0][COUNT_W-1:0] level;
    for (int i = 0; i < TEXELS; i++) begin
      level[i] = {{(COUNT_W - 1){1'b0}}, bits[i]};
    end
    for (int width = 1; width < TEXELS; width = width * 2) begin
      for (int i = 0; i < TEXELS; i = i + 2 * width) begin
        level[i] = add_counts(level[i], level[i + width]);
      end
    end
    return level[0];
  endfunction

  // compare each texel's line with the lines of earlier texels
  always_comb begin
    for (int t = 0; t < TEXELS; t++) begin
      for (int i = 0; i < TEXELS; i++) begin
        same_earlier[t][i] = (i < t) && (a2_line[i] == a2_line[t]);
      end
    end
  end

  // number each texel's line by the first texels ahead of its own
  always_comb begin
    for (int t = 0; t < TEXELS; t++) begin
      first[t] = ~|same_earlier[t];
      seen[t][0] = same_earlier[t][0];
      for (int i = 1; i < TEXELS; i++) begin
        seen[t][i] = seen[t][i - 1] | same_earlier[t][i];
      end
    end
    for (int t = 0; t < TEXELS; t++) begin
      logic [TEXELS-1:0] ahead;
      ahead = '0;
      for (int i = 0; i < t; i++) begin
        ahead[i] = first[i] & ~seen[t][i];
      end
      texel_line[t] = 4'(count_ones(ahead));
    end

    // texel 0 always opens line 0, so the first texels above it number the last line
    last_line = 4'(count_ones({first[TEXELS-1:1], 1'b0}));
  end

  // slot s of the first group takes the line with s first texels ahead of it
  always_comb begin
    for (int t = 0; t < TEXELS; t++) begin
      logic [TEXELS-1:0] earlier;
      earlier = '0;
      for (int i = 0; i < t; i++) begin
        earlier[i] = first[i];
      end
      first_before[t] = count_to_limit(earlier);
    end
    first_total = count_to_limit(first);
    for (int s = 0; s < LOOKUPS; s++) begin
      for (int t = 0; t < TEXELS; t++) begin
        if (s == 0) begin
          quad_pick[s][t] = first[t] & ~first_before[t][0];
        end else begin
          quad_pick[s][t] = first[t] & first_before[t][s - 1] & ~first_before[t][s];
        end
      end
    end
  end

  // Group control. A3 takes a quad from A2 only while the group register is
  // free and the copy has no groups left, so every stall and clock-gate
  // enable comes from flops and none waits for the merge.
  logic                                busy;
  logic                                group_free;
  logic                                group_load;
  logic                                group_last;
  logic                                copy_last;
  logic [4:0]                          copy_base;
  logic                                a3_group_clk;
  logic                                a3_quad_clk;

  assign group_free = ~grp_valid | grp_ready;
  assign take = a2_valid & ~busy & group_free;
  assign group_load = (a2_valid | busy) & group_free;

  kloof_icg u_icg_a3_group (
    .clk         (clk),
    .enable      (group_load | rst),
    .test_enable (scan_en),
    .gclk        (a3_group_clk)
  );

  kloof_icg u_icg_a3_quad (
    .clk         (clk),
    .enable      (take | rst),
    .test_enable (scan_en),
    .gclk        (a3_quad_clk)
  );

  // Keep the quad in its own registers while its further groups go out,
  // so that A2 can advance without waiting for the merge. A line numbered
  // LOOKUPS or more has no texel below LOOKUPS, so the copy leaves those out.
  logic [TEXELS-1:LOOKUPS][LINE_W-1:0] copy_line;
  logic [3:0]                          copy_last_line;

  always_ff @(posedge a3_quad_clk) begin
    copy_line <= a2_line[TEXELS-1:LOOKUPS];
    copy_last_line <= last_line;
    grp_layout <= a2_layout;
    quad_texel_line <= texel_line;
    quad_texel_offset <= a2_offset;
  end

  // pick the texels of the next group's lines by their line numbers, where
  // texels of one line give the same line and set
  logic [LOOKUPS-1:0][TEXELS-1:0]      copy_pick;

  assign copy_base = {1'b0, grp_index} + 5'(LOOKUPS);
  assign copy_last = ({1'b0, copy_last_line} < copy_base + 5'(LOOKUPS));

  always_comb begin
    for (int s = 0; s < LOOKUPS; s++) begin
      for (int t = 0; t < TEXELS; t++) begin
        if (t < LOOKUPS + s) begin
          copy_pick[s][t] = 1'b0;
        end else begin
          copy_pick[s][t] = ({1'b0, quad_texel_line[t]} == copy_base + 5'(s));
        end
      end
    end
  end

  // line and set of each texel from A2 or from the copy
  logic [TEXELS-1:0][LINE_W-1:0]       source_line;
  logic [TEXELS-1:0][SET_W-1:0]        source_set;
  logic [1:0]                          source_layout;
  logic [LOOKUPS-1:0][TEXELS-1:0]      pick;

  assign source_layout = busy ? grp_layout : a2_layout;
  assign pick = busy ? copy_pick : quad_pick;
  assign group_last = busy ? copy_last : ~first_total[LOOKUPS];

  for (genvar t = 0; t < TEXELS; t++) begin : g_source
    if (t < LOOKUPS) begin : g_quad
      assign source_line[t] = a2_line[t];
    end else begin : g_copy
      assign source_line[t] = busy ? copy_line[t] : a2_line[t];
    end
    assign source_set[t] = line_set(source_line[t], source_layout);
  end

  // fill each slot with its line and set
  for (genvar s = 0; s < LOOKUPS; s++) begin : g_slot
    logic [LINE_W-1:0]         line;
    logic [SET_W-1:0]          set;

    always_comb begin
      line = '0;
      set = '0;
      for (int t = 0; t < TEXELS; t++) begin
        if (pick[s][t]) begin
          line = line | source_line[t];
          set = set | source_set[t];
        end
      end
    end

    always_ff @(posedge a3_group_clk) begin
      grp_slot_valid[s] <= |pick[s];
      grp_line[s] <= line;
      grp_set[s] <= set;
    end
  end

  always_ff @(posedge a3_group_clk) begin
    grp_first <= ~busy;
    grp_last <= group_last;
    grp_index <= busy ? copy_base[3:0] : 4'd0;
  end

  // stage valid bits
  always_ff @(posedge clk) begin
    if (rst) begin
      a1_valid <= 1'b0;
      a2_valid <= 1'b0;
      busy <= 1'b0;
      grp_valid <= 1'b0;
    end else begin
      a1_valid <= hold ? a1_valid : q0_valid;
      a2_valid <= hold | a1_valid;
      if (group_load) begin
        busy <= ~group_last;
      end
      grp_valid <= group_load | (grp_valid & ~grp_ready);
    end
  end

  assign addr_idle = ~(q0_valid | skid_valid | a1_valid | a2_valid | busy | grp_valid);

endmodule
