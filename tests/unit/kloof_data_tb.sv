// Data store and crossbar unit test

`timescale 1ps / 1ps

module kloof_data_tb;
  import kloof_pkg::*;

  localparam int PERIOD = 1000;
  localparam int OUT_SLOTS = OUT_SLOTS_DEFAULT;
  localparam int QUAD_W = TEXELS * HALF_W;

  typedef struct packed {
    logic [SET_W-1:0] set;
    logic [WAY_W-1:0] way;
  } line_t;

  // clock and reset
  logic clk = 1'b0;
  logic rst = 1'b1;
  logic scan_en = 1'b0;
  int   cycle = 0;

  always #(PERIOD / 2) clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // design under test
  logic                         hent_valid = 1'b0;
  logic                         hent_ready;
  fifo_entry_t                  hent = '0;
  logic [MISS_ENTRIES-1:0]      miss_busy = '0;
  logic                         fill_wr_valid = 1'b0;
  logic [SET_W-1:0]             fill_wr_set = '0;
  logic [WAY_W-1:0]             fill_wr_way = '0;
  logic                         fill_wr_beat = 1'b0;
  logic [4*BANK_W-1:0]          fill_wr_data = '0;
  logic                         rel_valid;
  logic                         rel_epoch;
  logic                         xbar_credit;
  logic [BANKS-1:0][BANK_W-1:0] bank_rdata;
  logic                         xsel_valid;
  logic [TEXELS-1:0]            xsel_lane;
  logic [TEXELS-1:0][3:0]       xsel_bank;
  logic [TEXELS-1:0]            xsel_half;
  logic                         xsel_done;
  logic                         dstore_idle;
  logic                         tex_rsp_valid;
  logic                         tex_rsp_ready = 1'b1;
  logic [QUAD_W-1:0]            tex_rsp_data;
  logic                         xbar_idle;

  kloof_dstore u_dstore (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .hent_valid    (hent_valid),
    .hent_ready    (hent_ready),
    .hent          (hent),
    .miss_busy     (miss_busy),
    .fill_wr_valid (fill_wr_valid),
    .fill_wr_set   (fill_wr_set),
    .fill_wr_way   (fill_wr_way),
    .fill_wr_beat  (fill_wr_beat),
    .fill_wr_data  (fill_wr_data),
    .rel_valid     (rel_valid),
    .rel_epoch     (rel_epoch),
    .xbar_credit   (xbar_credit),
    .bank_rdata    (bank_rdata),
    .xsel_valid    (xsel_valid),
    .xsel_lane     (xsel_lane),
    .xsel_bank     (xsel_bank),
    .xsel_half     (xsel_half),
    .xsel_done     (xsel_done),
    .dstore_idle   (dstore_idle)
  );

  kloof_xbar u_xbar (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .bank_rdata    (bank_rdata),
    .xsel_valid    (xsel_valid),
    .xsel_lane     (xsel_lane),
    .xsel_bank     (xsel_bank),
    .xsel_half     (xsel_half),
    .xsel_done     (xsel_done),
    .xbar_credit   (xbar_credit),
    .tex_rsp_valid (tex_rsp_valid),
    .tex_rsp_ready (tex_rsp_ready),
    .tex_rsp_data  (tex_rsp_data),
    .xbar_idle     (xbar_idle)
  );

  // bank contents, read through the hierarchy
  logic [BANK_ADDR_W-1:0] probe_row = '0;
  logic [BANK_W-1:0]      probe [BANKS];

  for (genvar b = 0; b < BANKS; b++) begin : g_probe
    assign probe[b] = u_dstore.g_bank[b].u_bank.u_ram.mem[probe_row];
  end

  // checks
  int errors = 0;
  int passed = 0;
  int failed = 0;

  task automatic fail(input string what);
    errors++;
    if (errors <= 20) begin
      $display("ERROR cycle %0d: %s", cycle, what);
    end
  endtask

  task automatic close_check(input string name, input int errors_before);
    if (errors == errors_before) begin
      passed++;
      $display("PASS %s", name);
    end else begin
      failed++;
      $display("FAIL %s (%0d errors)", name, errors - errors_before);
    end
  endtask

  // texture memory model
  int gen [SETS][WAYS];
  int refs [SETS][WAYS];
  bit refilling [SETS][WAYS];
  int refill_slot [SETS][WAYS];

  function automatic logic [31:0] texel_value(input int set, input int way, input int offset, input int generation);
    logic [31:0] x;
    x = 32'(set) * 32'h9E37_79B9 ^ 32'(way) * 32'h85EB_CA6B ^ 32'(offset) * 32'hC2B2_AE35 ^ 32'(generation) * 32'h27D4_EB2F;
    x = x ^ (x >> 15);
    x = x * 32'h2C1B_3C6D;
    x = x ^ (x >> 12);
    return x;
  endfunction

  function automatic logic [4*BANK_W-1:0] beat_data(input int set, input int way, input int beat);
    logic [4*BANK_W-1:0] data;
    for (int j = 0; j < 8; j++) begin
      data[HALF_W * j +: HALF_W] = texel_value(set, way, 8 * beat + j, gen[set][way]);
    end
    return data;
  endfunction

  // bank mapping, written from the specification
  function automatic int map_bank(input int set, input int word);
    return 8 * (set % 2) + (word + 2 * ((set / 2) % 4)) % 8;
  endfunction

  function automatic int map_row(input int set, input int way);
    return 8 * (set / 2) + way;
  endfunction

  // miss slots of the fill model
  int slot_line_set [MISS_ENTRIES];
  int slot_line_way [MISS_ENTRIES];
  int slot_delay [MISS_ENTRIES];
  int slot_beats [MISS_ENTRIES];
  int slot_first_beat [MISS_ENTRIES];

  // stimulus knobs
  int  fill_rewrite_pct = 0;
  int  refill_pct = 0;
  int  refill_delay = 12;
  int  hit_refill_pct = 0;
  int  ready_pct = 100;
  int  gap_pct = 0;
  bit  driver_on = 1'b0;
  bit  preload = 1'b0;
  int  preload_index = 0;

  // queues between generator, driver and monitors
  fifo_entry_t             entry_q [$];
  bit                      entry_first_q [$];
  logic [QUAD_W-1:0]       quad_q [$];
  logic [TEXELS-1:0][8:0]  quad_lines_q [$];
  fifo_entry_t             d0_q [$];
  bit                      rel_q [$];

  int quads_made = 0;
  int quads_admitted = 0;
  int quads_returned = 0;
  int credits_seen = 0;
  int passes_seen = 0;
  int extra_passes_expected = 0;
  int fill_stalls = 0;
  int wait_stalls = 0;
  int resp_cycles [$];

  // make one quad and split it into parts
  task automatic make_quad(input int mode, input int max_parts);
    texel_loc_t [TEXELS-1:0] loc;
    logic [QUAD_W-1:0] expected;
    logic [TEXELS-1:0][8:0] lines;
    int part_of [TEXELS];
    int parts;
    line_t pool [6];
    int set;
    int way;

    for (int i = 0; i < 6; i++) begin
      pool[i].set = SET_W'($urandom_range(SETS - 1));
      pool[i].way = WAY_W'($urandom_range(WAYS - 1));
    end
    if ($urandom_range(99) < hit_refill_pct) begin
      for (int m = 0; m < MISS_ENTRIES; m++) begin
        if (slot_beats[m] > 0) begin
          pool[0].set = SET_W'(slot_line_set[m]);
          pool[0].way = WAY_W'(slot_line_way[m]);
        end
      end
    end
    if (mode == 0) begin
      pool[1].set = pool[0].set ^ SET_W'($urandom_range(SETS - 1) | 1);
    end

    for (int t = 0; t < TEXELS; t++) begin
      if (mode == 0) begin
        set = int'(pool[$urandom_range(1)].set);
        way = int'(pool[set == int'(pool[0].set) ? 0 : 1].way);
      end else if (mode == 1) begin
        set = int'(pool[$urandom_range(5)].set);
        way = int'(pool[0].way);
        for (int i = 0; i < 6; i++) begin
          if (int'(pool[i].set) == set) begin
            way = int'(pool[i].way);
          end
        end
      end else begin
        set = $urandom_range(SETS - 1);
        way = $urandom_range(WAYS - 1);
      end
      loc[t].set = SET_W'(set);
      loc[t].way = WAY_W'(way);
      loc[t].offset = OFFSET_W'($urandom_range(15));
      expected[HALF_W * t +: HALF_W] = texel_value(set, way, int'(loc[t].offset), gen[set][way]);
      lines[t] = {loc[t].set, loc[t].way};
      refs[set][way]++;
    end

    parts = $urandom_range(max_parts - 1) + 1;
    for (int t = 0; t < TEXELS; t++) begin
      part_of[t] = $urandom_range(parts - 1);
    end

    for (int p = 0; p < parts; p++) begin
      fifo_entry_t e;
      e = '0;
      for (int t = 0; t < TEXELS; t++) begin
        if (part_of[t] == p) begin
          e.texel_mask[t] = 1'b1;
          e.loc[t] = loc[t];
          if (refilling[loc[t].set][loc[t].way]) begin
            e.wait_mask[refill_slot[loc[t].set][loc[t].way]] = 1'b1;
          end
        end else begin
          e.loc[t] = texel_loc_t'(LOC_W'($urandom));
        end
      end
      for (int m = 0; m < MISS_ENTRIES; m++) begin
        if (!miss_busy[m] && $urandom_range(99) < 10) begin
          e.wait_mask[m] = 1'b1;
        end
      end
      e.epoch = 1'($urandom);
      e.last = p == parts - 1;
      entry_q.push_back(e);
      entry_first_q.push_back(p == 0);
    end

    quad_q.push_back(expected);
    quad_lines_q.push_back(lines);
    quads_made++;
  endtask

  // passes that the mapping rule gives for an entry
  function automatic int count_passes(input fifo_entry_t e);
    logic [TEXELS-1:0] left;
    int count;
    left = e.texel_mask;
    count = 0;
    do begin
      logic [TEXELS-1:0] served;
      served = greedy_pass(e, left);
      left = left & ~served;
      count++;
    end while (left != '0);
    return count;
  endfunction

  function automatic logic [TEXELS-1:0] greedy_pass(input fifo_entry_t e, input logic [TEXELS-1:0] left);
    logic [TEXELS-1:0] served;
    int first_row [BANKS];
    served = '0;
    for (int b = 0; b < BANKS; b++) begin
      first_row[b] = -1;
    end
    for (int t = 0; t < TEXELS; t++) begin
      if (left[t]) begin
        int b;
        int r;
        b = map_bank(int'(e.loc[t].set), int'(e.loc[t].offset) / 2);
        r = map_row(int'(e.loc[t].set), int'(e.loc[t].way));
        if (first_row[b] < 0) begin
          first_row[b] = r;
        end
        if (first_row[b] == r) begin
          served[t] = 1'b1;
        end
      end
    end
    return served;
  endfunction

  // latency FIFO head
  always @(posedge clk) begin
    if (rst) begin
      hent_valid <= 1'b0;
    end else begin
      bit valid_now;
      valid_now = hent_valid;
      if (hent_valid && hent_ready) begin
        d0_q.push_back(entry_q[0]);
        rel_q.push_back(entry_q[0].epoch);
        if (entry_first_q[0]) begin
          quads_admitted++;
        end
        extra_passes_expected += count_passes(entry_q[0]) - 1;
        void'(entry_q.pop_front());
        void'(entry_first_q.pop_front());
        valid_now = 1'b0;
      end
      if (hent_valid && !hent_ready) begin
        if ((hent.wait_mask & miss_busy) != '0) begin
          wait_stalls++;
        end
      end
      if (!valid_now && (!driver_on || entry_q.size() == 0 || $urandom_range(99) < gap_pct)) begin
        hent_valid <= 1'b0;
      end else begin
        hent_valid <= 1'b1;
        hent <= entry_q[0];
      end
    end
  end

  // fill port: preload, refills through miss slots, and rewrites

  always @(posedge clk) begin
    int chosen;
    fill_wr_valid <= 1'b0;
    if (rst) begin
      miss_busy <= '0;
      for (int m = 0; m < MISS_ENTRIES; m++) begin
        slot_beats[m] = 0;
      end
    end else if (preload) begin
      int set;
      int way;
      int beat;
      set = preload_index / 16;
      way = (preload_index / 2) % 8;
      beat = preload_index % 2;
      fill_wr_valid <= 1'b1;
      fill_wr_set <= SET_W'(set);
      fill_wr_way <= WAY_W'(way);
      fill_wr_beat <= 1'(beat);
      fill_wr_data <= beat_data(set, way, beat);
      preload_index++;
      if (preload_index == SETS * WAYS * 2) begin
        preload = 1'b0;
      end
    end else begin
      // start a refill of an unused line
      if ($urandom_range(99) < refill_pct) begin
        int m;
        int set;
        int way;
        m = $urandom_range(MISS_ENTRIES - 1);
        set = $urandom_range(SETS - 1);
        way = $urandom_range(WAYS - 1);
        if (slot_beats[m] == 0 && !miss_busy[m] && refs[set][way] == 0 && !refilling[set][way]) begin
          slot_line_set[m] = set;
          slot_line_way[m] = way;
          slot_delay[m] = $urandom_range(refill_delay);
          slot_beats[m] = 2;
          slot_first_beat[m] = $urandom_range(1);
          refilling[set][way] = 1'b1;
          refill_slot[set][way] = m;
          gen[set][way]++;
          miss_busy[m] <= 1'b1;
        end
      end

      // send one refill beat, clearing busy with the last one
      chosen = -1;
      for (int m = 0; m < MISS_ENTRIES; m++) begin
        if (slot_beats[m] > 0 && slot_delay[m] > 0) begin
          slot_delay[m]--;
        end else if (slot_beats[m] > 0 && chosen < 0) begin
          chosen = m;
        end
      end
      if (chosen >= 0) begin
        int set;
        int way;
        int beat;
        set = slot_line_set[chosen];
        way = slot_line_way[chosen];
        beat = slot_beats[chosen] == 2 ? slot_first_beat[chosen] : 1 - slot_first_beat[chosen];
        fill_wr_valid <= 1'b1;
        fill_wr_set <= SET_W'(set);
        fill_wr_way <= WAY_W'(way);
        fill_wr_beat <= 1'(beat);
        fill_wr_data <= beat_data(set, way, beat);
        slot_beats[chosen]--;
        if (slot_beats[chosen] == 0) begin
          miss_busy[chosen] <= 1'b0;
          refilling[set][way] = 1'b0;
        end else begin
          slot_delay[chosen] = $urandom_range(4);
        end
      end else if ($urandom_range(99) < fill_rewrite_pct) begin
        int set;
        int way;
        int beat;
        set = $urandom_range(SETS - 1);
        way = $urandom_range(WAYS - 1);
        beat = $urandom_range(1);
        if (!refilling[set][way]) begin
          fill_wr_valid <= 1'b1;
          fill_wr_set <= SET_W'(set);
          fill_wr_way <= WAY_W'(way);
          fill_wr_beat <= 1'(beat);
          fill_wr_data <= beat_data(set, way, beat);
        end
      end
    end
  end

  // east port back-pressure
  always @(posedge clk) begin
    tex_rsp_ready <= $urandom_range(99) < ready_pct;
  end

  // pass monitor
  logic [TEXELS-1:0] pass_left;
  bit                pass_open = 1'b0;

  always @(posedge clk) begin
    if (rst) begin
      pass_open = 1'b0;
    end else begin
      if (rel_valid) begin
        if (!xsel_valid) begin
          fail("epoch release without a bank read");
        end
        if (rel_q.size() == 0) begin
          fail("epoch release with no entry");
        end else begin
          if (rel_epoch != rel_q[0]) begin
            fail("epoch release with the wrong epoch");
          end
          void'(rel_q.pop_front());
        end
      end
      if (xsel_valid) begin
        passes_seen++;
        if (d0_q.size() == 0) begin
          fail("bank read with no entry");
        end else begin
          logic [TEXELS-1:0] served;
          if (!pass_open) begin
            pass_left = d0_q[0].texel_mask;
            pass_open = 1'b1;
          end
          served = greedy_pass(d0_q[0], pass_left);
          if (xsel_lane != served) begin
            fail($sformatf("pass serves %h, expected %h", xsel_lane, served));
          end
          for (int t = 0; t < TEXELS; t++) begin
            if (served[t]) begin
              int bank;
              bank = map_bank(int'(d0_q[0].loc[t].set), int'(d0_q[0].loc[t].offset) / 2);
              if (int'(xsel_bank[t]) != bank || xsel_half[t] != d0_q[0].loc[t].offset[0]) begin
                fail($sformatf("texel %0d selects bank %0d half %0d, expected bank %0d", t, xsel_bank[t], xsel_half[t], bank));
              end
            end
          end
          pass_left = pass_left & ~served;
          if (rel_valid != (pass_left == '0)) begin
            fail("epoch release not on the entry's last pass");
          end
          if (pass_left == '0) begin
            if (xsel_done != d0_q[0].last) begin
              fail("quad end flag wrong on an entry's last pass");
            end
            void'(d0_q.pop_front());
            pass_open = 1'b0;
          end else if (xsel_done) begin
            fail("quad end flag before the entry's last pass");
          end
        end
      end
      if (u_dstore.d0_valid && !u_dstore.pass_go) begin
        fill_stalls++;
      end
    end
  end

  // East port monitor. The synchronous reset clears the port flops on its
  // first edge, so tex_rsp_valid is checked from the second cycle of reset.
  logic              held_valid = 1'b0;
  logic              rst_seen = 1'b0;
  logic [QUAD_W-1:0] held_data;

  always @(posedge clk) begin
    rst_seen <= rst;
    if (rst) begin
      held_valid <= 1'b0;
      if (rst_seen && tex_rsp_valid) begin
        fail("tex_rsp_valid high in reset");
      end
    end else begin
      if (held_valid && (!tex_rsp_valid || tex_rsp_data != held_data)) begin
        fail("response changed before it was taken");
      end
      held_valid <= tex_rsp_valid && !tex_rsp_ready;
      held_data <= tex_rsp_data;
      if (xbar_credit) begin
        credits_seen++;
      end
      if (tex_rsp_valid && tex_rsp_ready) begin
        if (quad_q.size() == 0) begin
          fail("response with no quad");
        end else begin
          if (tex_rsp_data != quad_q[0]) begin
            for (int l = 0; l < TEXELS; l++) begin
              if (tex_rsp_data[HALF_W * l +: HALF_W] != quad_q[0][HALF_W * l +: HALF_W]) begin
                fail($sformatf("quad %0d lane %0d is %h, expected %h", quads_returned, l, tex_rsp_data[HALF_W * l +: HALF_W], quad_q[0][HALF_W * l +: HALF_W]));
              end
            end
          end
          for (int t = 0; t < TEXELS; t++) begin
            refs[quad_lines_q[0][t][8:3]][quad_lines_q[0][t][2:0]]--;
          end
          void'(quad_q.pop_front());
          void'(quad_lines_q.pop_front());
        end
        quads_returned++;
        resp_cycles.push_back(cycle);
      end
      if (quads_admitted - quads_returned > OUT_SLOTS) begin
        fail("more quads admitted than output slots");
      end
    end
  end

  // run helpers
  task automatic wait_drain(input int limit);
    int start;
    start = cycle;
    while (entry_q.size() != 0 || quad_q.size() != 0 || !dstore_idle || !xbar_idle) begin
      @(posedge clk);
      if (cycle - start > limit) begin
        fail("no progress: watchdog");
        return;
      end
    end
    repeat (3) @(posedge clk);
  endtask

  task automatic run_quads(input int count, input int mode, input int max_parts);
    for (int i = 0; i < count; i++) begin
      while (entry_q.size() > 12) begin
        @(posedge clk);
      end
      make_quad(mode < 0 ? $urandom_range(2) : mode, max_parts);
    end
    wait_drain(count * 40 + 200);
  endtask

  task automatic reset_model();
    entry_q.delete();
    entry_first_q.delete();
    quad_q.delete();
    quad_lines_q.delete();
    d0_q.delete();
    rel_q.delete();
    for (int s = 0; s < SETS; s++) begin
      for (int w = 0; w < WAYS; w++) begin
        refs[s][w] = 0;
        refilling[s][w] = 1'b0;
      end
    end
    quads_admitted = 0;
    quads_returned = 0;
    credits_seen = 0;
  endtask

  task automatic do_preload();
    preload_index = 0;
    preload = 1'b1;
    while (preload) begin
      @(posedge clk);
    end
    repeat (2) @(posedge clk);
  endtask

  initial begin
    int seed;
    int mark;
    int start;
    int edges;

    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    $display("kloof_data_tb: seed %0d, %0d output slots", seed, OUT_SLOTS);

    for (int s = 0; s < SETS; s++) begin
      for (int w = 0; w < WAYS; w++) begin
        gen[s][w] = 0;
      end
    end
    reset_model();

    repeat (4) @(posedge clk);
    rst <= 1'b0;
    @(posedge clk);

    // preload every line through the fill path
    mark = errors;
    $display("preload: writing %0d beats", SETS * WAYS * 2);
    do_preload();
    for (int i = 0; i < 400; i++) begin
      int set;
      int way;
      int word;
      int bank;
      set = $urandom_range(SETS - 1);
      way = $urandom_range(WAYS - 1);
      word = $urandom_range(7);
      bank = map_bank(set, word);
      probe_row = BANK_ADDR_W'(map_row(set, way));
      #1;
      if (probe[bank] != {texel_value(set, way, 2 * word + 1, 0), texel_value(set, way, 2 * word, 0)}) begin
        fail($sformatf("set %0d way %0d word %0d not in bank %0d row %0d", set, way, word, bank, probe_row));
      end
    end
    close_check("preload places words per the bank mapping", mark);

    // latency of one entry on an idle pipeline
    mark = errors;
    @(negedge clk);
    make_quad(0, 1);
    driver_on = 1'b1;
    start = cycle;
    while (!tex_rsp_valid) begin
      @(posedge clk);
    end
    edges = cycle - start - 1;
    $display("latency: response after %0d edges", edges);
    if (edges != 4) begin
      fail($sformatf("latency %0d edges, expected 4", edges));
    end
    wait_drain(100);
    close_check("latency of four edges from F1", mark);

    // one quad per clock, conflict-free
    mark = errors;
    driver_on = 1'b0;
    resp_cycles.delete();
    passes_seen = 0;
    for (int i = 0; i < 200; i++) begin
      make_quad(0, 1);
    end
    @(negedge clk);
    driver_on = 1'b1;
    wait_drain(1000);
    $display("throughput: 200 quads in %0d clocks, %0d passes", resp_cycles[199] - resp_cycles[0] + 1, passes_seen);
    if (resp_cycles[199] - resp_cycles[0] != 199) begin
      fail("conflict-free quads not returned at one per clock");
    end
    if (passes_seen != 200) begin
      fail("conflict-free quads took extra passes");
    end
    close_check("one quad per clock", mark);

    // conflicting entries
    mark = errors;
    passes_seen = 0;
    extra_passes_expected = 0;
    run_quads(300, 1, 1);
    run_quads(200, 2, 1);
    $display("conflicts: %0d passes for 500 quads, %0d beyond one per entry", passes_seen, extra_passes_expected);
    if (passes_seen != 500 + extra_passes_expected) begin
      fail("pass count differs from the mapping rule");
    end
    close_check("conflicting entries take extra passes", mark);

    // quads in parts
    mark = errors;
    run_quads(400, -1, 4);
    close_check("quads assembled from parts", mark);

    // fill writes and refills against reads
    mark = errors;
    fill_stalls = 0;
    wait_stalls = 0;
    fill_rewrite_pct = 40;
    refill_pct = 20;
    run_quads(300, -1, 3);
    refill_delay = 60;
    hit_refill_pct = 60;
    run_quads(300, -1, 3);
    refill_delay = 12;
    hit_refill_pct = 10;
    $display("fills: %0d pass stalls, %0d wait stalls", fill_stalls, wait_stalls);
    if (fill_stalls == 0 || wait_stalls == 0) begin
      fail("fill collisions or waits were not exercised");
    end
    close_check("fill collisions and miss waits", mark);

    // east back-pressure: a held port takes exactly the credits
    mark = errors;
    fill_rewrite_pct = 0;
    refill_pct = 0;
    while (miss_busy != '0) begin
      @(posedge clk);
    end
    ready_pct = 0;
    for (int i = 0; i < 12; i++) begin
      make_quad(0, 1);
    end
    repeat (40) @(posedge clk);
    $display("back-pressure: %0d quads admitted with the port held", quads_admitted - quads_returned);
    if (quads_admitted - quads_returned != OUT_SLOTS || !tex_rsp_valid) begin
      fail("held port did not take exactly the output credits");
    end
    ready_pct = 100;
    wait_drain(200);
    fill_rewrite_pct = 40;
    refill_pct = 20;
    ready_pct = 30;
    gap_pct = 20;
    run_quads(600, -1, 3);
    ready_pct = 100;
    gap_pct = 0;
    repeat (10) @(posedge clk);
    $display("back-pressure: %0d quads returned, %0d credits", quads_returned, credits_seen);
    if (credits_seen != quads_returned) begin
      fail("credit pulses differ from quads returned");
    end
    close_check("east back-pressure within the credits", mark);

    // reset in mid-traffic, then recover
    mark = errors;
    ready_pct = 50;
    for (int i = 0; i < 40; i++) begin
      make_quad($urandom_range(2), 3);
    end
    repeat (30) @(posedge clk);
    rst <= 1'b1;
    repeat (3) @(posedge clk);
    reset_model();
    fill_rewrite_pct = 0;
    refill_pct = 0;
    ready_pct = 100;
    rst <= 1'b0;
    @(posedge clk);
    do_preload();
    run_quads(200, 0, 1);
    fill_rewrite_pct = 40;
    refill_pct = 20;
    ready_pct = 60;
    run_quads(200, -1, 3);
    close_check("recovery after a reset in traffic", mark);

    $display("kloof_data_tb: %0d passed, %0d failed", passed, failed);
    $finish;
  end

  // watchdog
  initial begin
    #(PERIOD * 200000);
    $display("ERROR: watchdog");
    $display("kloof_data_tb: %0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
