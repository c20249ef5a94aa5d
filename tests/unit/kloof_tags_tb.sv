// Tag, miss and latency FIFO unit test

module kloof_tags_tb;
  import kloof_pkg::*;

  parameter int LOOKUPS = 4;
  localparam int CLOCKS_MAX = 200000;

  typedef struct packed {
    logic [4:0]              lines;
    logic [1:0]              layout;
    logic [15:0][LINE_W-1:0] line;
    logic [15:0][3:0]        texel_line;
    logic [15:0][3:0]        texel_offset;
  } quad_t;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #1 clk = ~clk;

  // A3 side
  logic                               grp_valid;
  logic                               grp_ready;
  logic [LOOKUPS-1:0]                 grp_slot_valid;
  logic [LOOKUPS-1:0][LINE_W-1:0]     grp_line;
  logic [LOOKUPS-1:0][SET_W-1:0]      grp_set;
  logic [1:0]                         grp_layout;
  logic                               grp_first;
  logic                               grp_last;
  logic [3:0]                         grp_index;
  logic [TEXELS-1:0][3:0]             quad_texel_line;
  logic [TEXELS-1:0][OFFSET_W-1:0]    quad_texel_offset;

  // tags to FIFO to data store
  logic                               fent_valid;
  logic                               fent_ready;
  fifo_entry_t                        fent;
  logic                               hent_valid;
  logic                               hent_ready;
  fifo_entry_t                        hent;
  logic                               rel_valid;
  logic                               rel_epoch;

  // tags to miss unit
  logic [LOOKUPS-1:0][SET_W-1:0]      inflight_set;
  logic [LOOKUPS-1:0][WAY_W-1:0]      inflight_way;
  logic [LOOKUPS-1:0][MISS_ENTRIES-1:0] inflight_match;
  logic [LINE_W-1:0]                  search_line;
  logic [1:0]                         search_layout;
  logic [MISS_ENTRIES-1:0]            search_match;
  logic [WAY_W-1:0]                   search_way;
  logic [MISS_ENTRIES-1:0]            offer_exclude;
  logic                               offer_valid;
  logic [MISS_ID_W-1:0]               offer_id;
  logic [LOOKUPS-1:0]                 alloc_valid;
  logic [LOOKUPS-1:0][MISS_ID_W-1:0]  alloc_id;
  logic [LOOKUPS-1:0][LINE_W-1:0]     alloc_line;
  logic [LOOKUPS-1:0][SET_W-1:0]      alloc_set;
  logic [LOOKUPS-1:0][WAY_W-1:0]      alloc_way;
  logic [1:0]                         alloc_layout;

  // miss unit ports
  logic                               l2_req_valid;
  logic                               l2_req_ready;
  logic [LINE_W-1:0]                  l2_req_line;
  logic [MISS_ID_W-1:0]               l2_req_id;
  logic                               l2_fill_valid;
  logic [MISS_ID_W-1:0]               l2_fill_id;
  logic                               l2_fill_beat;
  logic [255:0]                       l2_fill_data;
  logic                               l2_fill_credit;
  logic [MISS_ENTRIES-1:0]            miss_busy;
  logic                               fill_wr_valid;
  logic [SET_W-1:0]                   fill_wr_set;
  logic [WAY_W-1:0]                   fill_wr_way;
  logic                               fill_wr_beat;
  logic [255:0]                       fill_wr_data;

  // core control
  logic                               ctl_invalidate;
  logic                               ctl_clear_error;
  logic [2:0]                         hit_inc;
  logic [2:0]                         miss_inc;
  logic                               fill_error;
  logic                               tags_idle;
  logic                               miss_idle;
  logic                               fifo_idle;

  kloof_tags #(.LOOKUPS(LOOKUPS)) u_tags (
    .clk               (clk),
    .rst               (rst),
    .scan_en           (1'b0),
    .grp_valid         (grp_valid),
    .grp_ready         (grp_ready),
    .grp_slot_valid    (grp_slot_valid),
    .grp_line          (grp_line),
    .grp_set           (grp_set),
    .grp_layout        (grp_layout),
    .grp_first         (grp_first),
    .grp_last          (grp_last),
    .grp_index         (grp_index),
    .quad_texel_line   (quad_texel_line),
    .quad_texel_offset (quad_texel_offset),
    .fent_valid        (fent_valid),
    .fent_ready        (fent_ready),
    .fent              (fent),
    .rel_valid         (rel_valid),
    .rel_epoch         (rel_epoch),
    .inflight_set      (inflight_set),
    .inflight_way      (inflight_way),
    .inflight_match    (inflight_match),
    .search_line       (search_line),
    .search_layout     (search_layout),
    .search_match      (search_match),
    .search_way        (search_way),
    .offer_exclude     (offer_exclude),
    .offer_valid       (offer_valid),
    .offer_id          (offer_id),
    .alloc_valid       (alloc_valid),
    .alloc_id          (alloc_id),
    .alloc_line        (alloc_line),
    .alloc_set         (alloc_set),
    .alloc_way         (alloc_way),
    .alloc_layout      (alloc_layout),
    .ctl_invalidate    (ctl_invalidate),
    .hit_inc           (hit_inc),
    .miss_inc          (miss_inc),
    .tags_idle         (tags_idle)
  );

  kloof_miss #(.LOOKUPS(LOOKUPS)) u_miss (
    .clk               (clk),
    .rst               (rst),
    .scan_en           (1'b0),
    .inflight_set      (inflight_set),
    .inflight_way      (inflight_way),
    .inflight_match    (inflight_match),
    .search_line       (search_line),
    .search_layout     (search_layout),
    .search_match      (search_match),
    .search_way        (search_way),
    .offer_exclude     (offer_exclude),
    .offer_valid       (offer_valid),
    .offer_id          (offer_id),
    .alloc_valid       (alloc_valid),
    .alloc_id          (alloc_id),
    .alloc_line        (alloc_line),
    .alloc_set         (alloc_set),
    .alloc_way         (alloc_way),
    .alloc_layout      (alloc_layout),
    .l2_req_valid      (l2_req_valid),
    .l2_req_ready      (l2_req_ready),
    .l2_req_line       (l2_req_line),
    .l2_req_id         (l2_req_id),
    .l2_fill_valid     (l2_fill_valid),
    .l2_fill_id        (l2_fill_id),
    .l2_fill_beat      (l2_fill_beat),
    .l2_fill_data      (l2_fill_data),
    .l2_fill_credit    (l2_fill_credit),
    .miss_busy         (miss_busy),
    .fill_wr_valid     (fill_wr_valid),
    .fill_wr_set       (fill_wr_set),
    .fill_wr_way       (fill_wr_way),
    .fill_wr_beat      (fill_wr_beat),
    .fill_wr_data      (fill_wr_data),
    .ctl_clear_error   (ctl_clear_error),
    .fill_error        (fill_error),
    .miss_idle         (miss_idle)
  );

  kloof_lfifo u_lfifo (
    .clk               (clk),
    .rst               (rst),
    .scan_en           (1'b0),
    .fent_valid        (fent_valid),
    .fent_ready        (fent_ready),
    .fent              (fent),
    .hent_valid        (hent_valid),
    .hent_ready        (hent_ready),
    .hent              (hent),
    .fifo_idle         (fifo_idle)
  );

  // bookkeeping
  int unsigned cycle = 0;
  int unsigned errors = 0;
  int unsigned hits = 0;
  int unsigned misses = 0;
  int unsigned requests = 0;
  int unsigned quads_done = 0;
  int unsigned parts = 0;
  int unsigned line_requests [logic [LINE_W-1:0]];

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  task automatic fail(input string what);
    $display("error at clock %0d: %s", cycle, what);
    errors++;
  endtask

  // texel contents of memory
  function automatic logic [31:0] memory(input logic [LINE_W-1:0] line, input int offset);
    return line[31:0] * 32'd2654435761 + 32'(offset) * 32'd40503 + {28'd0, line[35:32]} * 32'd7919;
  endfunction

  // a random line of the given set
  function automatic logic [LINE_W-1:0] line_in_set(input int set, input logic [1:0] layout);
    logic [LINE_W-1:0] line;
    do begin
      line = {$urandom, $urandom};
    end while (line_set(line, layout) != SET_W'(set));
    return line;
  endfunction

  // a quad over the given lines, each line taking the texel of its number first
  function automatic quad_t make_quad(input logic [15:0][LINE_W-1:0] lines, input int count,
                                      input logic [1:0] layout);
    quad_t quad;
    quad = '0;
    quad.lines = 5'(count);
    quad.layout = layout;
    quad.line = lines;
    for (int t = 0; t < TEXELS; t++) begin
      quad.texel_line[t] = (t < count) ? 4'(t) : 4'($urandom % count);
      quad.texel_offset[t] = 4'($urandom);
    end
    return quad;
  endfunction

  // ---------------------------------------------------------------- groups

  quad_t       send_queue [$];
  quad_t       expect_queue [$];
  int unsigned accept_clock [$];
  quad_t       current;
  logic        current_valid = 1'b0;
  int          current_group;
  int          send_gap = 0;

  always @(posedge clk) begin
    if (rst) begin
      grp_valid <= 1'b0;
      current_valid = 1'b0;
    end else if (!grp_valid || grp_ready) begin
      if (grp_valid && grp_first) begin
        accept_clock.push_back(cycle);
      end
      if (!current_valid && send_queue.size() != 0 && ($urandom % 100) >= send_gap) begin
        current = send_queue.pop_front();
        current_valid = 1'b1;
        current_group = 0;
        expect_queue.push_back(current);
      end
      if (current_valid) begin
        grp_valid <= 1'b1;
        grp_layout <= current.layout;
        grp_first <= current_group == 0;
        grp_last <= (current_group + 1) * LOOKUPS >= current.lines;
        grp_index <= 4'(current_group * LOOKUPS);
        quad_texel_line <= current.texel_line;
        quad_texel_offset <= current.texel_offset;
        for (int k = 0; k < LOOKUPS; k++) begin
          int n;
          n = current_group * LOOKUPS + k;
          grp_slot_valid[k] <= n < current.lines;
          grp_line[k] <= (n < current.lines) ? current.line[n] : '0;
          grp_set[k] <= (n < current.lines) ? line_set(current.line[n], current.layout) : '0;
        end
        current_group++;
        if (current_group * LOOKUPS >= current.lines) begin
          current_valid = 1'b0;
        end
      end else begin
        grp_valid <= 1'b0;
      end
    end
  end

  always @(posedge clk) begin
    if (!rst) begin
      hits += hit_inc;
      misses += miss_inc;
    end
  end

  // ------------------------------------------------------------ data store

  logic [31:0]  store [SETS][WAYS][TEXELS];
  logic [15:0]  served = '0;
  int           d0_stall = 0;
  logic         d0_hold = 1'b0;
  logic         d0_go;
  int unsigned  last_latency = 0;

  always @(posedge clk) begin
    if (fill_wr_valid) begin
      for (int j = 0; j < 8; j++) begin
        store[fill_wr_set][fill_wr_way][8 * fill_wr_beat + j] = fill_wr_data[32 * j +: 32];
      end
    end
  end

  always @(negedge clk) begin
    d0_go = !d0_hold && ($urandom % 100) >= d0_stall;
  end

  assign hent_ready = hent_valid && ((hent.wait_mask & miss_busy) == '0) && d0_go;

  always @(posedge clk) begin
    if (rst) begin
      rel_valid <= 1'b0;
      served = '0;
    end else begin
      rel_valid <= hent_valid && hent_ready;
      rel_epoch <= hent.epoch;
      if (hent_valid && hent_ready) begin
        check_entry(hent);
      end
    end
  end

  task automatic check_entry(input fifo_entry_t entry);
    quad_t quad;
    if (expect_queue.size() == 0) begin
      fail("entry with no quad outstanding");
      return;
    end
    quad = expect_queue[0];
    if (!entry.last) begin
      parts++;
    end
    for (int t = 0; t < TEXELS; t++) begin
      if (entry.texel_mask[t]) begin
        logic [LINE_W-1:0] line;
        logic [31:0]       want;
        logic [31:0]       got;
        line = quad.line[quad.texel_line[t]];
        want = memory(line, int'(quad.texel_offset[t]));
        got = store[entry.loc[t].set][entry.loc[t].way][entry.loc[t].offset];
        if (served[t]) begin
          fail($sformatf("texel %0d served twice", t));
        end
        if (entry.loc[t].offset != quad.texel_offset[t]) begin
          fail($sformatf("texel %0d has offset %0d", t, entry.loc[t].offset));
        end
        if (entry.loc[t].set != line_set(line, quad.layout)) begin
          fail($sformatf("texel %0d in set %0d", t, entry.loc[t].set));
        end
        if (got !== want) begin
          fail($sformatf("texel %0d of line %h reads %h, not %h", t, line, got, want));
        end
      end
    end
    served = served | entry.texel_mask;
    if (entry.last) begin
      if (served != 16'hffff) begin
        fail($sformatf("quad ends with texels %h", served));
      end
      served = '0;
      void'(expect_queue.pop_front());
      last_latency = cycle - accept_clock.pop_front();
      quads_done++;
    end
  endtask

  // ------------------------------------------------------------ L2 side

  int                 credits = 4;
  logic               rst_before = 1'b1;

  always @(posedge clk) begin
    rst_before <= rst;
  end
  logic [LINE_W-1:0]  out_line [MISS_ENTRIES];
  logic [1:0]         pending [MISS_ENTRIES];
  int unsigned        due [MISS_ENTRIES][2];
  logic               outstanding [MISS_ENTRIES];
  logic [LINE_W-1:0]  held_line = '0;
  logic               hold = 1'b0;
  int                 l2_delay = 20;
  int                 ready_rate = 70;
  logic               manual = 1'b0;
  logic [MISS_ID_W-1:0] manual_id;
  logic               manual_beat;
  logic [LINE_W-1:0]  manual_line;

  task automatic send_beat(input logic [MISS_ID_W-1:0] id, input logic beat, input logic [LINE_W-1:0] line);
    l2_fill_valid <= 1'b1;
    l2_fill_id <= id;
    l2_fill_beat <= beat;
    for (int j = 0; j < 8; j++) begin
      l2_fill_data[32 * j +: 32] <= memory(line, 8 * int'(beat) + j);
    end
    credits--;
  endtask

  always @(posedge clk) begin
    if (rst) begin
      credits = 4;
      l2_fill_valid <= 1'b0;
      l2_req_ready <= 1'b0;
      for (int i = 0; i < MISS_ENTRIES; i++) begin
        outstanding[i] = 1'b0;
        pending[i] = 2'b00;
      end
      if (l2_fill_credit && rst_before) begin
        fail("credit during reset");
      end
    end else begin
      logic sent;
      sent = 1'b0;
      if (l2_fill_credit) begin
        credits++;
        if (credits > 4) begin
          fail("more than four credits");
        end
      end
      if (l2_req_valid && l2_req_ready) begin
        if (outstanding[l2_req_id]) begin
          fail($sformatf("identifier %0d requested twice", l2_req_id));
        end
        outstanding[l2_req_id] = 1'b1;
        out_line[l2_req_id] = l2_req_line;
        pending[l2_req_id] = 2'b11;
        due[l2_req_id][0] = cycle + 2 + $urandom % l2_delay;
        due[l2_req_id][1] = cycle + 2 + $urandom % l2_delay;
        requests++;
        if (line_requests.exists(l2_req_line)) begin
          line_requests[l2_req_line]++;
        end else begin
          line_requests[l2_req_line] = 1;
        end
      end
      l2_fill_valid <= 1'b0;
      if (manual && credits > 0) begin
        send_beat(manual_id, manual_beat, manual_line);
        if (outstanding[manual_id]) begin
          pending[manual_id][manual_beat] = 1'b0;
          if (pending[manual_id] == 2'b00) begin
            outstanding[manual_id] = 1'b0;
          end
        end
        manual = 1'b0;
        sent = 1'b1;
      end
      for (int n = 0; n < 2 * MISS_ENTRIES && !sent && credits > 0; n++) begin
        int i;
        int b;
        i = (n / 2 + int'(cycle)) % MISS_ENTRIES;
        b = (n + int'(cycle / 3)) % 2;
        if (outstanding[i] && pending[i][b] && due[i][b] <= cycle && !(hold && out_line[i] == held_line)) begin
          send_beat(MISS_ID_W'(i), b[0], out_line[i]);
          pending[i][b] = 1'b0;
          if (pending[i] == 2'b00) begin
            outstanding[i] = 1'b0;
          end
          sent = 1'b1;
        end
      end
      l2_req_ready <= ($urandom % 100) < ready_rate;
    end
  end

  // ------------------------------------------------------------ scenarios

  task automatic settle(input int limit);
    int n;
    n = 0;
    while (n < limit && !(send_queue.size() == 0 && !current_valid && !grp_valid
                          && expect_queue.size() == 0 && tags_idle && miss_idle && fifo_idle)) begin
      @(posedge clk);
      n++;
    end
    repeat (12) @(posedge clk);
    if (n >= limit) begin
      fail($sformatf("not idle after %0d clocks: %0d quads outstanding", limit, expect_queue.size()));
    end
  endtask

  task automatic expect_counts(input string name, input int unsigned hit_want, input int unsigned miss_want);
    if (hits != hit_want || misses != miss_want) begin
      fail($sformatf("%s: %0d hits and %0d misses, not %0d and %0d", name, hits, misses, hit_want, miss_want));
    end
    hits = 0;
    misses = 0;
  endtask

  logic [15:0][LINE_W-1:0] lines;
  quad_t                   quad;
  logic [LINE_W-1:0]       shared_line;
  int unsigned             requests_before;
  int unsigned             done_before;
  int unsigned             clock_before;
  int                      full_set;

  initial begin
    ctl_invalidate = 1'b0;
    ctl_clear_error = 1'b0;
    repeat (6) @(posedge clk);
    rst = 1'b0;
    repeat (3) @(posedge clk);

    $display("hits and misses");
    for (int i = 0; i < 4; i++) begin
      lines[i] = line_in_set(8 + i, LAYOUT_LINEAR);
    end
    quad = make_quad(lines, 4, LAYOUT_LINEAR);
    send_queue.push_back(quad);
    settle(2000);
    expect_counts("first pass", 0, 4);
    send_queue.push_back(quad);
    settle(2000);
    expect_counts("second pass", 4, 0);

    $display("two misses to one line, and one line in two layouts");
    shared_line = line_in_set(20, LAYOUT_TILED);
    requests_before = requests;
    lines[0] = shared_line;
    lines[1] = line_in_set(21, LAYOUT_TILED);
    send_queue.push_back(make_quad(lines, 2, LAYOUT_TILED));
    lines[1] = line_in_set(22, LAYOUT_TILED);
    send_queue.push_back(make_quad(lines, 2, LAYOUT_TILED));
    send_queue.push_back(make_quad(lines, 1, LAYOUT_MORTON));
    settle(2000);
    expect_counts("merge", 1, 4);
    if (line_requests[shared_line] != 2 || requests - requests_before != 4) begin
      fail($sformatf("shared line requested %0d times, %0d requests", line_requests[shared_line],
                     requests - requests_before));
    end

    $display("hits at one quad per clock");
    for (int i = 0; i < 16; i++) begin
      lines[i] = line_in_set(i * 4, LAYOUT_LINEAR);
    end
    send_queue.push_back(make_quad(lines, 16, LAYOUT_LINEAR));
    settle(2000);
    expect_counts("warm", 0, 16);
    l2_delay = 20;
    for (int q = 0; q < 100; q++) begin
      logic [15:0][LINE_W-1:0] some;
      for (int k = 0; k < LOOKUPS; k++) begin
        some[k] = lines[(q + k * 3) % 16];
      end
      send_queue.push_back(make_quad(some, LOOKUPS, LAYOUT_LINEAR));
    end
    done_before = quads_done;
    wait (quads_done == done_before + 1);
    clock_before = cycle;
    if (last_latency != 6) begin
      fail($sformatf("hit took %0d clocks from T0 to D0", last_latency));
    end
    wait (quads_done == done_before + 100);
    if (cycle - clock_before != 99) begin
      fail($sformatf("99 hits took %0d clocks", cycle - clock_before));
    end
    settle(2000);
    expect_counts("stream", 100 * LOOKUPS, 0);

    $display("full set behind a long miss, with a part");
    full_set = 33;
    hold = 1'b1;
    held_line = line_in_set(40, LAYOUT_LINEAR);
    lines[0] = held_line;
    send_queue.push_back(make_quad(lines, 1, LAYOUT_LINEAR));
    for (int i = 0; i < 8; i++) begin
      lines[0] = line_in_set(full_set, LAYOUT_LINEAR);
      send_queue.push_back(make_quad(lines, 1, LAYOUT_LINEAR));
    end
    for (int i = 0; i < 4; i++) begin
      lines[i] = line_in_set(48 + i, LAYOUT_LINEAR);
    end
    lines[4] = line_in_set(full_set, LAYOUT_LINEAR);
    send_queue.push_back(make_quad(lines, 5, LAYOUT_LINEAR));
    lines[0] = line_in_set(full_set, LAYOUT_LINEAR);
    send_queue.push_back(make_quad(lines, 1, LAYOUT_LINEAR));
    repeat (400) @(posedge clk);
    if (quads_done != done_before + 100 || tags_idle) begin
      fail("quads passed the held fill");
    end
    parts = 0;
    hold = 1'b0;
    settle(4000);
    expect_counts("full set", 0, 15);
    if (parts == 0) begin
      fail("no part written for the waiting group");
    end

    $display("stray and repeated beats");
    manual_id = 4'd5;
    manual_beat = 1'b1;
    manual_line = '0;
    manual = 1'b1;
    repeat (20) @(posedge clk);
    if (!fill_error || credits != 4) begin
      fail($sformatf("stray beat: error %0d, %0d credits", fill_error, credits));
    end
    @(negedge clk);
    ctl_clear_error = 1'b1;
    @(negedge clk);
    ctl_clear_error = 1'b0;
    @(posedge clk);
    if (fill_error) begin
      fail("error not cleared");
    end
    hold = 1'b1;
    held_line = line_in_set(3, LAYOUT_LINEAR);
    lines[0] = held_line;
    send_queue.push_back(make_quad(lines, 1, LAYOUT_LINEAR));
    wait (l2_req_valid && l2_req_ready && l2_req_line == held_line);
    manual_id = l2_req_id;
    @(posedge clk);
    manual_beat = 1'b0;
    manual_line = held_line;
    manual = 1'b1;
    wait (!manual);
    @(posedge clk);
    manual = 1'b1;
    wait (!manual);
    repeat (20) @(posedge clk);
    if (!fill_error || quads_done != done_before + 111) begin
      fail("repeated beat not dropped");
    end
    hold = 1'b0;
    settle(2000);
    expect_counts("beats", 0, 1);
    if (credits != 4) begin
      fail($sformatf("%0d credits after the beats", credits));
    end

    $display("invalidate");
    @(negedge clk);
    ctl_invalidate = 1'b1;
    @(negedge clk);
    ctl_invalidate = 1'b0;
    send_queue.push_back(quad);
    settle(2000);
    expect_counts("after invalidate", 0, 4);

    $display("random traffic");
    d0_stall = 30;
    l2_delay = 60;
    ready_rate = 60;
    send_gap = 30;
    begin
      // twelve lines a set in two sets a layout, so sets overflow and wait
      logic [LINE_W-1:0] pool [3][24];
      for (int layout = 0; layout < 3; layout++) begin
        for (int i = 0; i < 24; i++) begin
          pool[layout][i] = line_in_set(10 + 2 * layout + i % 2, 2'(layout));
        end
      end
      for (int q = 0; q < 400; q++) begin
        int count;
        int first;
        int layout;
        count = 1 + $urandom % ((q % 5 == 0) ? 16 : 5);
        layout = $urandom % 3;
        first = $urandom % 24;
        for (int k = 0; k < count; k++) begin
          lines[k] = pool[layout][(first + k * 5) % 24];
        end
        send_queue.push_back(make_quad(lines, count, 2'(layout)));
      end
    end
    settle(40000);
    if (hits + misses == 0 || credits != 4) begin
      fail($sformatf("random: %0d hits, %0d misses, %0d credits", hits, misses, credits));
    end
    $display("random: %0d hits, %0d misses, %0d parts", hits, misses, parts);

    $display("core reset in mid-traffic");
    for (int q = 0; q < 200; q++) begin
      for (int k = 0; k < 4; k++) begin
        lines[k] = line_in_set($urandom % 64, LAYOUT_TILED);
      end
      send_queue.push_back(make_quad(lines, 4, LAYOUT_TILED));
    end
    repeat (300) @(posedge clk);
    @(negedge clk);
    rst = 1'b1;
    send_queue.delete();
    repeat (2) @(posedge clk);
    manual_id = 4'd2;
    manual_beat = 1'b0;
    manual_line = '0;
    l2_fill_valid = 1'b1;
    l2_fill_id = 4'd2;
    repeat (6) @(posedge clk);
    @(negedge clk);
    expect_queue.delete();
    accept_clock.delete();
    rst = 1'b0;
    for (int q = 0; q < 50; q++) begin
      for (int k = 0; k < 4; k++) begin
        lines[k] = line_in_set($urandom % 64, LAYOUT_LINEAR);
      end
      send_queue.push_back(make_quad(lines, 4, LAYOUT_LINEAR));
    end
    settle(10000);
    if (fill_error || credits != 4) begin
      fail($sformatf("after reset: error %0d, %0d credits", fill_error, credits));
    end

    if (errors == 0) begin
      $display("tags: %0d quads, %0d requests in %0d clocks, 1 passed, 0 failed", quads_done, requests, cycle);
    end else begin
      $display("tags: %0d errors, 0 passed, 1 failed", errors);
    end
    $finish;
  end

  initial begin
    repeat (CLOCKS_MAX) @(posedge clk);
    $display("tags: watchdog, %0d quads outstanding, 0 passed, 1 failed", expect_queue.size());
    $finish;
  end

endmodule
