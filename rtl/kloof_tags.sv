// Tag unit

module kloof_tags
  import kloof_pkg::*;
#(
  parameter int LOOKUPS = LOOKUPS_DEFAULT
) (
  input  logic                               clk,
  input  logic                               rst,
  input  logic                               scan_en,

  // lookup groups from A3
  input  logic                               grp_valid,
  output logic                               grp_ready,
  input  logic [LOOKUPS-1:0]                 grp_slot_valid,
  input  logic [LOOKUPS-1:0][LINE_W-1:0]     grp_line,
  input  logic [LOOKUPS-1:0][SET_W-1:0]      grp_set,
  input  logic [1:0]                         grp_layout,
  input  logic                               grp_first,
  input  logic                               grp_last,
  input  logic [3:0]                         grp_index,
  input  logic [TEXELS-1:0][3:0]             quad_texel_line,
  input  logic [TEXELS-1:0][OFFSET_W-1:0]    quad_texel_offset,

  // latency FIFO
  output logic                               fent_valid,
  input  logic                               fent_ready,
  output fifo_entry_t                        fent,

  // epoch release after an entry's last bank read
  input  logic                               rel_valid,
  input  logic                               rel_epoch,

  // miss table: busy entries holding each slot's way
  output logic [LOOKUPS-1:0][SET_W-1:0]      inflight_set,
  output logic [LOOKUPS-1:0][WAY_W-1:0]      inflight_way,
  input  logic [LOOKUPS-1:0][MISS_ENTRIES-1:0] inflight_match,

  // miss table: busy entry of a missing line
  output logic [LINE_W-1:0]                  search_line,
  output logic [1:0]                         search_layout,
  input  logic [MISS_ENTRIES-1:0]            search_match,
  input  logic [WAY_W-1:0]                   search_way,

  // miss table: free entry and allocation
  output logic [MISS_ENTRIES-1:0]            offer_exclude,
  input  logic                               offer_valid,
  input  logic [MISS_ID_W-1:0]               offer_id,
  output logic [LOOKUPS-1:0]                 alloc_valid,
  output logic [LOOKUPS-1:0][MISS_ID_W-1:0]  alloc_id,
  output logic [LOOKUPS-1:0][LINE_W-1:0]     alloc_line,
  output logic [LOOKUPS-1:0][SET_W-1:0]      alloc_set,
  output logic [LOOKUPS-1:0][WAY_W-1:0]      alloc_way,
  output logic [1:0]                         alloc_layout,

  // core control
  input  logic                               ctl_invalidate,
  output logic [LOOKUP_COUNT_W-1:0]          hit_inc,
  output logic [LOOKUP_COUNT_W-1:0]          miss_inc,
  output logic                               tags_idle
);

  localparam int QUEUE_DEPTH = 4;
  localparam int QUEUE_W = $clog2(QUEUE_DEPTH + 1);
  localparam int ROW_W = WAYS * 32;

  typedef struct packed {
    logic [LOOKUPS-1:0]                slot_valid;
    logic [LOOKUPS-1:0][LINE_W-1:0]    line;
    logic [LOOKUPS-1:0][SET_W-1:0]     set;
    logic [1:0]                        layout;
    logic                              first;
    logic                              last;
    logic [3:0]                        index;
    logic [TEXELS-1:0][3:0]            texel_line;
    logic [TEXELS-1:0][OFFSET_W-1:0]   texel_offset;
  } group_t;

  // group queue
  logic                              queue_clk;
  group_t [QUEUE_DEPTH-1:0]          queue;
  logic [QUEUE_W-1:0]                queue_count;
  logic [QUEUE_W-1:0]                queue_count_next;
  group_t                            arriving;
  logic                              push;
  logic                              shift;

  // T0
  logic                              t0_clk;
  logic                              t0_valid;
  logic                              t0_write;
  logic                              t0_read;
  logic [LOOKUPS-1:0]                t0_slot_valid;
  logic [LOOKUPS-1:0][SET_W-1:0]     t0_set;
  logic                              dispatch;
  // T0 takes only the sets and slot flags of the group it sends
  /* verilator lint_off UNUSEDSIGNAL */
  group_t                            dispatched;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [QUEUE_W-1:0]                dispatch_index;
  logic                              write_load;
  logic [SET_W-1:0]                  write_set;
  logic [ROW_W-1:0]                  write_row;
  logic [ROW_W-1:0]                  tag_wdata;

  // T1
  logic                              t1_clk;
  logic                              t1_valid;
  logic                              t1_move;
  logic [LOOKUPS-1:0][ROW_W-1:0]     tag_rdata;
  // T1 compares tags, so it needs no texel fields
  /* verilator lint_off UNUSEDSIGNAL */
  group_t                            t1_group;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [LOOKUPS-1:0][WAYS-1:0]      t1_way_valid;
  logic [LOOKUPS-1:0][WAYS-1:0]      t1_hit;
  logic                              t1_all_hit;
  logic [LOOKUPS-1:0][WAY_W-1:0]     t1_hit_way;
  logic [TEXELS-1:0][LOOKUPS-1:0]    t1_texel_slot;

  // T2 input register
  logic                              r1_clk;
  logic                              r1_valid;
  logic                              r1_load;
  logic                              r1_take;
  logic [LOOKUPS-1:0][WAYS-1:0]      r1_hit;
  logic [LOOKUPS-1:0][WAYS-1:0]      r1_way_valid;
  logic [LOOKUPS-1:0][ROW_W-1:0]     r1_row;
  logic                              r1_all_hit;
  logic [LOOKUPS-1:0][WAY_W-1:0]     r1_hit_way;
  logic [TEXELS-1:0][LOOKUPS-1:0]    r1_texel_slot;

  // T2 placement of misses, one slot per clock
  logic                              t2_clk;
  // an open FIFO entry already marks a quad's later groups
  /* verilator lint_off UNUSEDSIGNAL */
  group_t                            group;
  /* verilator lint_on UNUSEDSIGNAL */
  logic                              t2_block;
  logic                              t2_commit;
  logic                              place_active;
  logic                              decide_phase;
  logic [LOOKUPS-1:0]                slot_done;
  logic [LOOKUPS-1:0][WAY_W-1:0]     result_way;
  logic [LOOKUPS-1:0]                result_alloc;
  logic [LOOKUPS-1:0]                result_wait;
  logic [LOOKUPS-1:0][MISS_ID_W-1:0] result_entry;
  logic [MISS_ENTRIES-1:0]           claimed;
  logic [LOOKUPS-1:0]                step_hot;
  logic [$clog2(LOOKUPS)-1:0]        step;
  logic [SET_W-1:0]                  step_set;
  logic [WAYS-1:0]                   step_exclude;
  logic [WAYS-1:0]                   step_held;
  logic                              step_decide;
  logic [WAYS-1:0]                   held_q;
  logic [PLRU_W-1:0]                 plru_q;
  logic                              share_q;
  logic [WAY_W-1:0]                  share_way_q;
  logic [MISS_ID_W-1:0]              share_entry_q;
  logic [WAYS-1:0]                   step_free;
  logic [WAYS-1:0]                   step_invalid;
  logic [WAY_W-1:0]                  step_victim;
  logic                              step_done;
  logic [WAY_W-1:0]                  step_way;
  logic                              step_alloc;
  logic                              step_wait;
  logic [MISS_ID_W-1:0]              step_entry;
  logic                              no_way;
  logic                              part_emit;
  logic [LOOKUPS-1:0][PLRU_W-1:0]    plru_state;

  // T2 leaving
  logic                              fent_clk;
  logic [LOOKUPS-1:0][WAY_W-1:0]     commit_way;
  logic [LOOKUPS-1:0]                commit_alloc;
  logic [LOOKUPS-1:0]                touch_valid;
  logic [LOOKUPS-1:0]                retire_touch;
  logic [LOOKUPS-1:0]                retire_alloc;
  logic [LOOKUPS-1:0][SET_W-1:0]     retire_set;
  logic [LOOKUPS-1:0][WAY_W-1:0]     retire_way;
  logic                              read_phase;
  logic [MISS_ENTRIES-1:0]           group_wait;
  logic [TEXELS-1:0]                 gather_mask;
  texel_loc_t [TEXELS-1:0]           gather_loc;
  logic                              fent_open;
  logic                              current_epoch;
  logic                              count_start;
  logic [LOOKUP_COUNT_W-1:0]         hits_now;
  logic [LOOKUP_COUNT_W-1:0]         misses_now;

  // row writes
  logic [LOOKUPS-1:0]                write_pending;
  logic [LOOKUPS-1:0]                write_hot;
  logic [LOOKUPS-1:0]                write_same;
  logic [LOOKUPS-1:0][SET_W-1:0]     write_slot_set;
  logic [LOOKUPS-1:0][31:0]          write_slot_tag;

  // valid flops
  logic                              valid_clk;
  logic                              valid_clear;
  logic [SETS-1:0][WAYS-1:0]         line_valid;

  // stage clocks
  kloof_icg u_queue_icg (
    .clk         (clk),
    .enable      (push | shift | rst),
    .test_enable (scan_en),
    .gclk        (queue_clk)
  );

  kloof_icg u_t0_icg (
    .clk         (clk),
    .enable      (dispatch | write_load | rst),
    .test_enable (scan_en),
    .gclk        (t0_clk)
  );

  kloof_icg u_t1_icg (
    .clk         (clk),
    .enable      (t0_read | rst),
    .test_enable (scan_en),
    .gclk        (t1_clk)
  );

  kloof_icg u_r1_icg (
    .clk         (clk),
    .enable      (r1_load | rst),
    .test_enable (scan_en),
    .gclk        (r1_clk)
  );

  kloof_icg u_t2_icg (
    .clk         (clk),
    .enable      (r1_load | place_active | t2_commit | part_emit | fent_valid | write_load | rst),
    .test_enable (scan_en),
    .gclk        (t2_clk)
  );

  kloof_icg u_fent_icg (
    .clk         (clk),
    .enable      (t2_commit | rst),
    .test_enable (scan_en),
    .gclk        (fent_clk)
  );

  kloof_icg u_valid_icg (
    .clk         (clk),
    .enable      ((|retire_alloc) | valid_clear | rst),
    .test_enable (scan_en),
    .gclk        (valid_clk)
  );

  // Group queue. A group stays queued from A3 until it leaves T2, so that
  // the groups stopped behind a tag write can be sent through T0 again.
  always_comb begin
    arriving.slot_valid = grp_slot_valid;
    arriving.line = grp_line;
    arriving.set = grp_set;
    arriving.layout = grp_layout;
    arriving.first = grp_first;
    arriving.last = grp_last;
    arriving.index = grp_index;
    arriving.texel_line = quad_texel_line;
    arriving.texel_offset = quad_texel_offset;
  end

  assign push = grp_valid & grp_ready;
  assign queue_count_next = queue_count + QUEUE_W'(push) - QUEUE_W'(shift);

  always_ff @(posedge queue_clk) begin
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      if (push & (QUEUE_W'(i) == queue_count - QUEUE_W'(shift))) begin
        queue[i] <= arriving;
      end else if (shift & (i < QUEUE_DEPTH - 1)) begin
        queue[i] <= queue[(i + 1) % QUEUE_DEPTH];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_count <= '0;
      grp_ready <= 1'b0;
    end else begin
      queue_count <= queue_count_next;
      grp_ready <= queue_count_next < QUEUE_W'(QUEUE_DEPTH);
    end
  end

  // T0 and T1 control. A group in T2 that misses empties T0 and T1, and
  // they refill from the queue once the tag rows are written.
  assign shift = t2_commit;
  assign t2_block = r1_valid & ~r1_all_hit;
  assign r1_take = ~r1_valid | t2_commit;
  assign t1_move = ~t1_valid | r1_take;
  assign t0_read = t0_valid & t1_move & ~t2_block;
  assign dispatch_index = QUEUE_W'(r1_valid) + QUEUE_W'(t1_valid) + QUEUE_W'(t0_valid);
  assign dispatch = ~t2_block & ~(|write_pending) & (~t0_valid | t0_read)
                  & ((dispatch_index < queue_count) | push);
  assign write_load = |write_pending;
  assign r1_load = t1_valid & r1_take & ~t2_block;

  always_ff @(posedge clk) begin
    if (rst) begin
      t0_valid <= 1'b0;
      t0_write <= 1'b0;
      t1_valid <= 1'b0;
      r1_valid <= 1'b0;
    end else begin
      t0_valid <= dispatch | (t0_valid & ~t0_read & ~t2_block);
      t0_write <= write_load;
      t1_valid <= ~t2_block & (t0_read | (t1_valid & ~r1_take));
      r1_valid <= r1_load | (r1_valid & ~t2_commit);
    end
  end

  // T0: set-index register of each copy
  assign dispatched = (dispatch_index < queue_count) ? queue[dispatch_index[1:0]] : arriving;

  // The gate opens only to dispatch or write, so the registers load
  // without hold muxes.
  always_ff @(posedge t0_clk) begin
    t0_set <= write_load ? {LOOKUPS{write_set}} : dispatched.set;
    t0_slot_valid <= dispatched.slot_valid;
    tag_wdata <= write_row;
  end

  // tag copies
  for (genvar k = 0; k < LOOKUPS; k++) begin : g_copy
    kloof_sram_tag u_tag (
      .clk   (clk),
      .ce    ((t0_read & t0_slot_valid[k]) | t0_write),
      .we    (t0_write),
      .addr  (t0_set[k]),
      .wdata (tag_wdata),
      .rdata (tag_rdata[k])
    );
  end

  // T1: compare the ways against tag and layout, qualified by valid
  assign t1_group = queue[r1_valid ? 2'd1 : 2'd0];

  // Read the valid flops beside the tag read. They cannot change while a
  // group is in T1, because a group that allocates empties T0 and T1.
  always_ff @(posedge t1_clk) begin
    for (int k = 0; k < LOOKUPS; k++) begin
      t1_way_valid[k] <= line_valid[t0_set[k]];
    end
  end

  always_comb begin
    for (int k = 0; k < LOOKUPS; k++) begin
      for (int a = 0; a < WAYS; a++) begin
        t1_hit[k][a] = t1_group.slot_valid[k]
                     & t1_way_valid[k][a]
                     & (tag_rdata[k][32*a +: 32] == {t1_group.layout, t1_group.line[k][LINE_W-1:6]});
      end
    end
  end

  always_comb begin
    t1_all_hit = 1'b1;
    for (int k = 0; k < LOOKUPS; k++) begin
      t1_all_hit = t1_all_hit & (~t1_group.slot_valid[k] | (|t1_hit[k]));
      t1_hit_way[k] = '0;
      for (int a = 0; a < WAYS; a++) begin
        if (t1_hit[k][a]) begin
          t1_hit_way[k] = WAY_W'(a);
        end
      end
    end
  end

  // find the slot of each texel whose line is in this group
  always_comb begin
    for (int t = 0; t < TEXELS; t++) begin
      for (int k = 0; k < LOOKUPS; k++) begin
        t1_texel_slot[t][k] = t1_group.slot_valid[k] & (t1_group.texel_line[t] == t1_group.index + 4'(k));
      end
    end
  end

  always_ff @(posedge r1_clk) begin
    r1_hit <= t1_hit;
    r1_way_valid <= t1_way_valid;
    r1_row <= tag_rdata;
    r1_all_hit <= t1_all_hit;
    r1_hit_way <= t1_hit_way;
    r1_texel_slot <= t1_texel_slot;
  end

  // T2: the group in T2 is always the oldest queued one
  assign group = queue[0];

  // The slot to place next is kept in a register, one slot per clock.
  always_comb begin
    step_hot = '0;
    step_hot[step] = 1'b1;
  end

  assign place_active = t2_block & ~(&slot_done);
  assign step_decide = place_active & decide_phase;
  assign read_phase = place_active & ~decide_phase & ~(|retire_touch);
  assign step_set = group.set[step];
  assign search_line = group.line[step];
  assign search_layout = group.layout;
  assign offer_exclude = claimed;

  // Ways that other slots of the group hit or took are not free.
  always_comb begin
    step_exclude = '0;
    for (int j = 0; j < LOOKUPS; j++) begin
      if (~step_hot[j] & group.slot_valid[j] & (group.set[j] == step_set)) begin
        if (slot_done[j]) begin
          step_exclude[result_way[j]] = 1'b1;
        end else begin
          step_exclude = step_exclude | r1_hit[j];
        end
      end
    end
  end

  assign step_free = ~held_q & ~step_exclude;
  assign step_invalid = step_free & ~r1_way_valid[step];

  always_comb begin
    step_victim = plru_victim(plru_q, step_free);
    for (int a = WAYS - 1; a >= 0; a--) begin
      if (step_invalid[a]) begin
        step_victim = WAY_W'(a);
      end
    end
  end

  // place the slot: hit, share a busy entry, or take a way and an entry
  always_comb begin
    step_done = 1'b1;
    step_way = '0;
    step_alloc = 1'b0;
    step_wait = 1'b0;
    step_entry = '0;
    no_way = 1'b0;
    if (~group.slot_valid[step]) begin
      step_done = 1'b1;
    end else if (|r1_hit[step]) begin
      step_way = r1_hit_way[step];
    end else if (share_q) begin
      step_way = share_way_q;
      step_wait = 1'b1;
      step_entry = share_entry_q;
    end else if ((|step_free) & offer_valid) begin
      step_way = step_victim;
      step_alloc = 1'b1;
      step_wait = 1'b1;
      step_entry = offer_id;
    end else begin
      step_done = 1'b0;
      no_way = ~|step_free;
    end
  end

  // A group that finds no free way writes the texels gathered so far for
  // its quad as a part, so the quad's own epoch can drain.
  assign part_emit = step_decide & ~step_done & no_way & fent_open;

  // Each slot takes two clocks: the first registers the set's in-use
  // bits, PLRU state and miss-table search, the second places the slot.
  always_ff @(posedge t2_clk) begin
    if (rst | r1_load) begin
      decide_phase <= 1'b0;
    end else if (step_decide | read_phase) begin
      decide_phase <= ~decide_phase;
    end
  end

  always_ff @(posedge t2_clk) begin
    if (read_phase) begin
      held_q <= step_held;
      plru_q <= plru_state[step];
      share_q <= |search_match;
      share_way_q <= search_way;
      share_entry_q <= '0;
      for (int e = 0; e < MISS_ENTRIES; e++) begin
        if (search_match[e]) begin
          share_entry_q <= MISS_ID_W'(e);
        end
      end
    end
  end

  always_ff @(posedge t2_clk) begin
    if (rst | r1_load) begin
      slot_done <= '0;
      claimed <= '0;
      step <= '0;
    end else if (step_decide & step_done) begin
      slot_done <= slot_done | step_hot;
      step <= (32'(step) == LOOKUPS - 1) ? '0 : step + 1'b1;
      if (step_alloc) begin
        claimed[step_entry] <= 1'b1;
      end
    end
  end

  always_ff @(posedge t2_clk) begin
    if (r1_load) begin
      result_alloc <= '0;
      result_wait <= '0;
    end else if (step_decide & step_done) begin
      result_way[step] <= step_way;
      result_alloc[step] <= step_alloc;
      result_wait[step] <= step_wait;
      result_entry[step] <= step_entry;
    end
  end

  // T2: leave when every slot is placed and the FIFO register is free
  assign t2_commit = r1_valid & (r1_all_hit | (&slot_done)) & (~fent_valid | fent_ready);

  always_comb begin
    for (int k = 0; k < LOOKUPS; k++) begin
      commit_alloc[k] = t2_commit & ~r1_all_hit & result_alloc[k];
      touch_valid[k] = t2_commit & group.slot_valid[k];
      commit_way[k] = r1_all_hit ? r1_hit_way[k] : result_way[k];
    end
  end

  // wait for busy entries at the group's ways and for its own misses
  assign inflight_set = group.set;
  assign inflight_way = commit_way;

  always_comb begin
    group_wait = '0;
    for (int k = 0; k < LOOKUPS; k++) begin
      if (group.slot_valid[k]) begin
        group_wait = group_wait | inflight_match[k];
      end
      if (~r1_all_hit & result_wait[k]) begin
        group_wait[result_entry[k]] = 1'b1;
      end
    end
  end

  // gather the locators of the texels whose lines are in this group
  always_comb begin
    for (int t = 0; t < TEXELS; t++) begin
      gather_mask[t] = 1'b0;
      gather_loc[t].offset = group.texel_offset[t];
      gather_loc[t].set = '0;
      gather_loc[t].way = '0;
      for (int k = 0; k < LOOKUPS; k++) begin
        if (r1_texel_slot[t][k]) begin
          gather_mask[t] = 1'b1;
          gather_loc[t].set = gather_loc[t].set | group.set[k];
          gather_loc[t].way = gather_loc[t].way | commit_way[k];
        end
      end
    end
  end

  always_ff @(posedge t2_clk) begin
    if (rst) begin
      fent_valid <= 1'b0;
      fent_open <= 1'b0;
    end else begin
      fent_valid <= (fent_valid & ~fent_ready) | (t2_commit & group.last) | part_emit;
      fent_open <= t2_commit ? ~group.last : (fent_open & ~part_emit);
    end
  end

  always_ff @(posedge fent_clk) begin
    for (int t = 0; t < TEXELS; t++) begin
      if (gather_mask[t]) begin
        fent.loc[t] <= gather_loc[t];
      end
    end
    fent.texel_mask <= (fent_open ? fent.texel_mask : '0) | gather_mask;
    fent.wait_mask <= (fent_open ? fent.wait_mask : '0) | group_wait;
    fent.last <= group.last;
    if (~fent_open) begin
      fent.epoch <= current_epoch;
    end
  end

  assign count_start = t2_commit & ~fent_open;

  // Register what a leaving group changes in the flop arrays, so the
  // commit does not fan out into them in the same clock. A group placing
  // misses reads the arrays only after these have landed.
  always_ff @(posedge clk) begin
    if (rst) begin
      retire_touch <= '0;
      retire_alloc <= '0;
    end else begin
      retire_touch <= touch_valid;
      retire_alloc <= commit_alloc;
    end
  end

  always_ff @(posedge fent_clk) begin
    retire_set <= group.set;
    retire_way <= commit_way;
  end

  // in-use epochs and PLRU
  kloof_tags_epoch #(.LOOKUPS(LOOKUPS)) u_epoch (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .mark_valid     (touch_valid),
    .mark_set       (group.set),
    .mark_way       (commit_way),
    .count_start    (count_start),
    .rel_valid      (rel_valid),
    .rel_epoch      (rel_epoch),
    .query_set      (step_set),
    .query_held     (step_held),
    .ctl_invalidate (ctl_invalidate),
    .current        (current_epoch)
  );

  kloof_plru #(.LOOKUPS(LOOKUPS)) u_plru (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .read_set    (group.set),
    .read_state  (plru_state),
    .touch_valid (retire_touch),
    .touch_set   (retire_set),
    .touch_way   (retire_way)
  );

  // miss table allocation
  assign alloc_valid = commit_alloc;
  assign alloc_id = result_entry;
  assign alloc_line = group.line;
  assign alloc_set = group.set;
  assign alloc_way = result_way;
  assign alloc_layout = group.layout;

  // Valid from allocation. Invalidate clears one clock after its pulse,
  // from a local flop that drives the wide clear.
  always_ff @(posedge clk) begin
    if (rst) begin
      valid_clear <= 1'b0;
    end else begin
      valid_clear <= ctl_invalidate;
    end
  end

  always_ff @(posedge valid_clk) begin
    if (rst | valid_clear) begin
      line_valid <= '0;
    end else begin
      for (int k = 0; k < LOOKUPS; k++) begin
        if (retire_alloc[k]) begin
          line_valid[retire_set[k]][retire_way[k]] <= 1'b1;
        end
      end
    end
  end

  // Row writes, one set per clock. Each changed set is written once, from
  // the row the group read with all of its new ways put in.
  always_comb begin
    write_hot = '0;
    for (int k = LOOKUPS - 1; k >= 0; k--) begin
      if (write_pending[k]) begin
        write_hot = '0;
        write_hot[k] = 1'b1;
      end
    end
  end

  always_comb begin
    write_set = '0;
    write_row = '0;
    for (int k = 0; k < LOOKUPS; k++) begin
      if (write_hot[k]) begin
        write_set = write_slot_set[k];
        write_row = r1_row[k];
      end
    end
    for (int k = 0; k < LOOKUPS; k++) begin
      write_same[k] = write_slot_set[k] == write_set;
      for (int a = 0; a < WAYS; a++) begin
        if (write_pending[k] & write_same[k] & (result_way[k] == WAY_W'(a))) begin
          write_row[32*a +: 32] = write_slot_tag[k];
        end
      end
    end
  end

  always_ff @(posedge t2_clk) begin
    if (rst) begin
      write_pending <= '0;
    end else if (t2_commit) begin
      write_pending <= commit_alloc;
    end else if (write_load) begin
      write_pending <= write_pending & ~write_same;
    end
  end

  always_ff @(posedge fent_clk) begin
    write_slot_set <= group.set;
    for (int k = 0; k < LOOKUPS; k++) begin
      write_slot_tag[k] <= {group.layout, group.line[k][LINE_W-1:6]};
    end
  end

  // counters and idle
  always_comb begin
    hits_now = '0;
    misses_now = '0;
    for (int k = 0; k < LOOKUPS; k++) begin
      if (group.slot_valid[k]) begin
        if (|r1_hit[k]) begin
          hits_now = hits_now + 1'b1;
        end else begin
          misses_now = misses_now + 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      hit_inc <= '0;
      miss_inc <= '0;
    end else begin
      hit_inc <= t2_commit ? hits_now : '0;
      miss_inc <= t2_commit ? misses_now : '0;
    end
  end

  assign tags_idle = (queue_count == '0) & ~(|retire_touch) & ~valid_clear & ~fent_valid & ~fent_open & ~(|write_pending) & ~t0_write;

endmodule
