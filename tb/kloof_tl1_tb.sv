// Kloof-TL1 top-level testbench

package kloof_tl1_tb_pkg;

  // layout codes
  localparam logic [1:0] LINEAR = 2'd0;
  localparam logic [1:0] TILED = 2'd1;
  localparam logic [1:0] MORTON = 2'd2;
  localparam logic [1:0] LINEAR_ALT = 2'd3;

  typedef struct packed {
    logic [63:0] desc;
    logic [59:0] v;
    logic [59:0] u;
  } quad_t;

  // distinct {layout, line} pairs in first-texel order
  typedef struct packed {
    logic [4:0]        count;
    logic [15:0][37:0] key;
  } line_list_t;

  function automatic logic [1:0] layout_of(logic [63:0] desc);
    return desc[51:50] == LINEAR_ALT ? LINEAR : desc[51:50];
  endfunction

  function automatic logic [25:0] interleave(logic [12:0] x, logic [12:0] y);
    /* verilator no_inline_task */
    logic [25:0] result;
    for (int i = 0; i < 13; i++) begin
      result[2*i] = x[i];
      result[2*i+1] = y[i];
    end
    return result;
  endfunction

  // line address in bits 39:4, texel offset in bits 3:0
  function automatic logic [39:0] texel_place(logic [63:0] desc, logic [14:0] u, logic [14:0] v);
    /* verilator no_inline_task */
    logic [35:0] base;
    logic [35:0] pitch;
    logic [35:0] line;
    logic [3:0]  offset;
    base = desc[35:0];
    pitch = 36'(desc[49:36]);
    case (layout_of(desc))
      TILED: begin
        line = base + 36'(v[14:2]) * pitch + 36'(u[14:2]);
        offset = {v[1:0], u[1:0]};
      end
      MORTON: begin
        line = base + 36'(interleave(u[14:2], v[14:2]));
        offset = {v[1], u[1], v[0], u[0]};
      end
      default: begin
        line = base + 36'(v) * pitch + 36'(u[14:4]);
        offset = u[3:0];
      end
    endcase
    return {line, offset};
  endfunction

  function automatic logic [5:0] set_of(logic [1:0] layout, logic [35:0] line);
    /* verilator no_inline_task */
    logic [2:0] fold;
    fold = 3'd0;
    for (int i = 0; i < 10; i++)
      fold ^= line[6 + 3*i +: 3];
    if (layout == MORTON)
      return {{line[5], line[3], line[1]} ^ fold ^ {layout, 1'b0}, line[4], line[2], line[0]};
    return {line[5:3] ^ fold ^ {layout, 1'b0}, line[2:0]};
  endfunction

  // Texel memory: the value depends on line and offset only, so every
  // layout sees the same memory.
  function automatic logic [31:0] texel_value(logic [35:0] line, logic [3:0] offset);
    /* verilator no_inline_task */
    logic [63:0] mixed;
    mixed = {24'd0, line, offset};
    mixed = mixed * 64'h9E3779B97F4A7C15;
    mixed = mixed ^ (mixed >> 29);
    mixed = mixed * 64'hBF58476D1CE4E5B9;
    return mixed[63:32] ^ mixed[31:0];
  endfunction

  function automatic logic [14:0] corner_u(quad_t quad, int texel);
    /* verilator no_inline_task */
    return quad.u[15*(texel/4) +: 15] + 15'(texel % 2);
  endfunction

  function automatic logic [14:0] corner_v(quad_t quad, int texel);
    /* verilator no_inline_task */
    return quad.v[15*(texel/4) +: 15] + 15'((texel / 2) % 2);
  endfunction

  function automatic logic [511:0] quad_texels(quad_t quad);
    /* verilator no_inline_task */
    logic [511:0] data;
    logic [39:0]  place;
    for (int t = 0; t < 16; t++) begin
      place = texel_place(quad.desc, corner_u(quad, t), corner_v(quad, t));
      data[32*t +: 32] = texel_value(place[39:4], place[3:0]);
    end
    return data;
  endfunction

  function automatic line_list_t quad_lines(quad_t quad);
    /* verilator no_inline_task */
    line_list_t  list;
    logic [39:0] place;
    logic [37:0] key;
    bit          found;
    list = '0;
    for (int t = 0; t < 16; t++) begin
      place = texel_place(quad.desc, corner_u(quad, t), corner_v(quad, t));
      key = {layout_of(quad.desc), place[39:4]};
      found = 1'b0;
      for (int i = 0; i < 16; i++)
        if (i < int'(list.count) && list.key[i] == key)
          found = 1'b1;
      if (!found) begin
        list.key[list.count] = key;
        list.count = list.count + 5'd1;
      end
    end
    return list;
  endfunction

  // Bank reads a quad needs: different lines in one bank always use
  // different rows, so this is the largest number of lines in one bank.
  function automatic int quad_passes(quad_t quad);
    /* verilator no_inline_task */
    line_list_t  list;
    logic [15:0] users [16];
    logic [39:0] place;
    logic [37:0] key;
    logic [5:0]  set;
    logic [3:0]  bank;
    int          passes;
    list = quad_lines(quad);
    for (int b = 0; b < 16; b++)
      users[b] = '0;
    for (int t = 0; t < 16; t++) begin
      place = texel_place(quad.desc, corner_u(quad, t), corner_v(quad, t));
      key = {layout_of(quad.desc), place[39:4]};
      set = set_of(key[37:36], key[35:0]);
      bank = {set[0], 3'(place[3:1] + {set[2:1], 1'b0})};
      for (int i = 0; i < 16; i++)
        if (i < int'(list.count) && list.key[i] == key)
          users[bank][i] = 1'b1;
    end
    passes = 0;
    for (int b = 0; b < 16; b++)
      if ($countones(users[b]) > passes)
        passes = $countones(users[b]);
    return passes;
  endfunction

  function automatic int quad_groups(quad_t quad);
    /* verilator no_inline_task */
    line_list_t list;
    list = quad_lines(quad);
    return (int'(list.count) + 3) / 4;
  endfunction

  // bit t set when texel t is the first texel of its line
  function automatic logic [15:0] first_texels(quad_t quad);
    /* verilator no_inline_task */
    logic [35:0] line [16];
    logic [39:0] place;
    logic [15:0] first;
    for (int t = 0; t < 16; t++) begin
      place = texel_place(quad.desc, corner_u(quad, t), corner_v(quad, t));
      line[t] = place[39:4];
      first[t] = 1'b1;
      for (int i = 0; i < t; i++)
        if (line[i] == line[t])
          first[t] = 1'b0;
    end
    return first;
  endfunction

  // Texel pairs that are the only two texels left needing different words
  // of one bank: bit t(t-1)/2+u for texels t > u, in bits 119:0 before the
  // first bank read and in bits 239:120 after a later one. Each read takes,
  // in every bank, the word of the lowest-numbered texel still waiting.
  function automatic logic [239:0] lone_clashes(quad_t quad);
    /* verilator no_inline_task */
    logic [39:0]  place;
    logic [5:0]   set;
    logic [3:0]   bank [16];
    logic [38:0]  word [16];
    logic [15:0]  left;
    logic [15:0]  served;
    logic [239:0] result;
    int           clashes;
    int           pair;
    int           read;
    int           lead;
    for (int t = 0; t < 16; t++) begin
      place = texel_place(quad.desc, corner_u(quad, t), corner_v(quad, t));
      set = set_of(layout_of(quad.desc), place[39:4]);
      bank[t] = {set[0], 3'(place[3:1] + {set[2:1], 1'b0})};
      word[t] = {place[39:4], place[3:1]};
    end
    result = '0;
    left = 16'hFFFF;
    read = 0;
    while (left != 16'd0) begin
      // pairs left in conflict
      clashes = 0;
      pair = 0;
      for (int t = 1; t < 16; t++)
        for (int u = 0; u < t; u++)
          if (left[t] && left[u] && bank[t] == bank[u] && word[t] != word[u]) begin
            clashes++;
            pair = t * (t - 1) / 2 + u;
          end
      if (clashes == 1)
        result[(read > 0 ? 120 : 0) + pair] = 1'b1;

      // one read of every bank
      served = '0;
      for (int t = 0; t < 16; t++) begin
        lead = t;
        for (int u = t - 1; u >= 0; u--)
          if (left[u] && bank[u] == bank[t])
            lead = u;
        served[t] = left[t] && word[lead] == word[t];
      end
      left = left & ~served;
      read++;
    end
    return result;
  endfunction

  // tree PLRU of one set: node 0 is the root, nodes 1 and 2 the halves and
  // nodes 3 to 6 the pairs, and a node of 1 points at its upper side
  function automatic logic [6:0] plru_touch(logic [6:0] state, int way);
    logic [2:0] w;
    w = 3'(way);
    state[0] = ~w[2];
    state[1 + int'(w[2])] = ~w[1];
    state[3 + int'(w[2:1])] = ~w[0];
    return state;
  endfunction

  function automatic int plru_victim(logic [6:0] state);
    logic [2:0] w;
    w[2] = state[0];
    w[1] = state[1 + int'(w[2])];
    w[0] = state[3 + int'(w[2:1])];
    return int'(w);
  endfunction

  // xorshift step on the caller's own state
  function automatic logic [31:0] next_random(inout logic [63:0] state);
    /* verilator no_inline_task */
    logic [63:0] scrambled;
    state ^= state << 13;
    state ^= state >> 7;
    state ^= state << 17;
    scrambled = state * 64'h2545F4914F6CDD1D;
    return scrambled[63:32];
  endfunction

  function automatic logic [255:0] line_beat(logic [35:0] line, int beat);
    /* verilator no_inline_task */
    logic [255:0] data;
    for (int j = 0; j < 8; j++)
      data[32*j +: 32] = texel_value(line, 4'(8*beat + j));
    return data;
  endfunction

  function automatic quad_t make_quad(logic [63:0] desc, int u0, int v0, int u1, int v1,
                                      int u2, int v2, int u3, int v3);
    quad_t quad;
    quad.desc = desc;
    quad.u = {15'(u3), 15'(u2), 15'(u1), 15'(u0)};
    quad.v = {15'(v3), 15'(v2), 15'(v1), 15'(v0)};
    return quad;
  endfunction

  // T2 watch, written by the checker bound into the tag unit
  bit t2_watch_bound;
  bit t2_watch_on;
  int t2_changes;
  int t2_placed_clocks;
  int t2_fifo_swaps;
  int t2_placed_swaps;

endpackage

module kloof_tl1_tb;

  import kloof_tl1_tb_pkg::*;

  // register map
  localparam logic [7:0] CTRL = 8'h00;
  localparam logic [7:0] COMMAND = 8'h04;
  localparam logic [7:0] STATUS = 8'h08;
  localparam logic [7:0] HIT_COUNT = 8'h0C;
  localparam logic [7:0] MISS_COUNT = 8'h10;
  localparam logic [7:0] ID = 8'h14;

  // ID value of release 1.2: BLOCK 0x4B54, MAJOR 1, MINOR 2
  localparam logic [31:0] ID_VALUE = 32'h4B54_0102;

  localparam logic [31:0] INVALIDATE = 32'h1;
  localparam logic [31:0] CLEAR_ERROR = 32'h2;
  localparam logic [31:0] CLEAR_COUNTERS = 32'h4;

  localparam int ERROR_LIMIT = 3;

  typedef struct packed {
    logic             probe;
    quad_t            quad;
  } send_t;

  typedef struct {
    quad_t        quad;
    logic [511:0] data;
    line_list_t   lines;
    int           number;
    longint       accepted;
    bit           probe;
  } expect_t;

  // run options
  string test_name;
  real period_ns;
  int unsigned seed;

  // ports
  logic         clk_core;
  logic         rst_core_n;
  logic         clk_reg;
  logic         rst_reg_n;
  logic         tex_req_valid;
  logic         tex_req_ready;
  logic [59:0]  tex_req_u;
  logic [59:0]  tex_req_v;
  logic [63:0]  tex_req_desc;
  logic         tex_rsp_valid;
  logic         tex_rsp_ready;
  logic [511:0] tex_rsp_data;
  logic         l2_req_valid;
  logic         l2_req_ready;
  logic [35:0]  l2_req_line;
  logic [3:0]   l2_req_id;
  logic         l2_fill_valid;
  logic [3:0]   l2_fill_id;
  logic         l2_fill_beat;
  logic [255:0] l2_fill_data;
  logic         l2_fill_credit;
  logic [287:0] ldret_in;
  logic [287:0] ldret_out;
  logic         reg_req;
  logic         reg_ack;
  logic         reg_write;
  logic [7:0]   reg_addr;
  logic [31:0]  reg_wdata;
  logic [31:0]  reg_rdata;
  logic         scan_en;
  logic         scan_mode;
  logic [16:0]  scan_in;
  logic [16:0]  scan_out;

  kloof_tl1 dut (
    .clk_core       (clk_core),
    .rst_core_n     (rst_core_n),
    .clk_reg        (clk_reg),
    .rst_reg_n      (rst_reg_n),
    .tex_req_valid  (tex_req_valid),
    .tex_req_ready  (tex_req_ready),
    .tex_req_u      (tex_req_u),
    .tex_req_v      (tex_req_v),
    .tex_req_desc   (tex_req_desc),
    .tex_rsp_valid  (tex_rsp_valid),
    .tex_rsp_ready  (tex_rsp_ready),
    .tex_rsp_data   (tex_rsp_data),
    .l2_req_valid   (l2_req_valid),
    .l2_req_ready   (l2_req_ready),
    .l2_req_line    (l2_req_line),
    .l2_req_id      (l2_req_id),
    .l2_fill_valid  (l2_fill_valid),
    .l2_fill_id     (l2_fill_id),
    .l2_fill_beat   (l2_fill_beat),
    .l2_fill_data   (l2_fill_data),
    .l2_fill_credit (l2_fill_credit),
    .ldret_in       (ldret_in),
    .ldret_out      (ldret_out),
    .reg_req        (reg_req),
    .reg_ack        (reg_ack),
    .reg_write      (reg_write),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_rdata      (reg_rdata),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // ------------------------------------------------------------------
  // Random numbers: one generator per process, so runs repeat exactly
  // ------------------------------------------------------------------

  logic [63:0] core_random_state;
  logic [63:0] reg_random_state;
  logic [63:0] test_random_state;

  function automatic int unsigned core_random(int unsigned range);
    return next_random(core_random_state) % range;
  endfunction

  function automatic int unsigned test_random(int unsigned range);
    return next_random(test_random_state) % range;
  endfunction

  function automatic logic [63:0] test_random64();
    logic [63:0] value;
    value[63:32] = next_random(test_random_state);
    value[31:0] = next_random(test_random_state);
    return value;
  endfunction

  // ------------------------------------------------------------------
  // Bench state
  // ------------------------------------------------------------------

  int          errors;
  longint      cycle;
  bit          core_clock_stop;
  longint      watchdog_cycles;
  longint      core_ticks;
  int          core_fall_edges;
  int          core_rise_edges;
  bit          core_reset_seen;
  bit          core_running;
  bit          core_flushed;
  bit          scan_reset_on;
  int          core_resets;
  longint      core_release_edge;
  int          reg_fall_edges;
  int          reg_rise_edges;
  bit          reg_reset_seen;
  bit          reg_running;

  // west driver
  send_t       send_queue[$];
  send_t       west_item;
  bit          west_valid;
  int          west_gap_pct;
  bit          west_pause;
  int          west_stall_run;
  int          quads_accepted;
  longint      last_accept_edge;
  bit          enable_low_watch;

  // scoreboard
  expect_t     expect_queue[$];
  longint      head_first_valid;
  int          quads_returned;
  longint      last_response_edge;
  int          needed_lines[logic [35:0]];
  int          probe_latency_last;
  bit          rsp_waiting;
  logic [511:0] rsp_data_held;

  // east driver
  int          rsp_ready_pct;
  int          rsp_burst_pct;
  int          rsp_low_left;

  // lookup model for the counters (valid while no line is replaced)
  bit          resident[logic [37:0]];
  bit          count_model_on;
  longint      model_hits;
  longint      model_misses;

  // invalidate observation
  bit          inval_watch;
  bit          inval_held;
  bit          inval_released;
  longint      inval_hold_edge;
  longint      inval_release_edge;
  bit          first_touch[logic [37:0]];
  bit          requested_since_release[logic [35:0]];

  // L2 model
  bit          l2_busy [16];
  logic [35:0] l2_line [16];
  bit          l2_pending [16][2];
  longint      l2_due [16][2];
  longint      l2_request_edge [16];
  int          l2_credits;
  int          l2_requests;
  int          l2_line_requests[logic [35:0]];
  bit          l2_hold_line[logic [35:0]];
  bit          l2_hold_all;
  int          l2_ready_pct;
  int          l2_burst_pct;
  int          l2_low_left;
  int          l2_send_pct;
  int          l2_latency_min;
  int          l2_latency_max;
  logic [260:0] l2_inject[$];
  int          l2_starved_cycles;
  int          credit_wait;
  int          l2_beats_sent;
  bit          l2_waiting;
  logic [39:0] l2_request_held;

  // identifier watch
  bit          id_watch;
  bit          id_seen [16];
  int          id_count;

  // pass-through history
  logic [287:0] ldret_history [4];
  longint      ldret_checks;

  // register master
  bit          reg_cmd_pending;
  bit          reg_cmd_write;
  logic [7:0]  reg_cmd_addr;
  logic [31:0] reg_cmd_wdata;
  bit          reg_cmd_after_release;
  int          reg_timeout;
  bit          reg_done;
  bit          reg_dropped;
  logic [31:0] reg_result;
  realtime     reg_ack_time;
  bit          reg_drop;
  int          reg_state;
  int          reg_wait;
  int          reg_idle_ticks;
  int          first_offer_edge;

  // line bookkeeping for the tests
  bit          used_lines[logic [35:0]];
  logic [35:0] line_cursor;
  bit          planned_lines[logic [37:0]];

  // ------------------------------------------------------------------
  // Reporting
  // ------------------------------------------------------------------

  function automatic void note(string message);
    $display("[%0d] %s: %s", cycle, test_name, message);
  endfunction

  function automatic void fail(string message);
    errors++;
    $display("[%0d] %s: ERROR %s", cycle, test_name, message);
    if (errors >= ERROR_LIMIT)
      end_run();
  endfunction

  function automatic void end_run();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
      $error("%s failed", test_name);
    end
    $finish;
  endfunction

  // ------------------------------------------------------------------
  // Clocks and reset tracking
  // ------------------------------------------------------------------

  // a test can stop clk_core, which then stays low until it is started again
  initial begin
    clk_core = 1'b0;
    forever begin
      #(period_ns / 2.0 * 1ns);
      if (clk_core || !core_clock_stop)
        clk_core = ~clk_core;
    end
  end

  // clk_reg starts with an offset, so its edges drift against clk_core
  initial begin
    clk_reg = 1'b0;
    #(1.37ns);
    forever begin
      #(2.5ns);
      clk_reg = ~clk_reg;
    end
  end

  // count edges since each pin change
  always @(posedge clk_core) begin
    cycle <= cycle + 1;
    if (!rst_core_n) begin
      core_fall_edges <= core_fall_edges + 1;
      core_rise_edges <= 0;
      if (core_fall_edges >= 2)
        core_reset_seen <= 1'b1;
    end else begin
      core_fall_edges <= 0;
      if (core_rise_edges < 1000000)
        core_rise_edges <= core_rise_edges + 1;
      if (core_rise_edges == 3)
        core_release_edge <= cycle + 1;
    end
    if (cycle > watchdog_cycles) begin
      fail($sformatf("watchdog: run still going after %0d clocks", watchdog_cycles));
      end_run();
    end
  end

  always @(posedge clk_reg) begin
    if (!rst_reg_n) begin
      reg_fall_edges <= reg_fall_edges + 1;
      reg_rise_edges <= 0;
      if (reg_fall_edges >= 2)
        reg_reset_seen <= 1'b1;
    end else begin
      reg_fall_edges <= 0;
      if (reg_rise_edges < 1000000)
        reg_rise_edges <= reg_rise_edges + 1;
    end
  end

  // ------------------------------------------------------------------
  // Core-side tick: inputs change and outputs are judged at the falling
  // edge, so every handshake of the next rising edge is known here.
  // ------------------------------------------------------------------

  always @(negedge clk_core) begin
    core_running = rst_core_n && core_rise_edges >= 4;
    check_core_outputs();
    if (!rst_core_n)
      reset_core_side();
    else
      core_flushed = 1'b0;
    drive_east();
    drive_west();
    drive_north();
    drive_ldret();
    core_ticks++;
  end

  function automatic void check_core_outputs();
    bit quiet;
    quiet = (!rst_core_n && core_fall_edges >= 3) ||
            (rst_core_n && core_reset_seen && core_rise_edges <= 3);
    if (scan_reset_on)
      quiet = (!rst_core_n && core_fall_edges >= 3) ||
              (rst_core_n && core_reset_seen && core_rise_edges <= 1);
    if (!core_reset_seen)
      return;

    // control outputs known after reset
    if ($isunknown({tex_req_ready, tex_rsp_valid, l2_req_valid, l2_fill_credit}))
      fail($sformatf("unknown control output: ready %b rsp_valid %b l2_req_valid %b credit %b",
                     tex_req_ready, tex_rsp_valid, l2_req_valid, l2_fill_credit));

    // ports idle while the core is in reset
    if (quiet && (tex_req_ready || tex_rsp_valid || l2_req_valid || l2_fill_credit))
      fail($sformatf("core in reset but ready %b rsp_valid %b l2_req_valid %b credit %b",
                     tex_req_ready, tex_rsp_valid, l2_req_valid, l2_fill_credit));

    // held outputs keep valid and payload
    if (core_running && rsp_waiting && (tex_rsp_valid !== 1'b1 || tex_rsp_data !== rsp_data_held))
      fail("tex_rsp_valid or tex_rsp_data changed before the transfer");
    if (core_running && l2_waiting && (l2_req_valid !== 1'b1 || {l2_req_line, l2_req_id} !== l2_request_held))
      fail("l2_req_valid or its payload changed before the transfer");
    if (!core_running) begin
      rsp_waiting = 1'b0;
      l2_waiting = 1'b0;
    end

    // the pin bypasses the two synchronizer flops, so the release comes two edges early
    if (scan_reset_on && rst_core_n && core_reset_seen && core_rise_edges == 3 && tex_req_ready !== 1'b1)
      fail("tex_req_ready low for the fourth edge after a release with scan_mode high");

    if (enable_low_watch && core_running && tex_req_ready === 1'b1)
      fail("tex_req_ready high while CTRL.ENABLE is 0");
  endfunction

  function automatic void reset_core_side();
    if (core_flushed)
      return;
    core_flushed = 1'b1;
    core_resets++;
    expect_queue.delete();
    needed_lines.delete();
    send_queue.delete();
    west_valid = 1'b0;
    head_first_valid = -1;
    resident.delete();
    model_hits = 0;
    model_misses = 0;
    rsp_waiting = 1'b0;
    l2_waiting = 1'b0;
    for (int id = 0; id < 16; id++) begin
      l2_busy[id] = 1'b0;
      l2_pending[id][0] = 1'b0;
      l2_pending[id][1] = 1'b0;
    end
    l2_inject.delete();
    l2_credits = 4;
  endfunction

  // east: texel return and scoreboard
  function automatic void drive_east();
    bit ready;
    ready = 1'b0;
    if (core_running) begin
      if (rsp_low_left > 0)
        rsp_low_left--;
      else if (core_random(100) < rsp_burst_pct)
        rsp_low_left = 1 + core_random(16);
      else
        ready = core_random(100) < rsp_ready_pct;
    end
    tex_rsp_ready = ready;

    if (core_running && tex_rsp_valid === 1'b1) begin
      if (expect_queue.size() == 0) begin
        fail("tex_rsp_valid high with no quad outstanding");
      end else begin
        if (head_first_valid < 0)
          head_first_valid = cycle;
        if (ready)
          take_response();
      end
    end
    rsp_waiting = core_running && tex_rsp_valid === 1'b1 && !ready;
    rsp_data_held = tex_rsp_data;
  endfunction

  function automatic void take_response();
    expect_t     entry;
    int          latency;
    logic [39:0] place;
    int          shown;
    entry = expect_queue.pop_front();
    latency = int'(head_first_valid - entry.accepted);
    head_first_valid = -1;
    if (tex_rsp_data !== entry.data) begin
      fail($sformatf("quad %0d (accepted at %0d, desc %h) returned wrong texels",
                     entry.number, entry.accepted, entry.quad.desc));
      shown = 0;
      for (int t = 0; t < 16; t++) begin
        if (tex_rsp_data[32*t +: 32] !== entry.data[32*t +: 32] && shown < 4) begin
          place = texel_place(entry.quad.desc, corner_u(entry.quad, t), corner_v(entry.quad, t));
          $display("    lane %0d (u %0d, v %0d, line %h, offset %0d): got %h, expected %h",
                   t, corner_u(entry.quad, t), corner_v(entry.quad, t), place[39:4], place[3:0],
                   tex_rsp_data[32*t +: 32], entry.data[32*t +: 32]);
          shown++;
        end
      end
    end
    if (entry.probe)
      probe_latency_last = latency;
    for (int i = 0; i < int'(entry.lines.count); i++)
      needed_lines[entry.lines.key[i][35:0]]--;
    quads_returned++;
    last_response_edge = cycle + 1;
  endfunction

  function automatic bit l2_any_busy();
    for (int id = 0; id < 16; id++)
      if (l2_busy[id])
        return 1'b1;
    return 1'b0;
  endfunction

  // west: quad requests
  function automatic void drive_west();
    // invalidate hold: ready low with nothing in flight, then the first ready after it
    if (inval_watch && core_running) begin
      if (tex_req_ready !== 1'b1 && !inval_held && expect_queue.size() == 0 && !l2_any_busy()) begin
        inval_held = 1'b1;
        inval_hold_edge = cycle + 1;
      end else if (tex_req_ready === 1'b1 && inval_held && !inval_released) begin
        inval_released = 1'b1;
        inval_release_edge = cycle + 1;
        resident.delete();
        first_touch.delete();
        requested_since_release.delete();
      end
    end

    if (!west_valid && core_running && !west_pause && send_queue.size() > 0 &&
        core_random(100) >= west_gap_pct) begin
      west_item = send_queue.pop_front();
      west_valid = 1'b1;
    end

    tex_req_valid = west_valid;
    if (west_valid) begin
      tex_req_u = west_item.quad.u;
      tex_req_v = west_item.quad.v;
      tex_req_desc = west_item.quad.desc;
    end else begin
      tex_req_u[31:0] = next_random(core_random_state);
      tex_req_u[59:32] = 28'(next_random(core_random_state));
      tex_req_v[31:0] = next_random(core_random_state);
      tex_req_v[59:32] = 28'(next_random(core_random_state));
      tex_req_desc[31:0] = next_random(core_random_state);
      tex_req_desc[63:32] = next_random(core_random_state);
    end

    if (west_valid && tex_req_ready === 1'b1) begin
      if (enable_low_watch)
        fail("quad accepted while CTRL.ENABLE is 0");
      accept_quad(west_item, cycle + 1);
      west_valid = 1'b0;
      west_stall_run = 0;
    end else if (west_valid) begin
      west_stall_run++;
    end else begin
      west_stall_run = 0;
    end
  endfunction

  function automatic void accept_quad(send_t item, longint accept_edge);
    expect_t entry;
    logic [37:0] key;
    entry.quad = item.quad;
    entry.data = quad_texels(item.quad);
    entry.lines = quad_lines(item.quad);
    entry.number = quads_accepted;
    entry.accepted = accept_edge;
    entry.probe = item.probe;
    expect_queue.push_back(entry);
    for (int i = 0; i < int'(entry.lines.count); i++) begin
      key = entry.lines.key[i];
      if (needed_lines.exists(key[35:0]))
        needed_lines[key[35:0]]++;
      else
        needed_lines[key[35:0]] = 1;
      if (count_model_on) begin
        if (resident.exists(key))
          model_hits++;
        else
          model_misses++;
      end
      resident[key] = 1'b1;
      if (inval_released && !first_touch.exists(key))
        first_touch[key] = 1'b1;
    end
    quads_accepted++;
    last_accept_edge = accept_edge;
  endfunction

  // north: the L2 side, reset with rst_core_n
  function automatic void drive_north();
    bit          ready;
    bit          active;
    int          start;
    int          slot;
    int          id;
    int          beat;
    bit          sent;
    bit          eligible;
    logic [260:0] injected;

    active = rst_core_n;

    // line requests
    ready = 1'b0;
    if (active) begin
      if (l2_low_left > 0)
        l2_low_left--;
      else if (core_random(100) < l2_burst_pct)
        l2_low_left = 1 + core_random(24);
      else
        ready = core_random(100) < l2_ready_pct;
    end
    l2_req_ready = ready;
    if (active && core_reset_seen && l2_req_valid === 1'b1 && ready)
      take_request(l2_req_line, l2_req_id);
    l2_waiting = core_running && l2_req_valid === 1'b1 && !ready;
    l2_request_held = {l2_req_line, l2_req_id};

    // fill beats, one per clock while a credit is held
    l2_fill_valid = 1'b0;
    l2_fill_id = 4'(core_random(16));
    l2_fill_beat = 1'(core_random(2));
    for (int w = 0; w < 8; w++)
      l2_fill_data[32*w +: 32] = next_random(core_random_state);
    sent = 1'b0;
    eligible = 1'b0;
    start = int'(core_random(32));
    for (int i = 0; i < 32; i++) begin
      slot = (start + i) % 32;
      id = slot / 2;
      beat = slot % 2;
      if (active && l2_busy[id] && l2_pending[id][beat] && l2_due[id][beat] <= cycle + 1 &&
          !l2_hold_all && !l2_hold_line.exists(l2_line[id]))
        eligible = 1'b1;
    end
    if (active && l2_credits > 0) begin
      if (l2_inject.size() > 0 && core_running) begin
        injected = l2_inject.pop_front();
        send_beat(int'(injected[260:257]), int'(injected[256]), injected[255:0]);
        sent = 1'b1;
      end else if (eligible && core_random(100) < l2_send_pct) begin
        for (int i = 0; i < 32 && !sent; i++) begin
          slot = (start + i) % 32;
          id = slot / 2;
          beat = slot % 2;
          if (l2_busy[id] && l2_pending[id][beat] && l2_due[id][beat] <= cycle + 1 &&
              !l2_hold_all && !l2_hold_line.exists(l2_line[id])) begin
            send_beat(id, beat, line_beat(l2_line[id], beat));
            sent = 1'b1;
          end
        end
      end
    end else if (active && eligible) begin
      l2_starved_cycles++;
    end

    // credits must come back once nothing is outstanding
    if (core_running && l2_credits < 4 && l2_inject.size() == 0 && fills_outstanding() == 0)
      credit_wait++;
    else
      credit_wait = 0;
    if (credit_wait == 200)
      fail($sformatf("L2 side holds %0d credits 200 clocks after its last fill", l2_credits));

    // credits come back one per pulse
    if (active && core_reset_seen && l2_fill_credit === 1'b1) begin
      if (l2_credits >= 4)
        fail("l2_fill_credit would give the L2 side more than four credits");
      else
        l2_credits++;
    end
  endfunction

  function automatic void send_beat(int id, int beat, logic [255:0] data);
    l2_fill_valid = 1'b1;
    l2_fill_id = 4'(id);
    l2_fill_beat = 1'(beat);
    l2_fill_data = data;
    l2_credits--;
    l2_beats_sent++;
    if (l2_busy[id] && l2_pending[id][beat]) begin
      l2_pending[id][beat] = 1'b0;
      if (!l2_pending[id][0] && !l2_pending[id][1])
        l2_busy[id] = 1'b0;
    end
  endfunction

  function automatic void take_request(logic [35:0] line, logic [3:0] id);
    int same;
    if ($isunknown({line, id}))
      fail("l2_req_line or l2_req_id unknown at a transfer");
    if (l2_busy[id])
      fail($sformatf("l2_req_id %0d requested again while its fill is outstanding", id));
    if (!needed_lines.exists(line) || needed_lines[line] <= 0)
      fail($sformatf("line %h requested but no outstanding quad needs it", line));
    same = 0;
    for (int i = 0; i < 16; i++)
      if (l2_busy[i] && l2_line[i] == line)
        same++;
    if (same >= 3)
      fail($sformatf("line %h requested a fourth time while outstanding", line));
    if (id_watch) begin
      if (id_seen[id])
        fail($sformatf("l2_req_id %0d sent twice with every fill held", id));
      id_seen[id] = 1'b1;
      id_count++;
    end
    l2_busy[id] = 1'b1;
    l2_line[id] = line;
    l2_request_edge[id] = cycle + 1;
    for (int beat = 0; beat < 2; beat++) begin
      l2_pending[id][beat] = 1'b1;
      l2_due[id][beat] = cycle + 1 + longint'(l2_latency_min) +
                         longint'(core_random(l2_latency_max - l2_latency_min + 1));
    end
    l2_requests++;
    if (l2_line_requests.exists(line))
      l2_line_requests[line]++;
    else
      l2_line_requests[line] = 1;
    requested_since_release[line] = 1'b1;
  endfunction

  // pass-through: random data every clock, out two edges later
  function automatic void drive_ldret();
    logic [287:0] data;
    if (core_ticks >= 2) begin
      if (ldret_out !== ldret_history[int'((core_ticks - 2) % 4)])
        fail($sformatf("ldret_out %h, expected %h", ldret_out[63:0], ldret_history[int'((core_ticks - 2) % 4)][63:0]));
      ldret_checks++;
    end
    for (int w = 0; w < 9; w++)
      data[32*w +: 32] = next_random(core_random_state);
    ldret_in = data;
    ldret_history[int'(core_ticks % 4)] = data;
  endfunction

  // ------------------------------------------------------------------
  // Register master on clk_reg
  // ------------------------------------------------------------------

  always @(negedge clk_reg) begin
    bit quiet;
    reg_running = rst_reg_n && reg_rise_edges >= 4;
    quiet = (!rst_reg_n && reg_fall_edges >= 3) || (rst_reg_n && reg_reset_seen && reg_rise_edges <= 3);
    if (scan_reset_on)
      quiet = (!rst_reg_n && reg_fall_edges >= 3) || (rst_reg_n && reg_reset_seen && reg_rise_edges <= 1);
    if (reg_reset_seen) begin
      if ($isunknown(reg_ack))
        fail("reg_ack unknown");
      if (quiet && reg_ack === 1'b1)
        fail("reg_ack high while the register side is in reset");
      if (reg_ack === 1'b0 && reg_rdata !== 32'd0)
        fail($sformatf("reg_rdata %h with reg_ack low", reg_rdata));
    end

    // the requester is reset with the register side
    if (reg_drop) begin
      reg_drop = 1'b0;
      reg_req = 1'b0;
      if (reg_state != 0) begin
        reg_dropped = 1'b1;
        reg_done = 1'b1;
      end
      reg_state = 0;
      reg_idle_ticks = 0;
    end

    case (reg_state)
      0: begin
        if (reg_reset_seen && reg_running && reg_ack === 1'b1 && reg_idle_ticks > 4)
          fail("reg_ack high with no request");
        reg_idle_ticks++;
        if (reg_cmd_pending && (!reg_cmd_after_release || reg_running)) begin
          reg_cmd_pending = 1'b0;
          first_offer_edge = reg_rise_edges;
          reg_req = 1'b1;
          reg_write = reg_cmd_write;
          reg_addr = reg_cmd_addr;
          reg_wdata = reg_cmd_wdata;
          reg_state = 1;
          reg_wait = 0;
        end else begin
          reg_req = 1'b0;
          reg_write = 1'(next_random(reg_random_state));
          reg_addr = 8'(next_random(reg_random_state));
          reg_wdata = next_random(reg_random_state);
        end
      end
      1: begin
        if (reg_ack === 1'b1) begin
          reg_result = reg_rdata;
          reg_ack_time = $realtime;
          reg_req = 1'b0;
          reg_state = 2;
          reg_wait = 0;
        end else if (++reg_wait > reg_timeout) begin
          fail($sformatf("no reg_ack for address %h after %0d clk_reg cycles", reg_addr, reg_timeout));
          reg_req = 1'b0;
          reg_state = 0;
          reg_dropped = 1'b1;
          reg_done = 1'b1;
        end
      end
      default: begin
        if (reg_ack === 1'b0) begin
          reg_state = 0;
          reg_idle_ticks = 0;
          reg_done = 1'b1;
        end else if (++reg_wait > reg_timeout) begin
          fail("reg_ack stays high after reg_req fell");
          reg_state = 0;
          reg_done = 1'b1;
        end
      end
    endcase
  end

  task automatic reg_start(bit write, logic [7:0] addr, logic [31:0] wdata,
                           bit after_release = 1'b0, int timeout = 400);
    reg_cmd_write = write;
    reg_cmd_addr = addr;
    reg_cmd_wdata = wdata;
    reg_cmd_after_release = after_release;
    reg_timeout = timeout;
    reg_done = 1'b0;
    reg_dropped = 1'b0;
    reg_cmd_pending = 1'b1;
  endtask

  task automatic reg_finish(output logic [31:0] data, output bit dropped);
    while (!reg_done)
      @(posedge clk_core);
    data = reg_result;
    dropped = reg_dropped;
  endtask

  task automatic write_register(logic [7:0] addr, logic [31:0] wdata, int timeout = 400);
    logic [31:0] data;
    bit dropped;
    reg_start(1'b1, addr, wdata, 1'b0, timeout);
    reg_finish(data, dropped);
    if (dropped)
      fail($sformatf("write of %h to %h did not complete", wdata, addr));
  endtask

  task automatic read_register(logic [7:0] addr, output logic [31:0] data, input int timeout = 400);
    bit dropped;
    reg_start(1'b0, addr, 32'd0, 1'b0, timeout);
    reg_finish(data, dropped);
    if (dropped)
      fail($sformatf("read of %h did not complete", addr));
  endtask

  task automatic reg_expect(logic [7:0] addr, logic [31:0] expected, string what,
                            logic [31:0] mask = 32'hFFFF_FFFF);
    logic [31:0] data;
    read_register(addr, data);
    if ((data & mask) !== (expected & mask))
      fail($sformatf("%s: register %h reads %h, expected %h (mask %h)", what, addr, data, expected, mask));
  endtask

  // ID is answered on the clk_reg side: an access is acknowledged within
  // four clk_reg edges of reg_req rising, so the requester allows three
  // falling edges without reg_ack (see the register master above).
  localparam int FAST_ACK_WAIT = 3;

  task automatic id_expect(string what, bit after_release = 1'b0, int timeout = FAST_ACK_WAIT);
    logic [31:0] data;
    bit dropped;
    reg_start(1'b0, ID, 32'd0, after_release, timeout);
    reg_finish(data, dropped);
    if (dropped)
      fail($sformatf("%s: ID read not acknowledged in time", what));
    else if (data !== ID_VALUE)
      fail($sformatf("%s: ID reads %h, expected %h", what, data, ID_VALUE));
  endtask

  task automatic id_write(logic [31:0] wdata, string what);
    logic [31:0] data;
    bit dropped;
    reg_start(1'b1, ID, wdata, 1'b0, FAST_ACK_WAIT);
    reg_finish(data, dropped);
    if (dropped)
      fail($sformatf("%s: write of %h to ID not acknowledged within four clk_reg edges", what, wdata));
  endtask

  task automatic check_counters(string what);
    logic [31:0] hits;
    logic [31:0] misses;
    read_register(HIT_COUNT, hits);
    read_register(MISS_COUNT, misses);
    if (hits !== 32'(model_hits) || misses !== 32'(model_misses))
      fail($sformatf("%s: HIT_COUNT %0d MISS_COUNT %0d, expected %0d and %0d",
                     what, hits, misses, model_hits, model_misses));
    else
      note($sformatf("%s: HIT_COUNT %0d MISS_COUNT %0d as counted", what, hits, misses));
  endtask

  task automatic clear_counters();
    write_register(COMMAND, CLEAR_COUNTERS);
    model_hits = 0;
    model_misses = 0;
  endtask

  task automatic invalidate_cache(int timeout = 2000);
    write_register(COMMAND, INVALIDATE, timeout);
    resident.delete();
  endtask

  // ------------------------------------------------------------------
  // Test helpers
  // ------------------------------------------------------------------

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk_core);
  endtask

  function automatic bit bench_idle();
    bit idle;
    idle = send_queue.size() == 0 && !west_valid && expect_queue.size() == 0 &&
           l2_inject.size() == 0 && l2_credits == 4 && core_running;
    for (int id = 0; id < 16; id++)
      if (l2_busy[id])
        idle = 1'b0;
    return idle;
  endfunction

  function automatic int fills_outstanding();
    int count;
    count = 0;
    for (int id = 0; id < 16; id++)
      if (l2_busy[id])
        count++;
    return count;
  endfunction

  task automatic wait_idle(string what, int timeout = 4000);
    int waited;
    waited = 0;
    while (!bench_idle()) begin
      @(posedge clk_core);
      if (++waited > timeout) begin
        fail($sformatf("%s: not idle after %0d clocks (%0d to send, %0d quads outstanding, %0d fills outstanding, %0d credits)",
                       what, timeout, send_queue.size() + int'(west_valid), expect_queue.size(),
                       fills_outstanding(), l2_credits));
        return;
      end
    end
  endtask

  task automatic wait_accepted(int total, int timeout, string what);
    int waited;
    waited = 0;
    while (quads_accepted < total) begin
      @(posedge clk_core);
      if (++waited > timeout) begin
        fail($sformatf("%s: %0d quads accepted after %0d clocks, expected %0d",
                       what, quads_accepted, timeout, total));
        return;
      end
    end
  endtask

  task automatic send(quad_t quad);
    send_t item;
    item.probe = 1'b0;
    item.quad = quad;
    send_queue.push_back(item);
  endtask

  task automatic send_probe(quad_t quad);
    send_t item;
    item.probe = 1'b1;
    item.quad = quad;
    send_queue.push_back(item);
  endtask

  task automatic hold_line(logic [35:0] line);
    l2_hold_line[line] = 1'b1;
  endtask

  task automatic release_line(logic [35:0] line);
    if (l2_hold_line.exists(line))
      l2_hold_line.delete(line);
  endtask

  function automatic int requests_for(logic [35:0] line);
    return l2_line_requests.exists(line) ? l2_line_requests[line] : 0;
  endfunction

  task automatic set_traffic(int rsp_ready, int rsp_burst, int l2_ready, int l2_burst,
                             int latency_min, int latency_max, int west_gap);
    rsp_ready_pct = rsp_ready;
    rsp_burst_pct = rsp_burst;
    l2_ready_pct = l2_ready;
    l2_burst_pct = l2_burst;
    l2_latency_min = latency_min;
    l2_latency_max = latency_max;
    west_gap_pct = west_gap;
  endtask

  task automatic set_quiet_traffic();
    set_traffic(100, 0, 100, 0, 4, 12, 0);
    l2_send_pct = 100;
  endtask

  function automatic logic [63:0] make_desc(logic [1:0] code, logic [35:0] base, logic [13:0] pitch);
    return {12'(next_random(test_random_state)), code, pitch, base};
  endfunction

  // SystemVerilog leaves the order of arguments open, so each number is
  // drawn in its own statement to keep runs equal across simulators.
  function automatic quad_t random_quad(logic [63:0] desc, int u_first, int u_range, int v_first, int v_range);
    int u [4];
    int v [4];
    for (int p = 0; p < 4; p++) begin
      u[p] = u_first + test_random(u_range);
      v[p] = v_first + test_random(v_range);
    end
    return make_quad(desc, u[0], v[0], u[1], v[1], u[2], v[2], u[3], v[3]);
  endfunction

  function automatic logic [63:0] random_desc(int codes, int pitches);
    logic [1:0]  code;
    logic [35:0] base;
    code = 2'(test_random(codes));
    base = 36'(test_random64());
    return make_desc(code, base, 14'(test_random(pitches)));
  endfunction

  // every pixel's footprint inside one 3 x 3 window at (u0, v0)
  function automatic quad_t window_quad(logic [63:0] desc, int u0, int v0);
    return random_quad(desc, u0, 2, v0, 2);
  endfunction

  // a quad inside line `line` alone, in any layout (pitch 0 keeps the
  // linear footprint in one line)
  function automatic quad_t one_line_quad(logic [1:0] code, logic [35:0] line);
    logic [63:0] desc;
    desc = make_desc(code, line, 14'd0);
    return random_quad(desc, 0, 3, 0, 3);
  endfunction

  // a line not used before in this run, in a given set (or any set for -1)
  function automatic logic [35:0] fresh_line(logic [1:0] layout, int set);
    logic [35:0] line;
    for (int i = 0; i < 100000; i++) begin
      line = line_cursor;
      line_cursor = line_cursor + 36'd1;
      if (!used_lines.exists(line) && (set < 0 || set_of(layout, line) == 6'(set))) begin
        used_lines[line] = 1'b1;
        return line;
      end
    end
    fail("no fresh line found");
    return line_cursor;
  endfunction

  function automatic void mark_used(quad_t quad);
    line_list_t list;
    list = quad_lines(quad);
    for (int i = 0; i < int'(list.count); i++)
      used_lines[list.key[i][35:0]] = 1'b1;
  endfunction

  // plan a region of a texture; returns the largest number of planned lines in one set
  function automatic int plan_region(logic [63:0] desc, int u_first, int u_last, int v_first, int v_last);
    logic [39:0] place;
    int load [64];
    int most;
    for (int u = u_first; u <= u_last; u++)
      for (int v = v_first; v <= v_last; v++) begin
        place = texel_place(desc, 15'(u), 15'(v));
        planned_lines[{layout_of(desc), place[39:4]}] = 1'b1;
        used_lines[place[39:4]] = 1'b1;
      end
    for (int s = 0; s < 64; s++)
      load[s] = 0;
    foreach (planned_lines[key])
      load[set_of(key[37:36], key[35:0])]++;
    most = 0;
    for (int s = 0; s < 64; s++)
      if (load[s] > most)
        most = load[s];
    return most;
  endfunction

  // A random quad: each pixel lands on a line boundary or not, and near the
  // previous pixel or far from it, which gives one to sixteen lines.
  function automatic quad_t spread_quad(logic [63:0] desc, int u_base, int v_base, int edge_pct = 50);
    int u [4];
    int v [4];
    int width;
    width = layout_of(desc) == LINEAR ? 16 : 4;
    for (int p = 0; p < 4; p++) begin
      if (p > 0 && test_random(2) == 0) begin
        u[p] = u[p-1] + test_random(3);
        v[p] = v[p-1] + test_random(3);
      end else begin
        u[p] = u_base + 8 * width * p + test_random(4 * width);
        v[p] = v_base + 8 * p + test_random(16);
      end
      if (test_random(100) < edge_pct)
        u[p] = u[p] - u[p] % width + width - 1;
      if (layout_of(desc) != LINEAR && test_random(100) < edge_pct)
        v[p] = v[p] - v[p] % 4 + 3;
    end
    return make_quad(desc, u[0], v[0], u[1], v[1], u[2], v[2], u[3], v[3]);
  endfunction

  // A random quad for the group sweep: each pixel at a line or tile edge or
  // not, and often next to an earlier pixel, on a small pitch.
  function automatic quad_t edge_quad();
    logic [63:0] desc;
    logic [1:0]  code;
    logic [35:0] base;
    int          u [4];
    int          v [4];
    int          pitch;
    int          width;
    int          near;
    case (test_random(7))
      0: pitch = 1;
      1: pitch = 2;
      2: pitch = 3;
      3: pitch = 5;
      4: pitch = 8;
      5: pitch = 13;
      default: pitch = 100;
    endcase
    code = 2'(test_random(4));
    base = 36'(test_random64());
    desc = make_desc(code, base, 14'(pitch));
    width = layout_of(desc) == LINEAR ? 16 : 4;
    for (int p = 0; p < 4; p++) begin
      if (p > 0 && test_random(3) != 0) begin
        near = test_random(p);
        u[p] = u[near] + test_random(3) - 1;
        v[p] = v[near] + test_random(3) - 1;
      end else begin
        u[p] = width * test_random(4);
        if (test_random(2) == 0)
          u[p] = u[p] + width - 1;
        else
          u[p] = u[p] + test_random(width);
        if (test_random(2) == 0)
          v[p] = 4 * test_random(4) + 3;
        else
          v[p] = test_random(16);
      end
    end
    return make_quad(desc, u[0], v[0], u[1], v[1], u[2], v[2], u[3], v[3]);
  endfunction

  // A random quad on a texture whose rows of lines share bank rotations,
  // so that three or more lines often meet in one bank.
  function automatic quad_t crowded_quad();
    logic [63:0] desc;
    logic [35:0] base;
    int          pitch;
    int          u_range;
    int          v_range;
    int          kind;
    kind = test_random(4);
    base = 36'(test_random64());
    pitch = 8 + 8 * test_random(4);
    case (kind)
      0, 1: begin
        desc = make_desc(LINEAR, base, 14'(pitch));
        u_range = test_random(2) == 0 ? 8 : 15;
        v_range = test_random(2) == 0 ? 4 : 6;
      end
      2: begin
        desc = make_desc(TILED, base, 14'(pitch));
        u_range = 8;
        v_range = 12;
      end
      default: begin
        desc = make_desc(MORTON, base & ~36'hF, 14'd0);
        u_range = 12;
        v_range = 12;
      end
    endcase
    return random_quad(desc, 0, u_range, 0, v_range);
  endfunction

  // send hits on the set that leave way `target` as its victim, and update
  // the set's expected state
  task automatic steer_victim(logic [1:0] layout, logic [35:0] lines [8], int target,
                              inout logic [6:0] state);
    int          touches [$];
    logic [6:0]  trial;
    int          way;
    int          length;
    for (int attempt = 0; attempt < 1000; attempt++) begin
      touches.delete();
      trial = state;
      length = 1 + test_random(10);
      for (int i = 0; i < length; i++) begin
        way = test_random(8);
        touches.push_back(way);
        trial = plru_touch(trial, way);
      end
      if (plru_victim(trial) == target)
        break;
    end
    if (plru_victim(trial) != target)
      fail("bench setup: no touches found for the wanted victim");
    foreach (touches[i])
      send(one_line_quad(layout, lines[touches[i]]));
    state = trial;
  endtask

  // Every line of the set must hit, with no line request, and then the
  // evicted line must miss exactly once.
  task automatic probe_set(logic [1:0] layout, logic [35:0] lines [8], logic [35:0] evicted,
                           int victim, string what);
    int requests_before [8];
    int evicted_before;
    int order [8];
    int swap;
    int other;
    for (int a = 0; a < 8; a++) begin
      requests_before[a] = requests_for(lines[a]);
      order[a] = a;
    end
    evicted_before = requests_for(evicted);

    // shuffle the probe order
    for (int a = 7; a > 0; a--) begin
      other = test_random(a + 1);
      swap = order[a];
      order[a] = order[other];
      order[other] = swap;
    end
    for (int a = 0; a < 8; a++)
      send(one_line_quad(layout, lines[order[a]]));
    wait_idle(what);
    for (int a = 0; a < 8; a++)
      if (requests_for(lines[a]) != requests_before[a])
        fail($sformatf("%s: the line in way %0d missed, but way %0d was the PLRU victim",
                       what, a, victim));

    send(one_line_quad(layout, evicted));
    wait_idle(what);
    if (requests_for(evicted) != evicted_before + 1)
      fail($sformatf("%s: the line evicted from way %0d made %0d line requests, expected 1",
                     what, victim, requests_for(evicted) - evicted_before));
  endtask

  // fill eight lines of one set into ways 0 to 7 of a cache left empty by
  // an invalidate, then let the in-use bits clear
  task automatic fill_set(logic [1:0] layout, int set, output logic [35:0] lines [8]);
    for (int w = 0; w < 8; w++) begin
      lines[w] = fresh_line(layout, set);
      send(one_line_quad(layout, lines[w]));
    end
    wait_idle("fill set");
    wait_cycles(16);
  endtask

  // ------------------------------------------------------------------
  // Resets
  // ------------------------------------------------------------------

  task automatic core_reset(int hold_cycles, bit reset_reg_too = 1'b0);
    @(posedge clk_core);
    #(period_ns * 0.3 * 1ns);
    rst_core_n = 1'b0;
    if (reset_reg_too) begin
      rst_reg_n = 1'b0;
      reg_drop = 1'b1;
    end
    note("rst_core_n asserted");
    repeat (hold_cycles) @(posedge clk_core);
    #(period_ns * 0.6 * 1ns);
    rst_core_n = 1'b1;
    if (reset_reg_too)
      rst_reg_n = 1'b1;
    note("rst_core_n released");
  endtask

  // resets with scan_mode high
  task automatic scan_reset(int hold_cycles);
    @(negedge clk_core);
    scan_mode = 1'b1;
    scan_reset_on = 1'b1;
    wait_cycles(4);
    core_reset(hold_cycles, 1'b1);
    wait_core_running();
    wait_reg_running();
    @(negedge clk_core);
    scan_mode = 1'b0;
    scan_reset_on = 1'b0;
  endtask

  task automatic wait_core_running();
    while (!(rst_core_n && core_rise_edges >= 4))
      @(posedge clk_core);
  endtask

  task automatic reg_reset(int hold_cycles);
    @(posedge clk_reg);
    #(1.1ns);
    rst_reg_n = 1'b0;
    reg_drop = 1'b1;
    note("rst_reg_n asserted");
    repeat (hold_cycles) @(posedge clk_reg);
    #(3.3ns);
    rst_reg_n = 1'b1;
    note("rst_reg_n released");
  endtask

  task automatic wait_reg_running();
    while (!(rst_reg_n && reg_rise_edges >= 4))
      @(posedge clk_reg);
  endtask

  // ------------------------------------------------------------------
  // Shared traffic
  // ------------------------------------------------------------------

  logic [63:0] hot_desc [3];
  int          hot_u_last [3];
  int          hot_v_last [3];

  // three small textures, conflict-free windows, that fit in the cache together
  task automatic plan_hot_textures();
    int most;
    for (int attempt = 0; attempt < 50; attempt++) begin
      planned_lines.delete();
      hot_desc[0] = make_desc(LINEAR, 36'(test_random64()), 14'd5);
      hot_desc[1] = make_desc(TILED, 36'(test_random64()), 14'd8);
      hot_desc[2] = make_desc(MORTON, 36'(test_random64()) & ~36'hF, 14'd0);
      hot_u_last[0] = 45;
      hot_v_last[0] = 5;
      hot_u_last[1] = 13;
      hot_v_last[1] = 13;
      hot_u_last[2] = 13;
      hot_v_last[2] = 13;
      most = 0;
      for (int t = 0; t < 3; t++)
        most = plan_region(hot_desc[t], 0, hot_u_last[t] + 2, 0, hot_v_last[t] + 2);
      if (most <= 8)
        return;
    end
    fail("no placement of the hot textures fits the cache");
  endtask

  // a fresh line in a set that the planned lines leave room in
  int extra_load [64];

  function automatic logic [35:0] light_line(logic [1:0] layout);
    int load [64];
    int set;
    for (int s = 0; s < 64; s++)
      load[s] = extra_load[s];
    foreach (planned_lines[key])
      load[set_of(key[37:36], key[35:0])]++;
    for (int attempt = 0; attempt < 1000; attempt++) begin
      set = test_random(64);
      if (load[set] < 7) begin
        extra_load[set]++;
        return fresh_line(layout, set);
      end
    end
    fail("bench setup: no set has room for another line");
    return fresh_line(layout, -1);
  endfunction

  // a conflict-free hit of up to four lines from one of the hot textures
  function automatic quad_t hot_quad(int texture);
    int u0;
    int v0;
    u0 = test_random(hot_u_last[texture] + 1);
    v0 = test_random(hot_v_last[texture] + 1);
    if (layout_of(hot_desc[texture]) == LINEAR && u0 % 16 > 13)
      u0 = u0 - u0 % 16 + 13;
    return window_quad(hot_desc[texture], u0, v0);
  endfunction

  // every texel of the regions, in 3 x 3 windows
  task automatic warm_hot_textures();
    int u0;
    int v0;
    for (int t = 0; t < 3; t++)
      for (int u = 0; u <= hot_u_last[t] + 1; u += 2)
        for (int v = 0; v <= hot_v_last[t] + 1; v += 2) begin
          u0 = u > hot_u_last[t] ? hot_u_last[t] : u;
          v0 = v > hot_v_last[t] ? hot_v_last[t] : v;
          send(make_quad(hot_desc[t], u0, v0, u0 + 1, v0, u0, v0 + 1, u0 + 1, v0 + 1));
        end
    wait_idle("warm-up", 8000);
  endtask

  // mixed traffic: hot hits, fresh misses, conflicting and wide quads
  function automatic quad_t mixed_quad();
    logic [63:0] desc;
    int          kind;
    int          u0;
    int          v0;
    kind = test_random(10);
    if (kind < 5)
      return hot_quad(test_random(3));
    if (kind < 7)
      return one_line_quad(2'(test_random(4)), fresh_line(TILED, -1));
    desc = random_desc(4, 16384);
    u0 = test_random(32768);
    v0 = test_random(32768);
    if (kind < 9)
      return window_quad(desc, u0, v0);
    return spread_quad(desc, u0, v0);
  endfunction

  // ------------------------------------------------------------------
  // Runs
  // ------------------------------------------------------------------

  task automatic test_workload();
    int    start_count;
    int    window_count;
    int    requests_before;
    int    latency_max;
    int    groups;
    int    passes;
    quad_t quad;

    plan_hot_textures();
    note("warm-up over three textures");
    warm_hot_textures();

    // Latency counts the rising edges from acceptance to the one that
    // raises tex_rsp_valid, as in "accepted on edge n, valid after n+13".
    note("latency of single uncontended hits");
    latency_max = 0;
    for (int t = 0; t < 6; t++) begin
      wait_cycles(20);
      send_probe(hot_quad(t % 3));
      wait_idle("latency probe");
      if (probe_latency_last > latency_max)
        latency_max = probe_latency_last;
    end
    $display("FIGURE hit_latency_cycles %0d", latency_max);
    if (latency_max > 16 || latency_max <= 0)
      fail($sformatf("hit latency %0d clocks, the bound is 16", latency_max));

    // sixteen resident lines: three more groups, plus any bank conflicts
    quad = make_quad(hot_desc[0], 15, 0, 31, 2, 15, 4, 31, 6);
    groups = quad_groups(quad);
    passes = quad_passes(quad);
    wait_cycles(20);
    send_probe(quad);
    wait_idle("wide latency probe");
    note($sformatf("hit of %0d groups and %0d bank reads returned after %0d clocks",
                   groups, passes, probe_latency_last));
    if (probe_latency_last > 16 + passes - 1)
      fail($sformatf("hit of %0d groups took %0d clocks, the bound is 16 and %0d further bank reads",
                     groups, probe_latency_last, passes - 1));

    note("steady hits, one quad offered every clock");
    requests_before = l2_requests;
    start_count = quads_returned;
    for (int i = 0; i < 1600; i++)
      send(hot_quad(i % 3 == 0 ? test_random(3) : i % 3));
    while (quads_returned < start_count + 300)
      @(posedge clk_core);
    start_count = quads_returned;
    wait_cycles(1000);
    window_count = quads_returned - start_count;
    $display("FIGURE hit_quads_per_kcycle %0d", window_count);
    wait_idle("steady state", 8000);
    if (l2_requests != requests_before)
      fail($sformatf("%0d line requests during the steady hits", l2_requests - requests_before));
    note($sformatf("%0d quads returned in 1000 clocks", window_count));
  endtask

  task automatic test_layouts();
    logic [63:0] desc;
    logic [63:0] recent [4];
    int          found;
    int          lines;
    int          slot;
    int          edge_pct;
    quad_t       quad;
    int          seen [4][17];
    bit          pattern_seen [logic [20:0]];
    logic [20:0] pattern;
    logic [239:0] lone;
    logic [239:0] covered;
    int          kept;
    int          pairs;

    set_traffic(100, 0, 90, 5, 4, 40, 10);
    for (int c = 0; c < 4; c++)
      for (int n = 0; n <= 16; n++)
        seen[c][n] = 0;

    note("footprints of one to sixteen lines in every layout code");
    for (int code = 0; code < 4; code++) begin
      for (int n = 1; n <= 16; n++) begin
        found = 0;
        for (int attempt = 0; attempt < 5000 && found == 0; attempt++) begin
          desc = make_desc(2'(code), 36'(test_random64()), 14'(test_random(301)));
          if (n <= 4 && test_random(2) == 0)
            quad = window_quad(desc, int'(test_random(32768)), 32767 - 64 * n);
          else begin
            edge_pct = 10 * test_random(11);
            quad = spread_quad(desc, int'(test_random(30000)), 30 * n, edge_pct);
          end
          if (int'(quad_lines(quad).count) == n) begin
            send(quad);
            send(quad);
            seen[code][n]++;
            found = 1;
          end
        end
        if (found == 0)
          fail($sformatf("bench found no quad of %0d lines in layout %0d", n, code));
      end
      wait_idle("footprint sweep");
    end

    note("texture edges: coordinate and address wrap");
    for (int code = 0; code < 4; code++) begin
      desc = make_desc(2'(code), 36'hF_FFFF_FFF0 + 36'(test_random(16)), 14'h3FFF);
      send(make_quad(desc, 32767, 32767, 32766, 0, 0, 32767, 32767, 5));
      desc = make_desc(2'(code), 36'(test_random64()), 14'd0);
      send(make_quad(desc, 32767, 100, 32767, 32767, 15, 32767, 3, 3));
      desc = make_desc(2'(code), 36'(test_random64()), 14'(test_random(16384)));
      send(make_quad(desc, 32767, 32767, 32767, 32767, 32767, 32767, 32767, 32767));
    end
    wait_idle("edges");

    note("random textures, coordinates and spreads, with reuse");
    for (int i = 0; i < 4; i++)
      recent[i] = random_desc(4, 16384);
    for (int i = 0; i < 240; i++) begin
      if (test_random(10) < 3) begin
        slot = test_random(4);
        recent[slot] = random_desc(4, test_random(4) == 0 ? 4 : 16384);
      end
      desc = recent[test_random(4)];
      case (test_random(4))
        0: quad = spread_quad(desc, int'(test_random(64)), 40);
        1: quad = random_quad(desc, 14, 10, 14, 10);
        default: quad = random_quad(desc, 0, 42, 0, 42);
      endcase
      lines = int'(quad_lines(quad).count);
      seen[int'(desc[51:50])][lines]++;
      send(quad);
    end
    wait_idle("random layouts", 20000);

    for (int code = 0; code < 4; code++) begin
      string counts;
      counts = "";
      for (int n = 1; n <= 16; n++)
        counts = {counts, $sformatf(" %0d", seen[code][n])};
      note($sformatf("layout code %0d, quads by line count 1..16:%s", code, counts));
    end

    // Each quad goes once and differs from the one before, so that a lane
    // left unwritten cannot show the right texel by chance.
    note("lookup groups over new patterns of first texels");
    kept = 0;
    for (int i = 0; i < 3000 && kept < 200; i++) begin
      quad = edge_quad();
      lines = int'(quad_lines(quad).count);
      pattern = {5'(lines), first_texels(quad)};
      if (lines >= 3 && lines <= 9 && !pattern_seen.exists(pattern)) begin
        pattern_seen[pattern] = 1'b1;
        send(quad);
        kept++;
      end
    end
    wait_idle("group patterns", 20000);
    note($sformatf("%0d quads of 3 to 9 lines, each with a new pattern of first texels", kept));

    note("the last two texels in conflict in one bank");
    covered = '0;
    kept = 0;
    for (int i = 0; i < 4000; i++) begin
      quad = crowded_quad();
      lone = lone_clashes(quad);
      if ((lone & ~covered) != '0) begin
        covered = covered | lone;
        send(quad);
        kept++;
      end
    end
    wait_idle("bank conflicts", 20000);
    pairs = $countones(covered[239:120]);
    note($sformatf("%0d quads leave %0d texel pairs as the only conflict before the first read and %0d after a later one",
                   kept, $countones(covered[119:0]), pairs));
    if (pairs < 40)
      fail($sformatf("bench setup: only %0d texel pairs reached as the last conflict", pairs));
  endtask

  task automatic test_misses();
    logic [35:0] line_a;
    logic [35:0] line_b;
    logic [35:0] blocker;
    logic [35:0] new_first;
    logic [35:0] new_second;
    logic [35:0] ways [8];
    logic [35:0] pool [16];
    logic [35:0] low_ways [8];
    logic [35:0] high_ways [8];
    logic [35:0] evicted;
    logic [35:0] low_evicted;
    logic [35:0] base;
    logic [6:0]  state;
    logic [6:0]  low_state;
    logic [6:0]  high_state;
    int          set;
    int          low_set;
    int          high_set;
    int          target;
    int          low_target;
    int          high_target;
    int          returned_before;
    int          requests_before;
    int          swap;
    quad_t       pair_quad;
    line_list_t  pair_lines;
    logic [35:0] set_lines [64][8];
    logic [6:0]  set_states [64];
    logic [35:0] newcomers [64];
    int          newcomer_requests [64];
    int          victim_plan [64][16];
    int          set_order [64];

    set_quiet_traffic();
    invalidate_cache();

    note("two misses to one line make one request");
    line_a = fresh_line(TILED, -1);
    hold_line(line_a);
    returned_before = quads_returned;
    send(one_line_quad(TILED, line_a));
    send(one_line_quad(TILED, line_a));
    wait_cycles(3);
    send(one_line_quad(TILED, line_a));
    wait_cycles(60);
    if (quads_returned != returned_before)
      fail("a quad returned before its line was filled");
    if (requests_for(line_a) != 1)
      fail($sformatf("line requested %0d times, expected once", requests_for(line_a)));
    release_line(line_a);
    wait_idle("shared miss");
    if (requests_for(line_a) != 1)
      fail($sformatf("line requested %0d times, expected once", requests_for(line_a)));

    note("hits behind a held miss keep their order");
    blocker = fresh_line(TILED, -1);
    hold_line(blocker);
    returned_before = quads_returned;
    send(one_line_quad(TILED, blocker));
    send(one_line_quad(TILED, line_a));
    send(one_line_quad(TILED, line_a));
    wait_cycles(80);
    if (quads_returned != returned_before)
      fail("a hit returned ahead of an older miss");
    release_line(blocker);
    wait_idle("hit behind miss");

    note("PLRU turned back to a way allocated but not yet filled");
    fill_set(TILED, 5, ways);
    for (int w = 0; w < 8; w++)
      send(one_line_quad(TILED, ways[w]));
    wait_idle("PLRU order");
    wait_cycles(16);
    new_first = fresh_line(TILED, 5);
    new_second = fresh_line(TILED, 5);
    hold_line(new_first);
    send(one_line_quad(TILED, new_first));
    wait_cycles(12);
    send(one_line_quad(TILED, ways[1]));
    send(one_line_quad(TILED, ways[2]));
    send(one_line_quad(TILED, ways[4]));
    wait_cycles(4);
    send(one_line_quad(TILED, new_second));
    wait_cycles(80);
    release_line(new_first);
    wait_idle("PLRU turn-back");

    note("a miss does not evict a line an older queued quad still reads");
    fill_set(TILED, 21, ways);
    blocker = fresh_line(TILED, 40);
    hold_line(blocker);
    send(one_line_quad(TILED, blocker));
    send(one_line_quad(TILED, ways[0]));
    send(one_line_quad(TILED, ways[1]));
    send(one_line_quad(TILED, ways[2]));
    send(one_line_quad(TILED, ways[4]));
    send(one_line_quad(TILED, fresh_line(TILED, 21)));
    wait_cycles(80);
    release_line(blocker);
    wait_idle("queued victim");

    note("fills racing lookups of the same set");
    set_traffic(100, 0, 100, 0, 1, 10, 30);
    for (int i = 0; i < 16; i++)
      pool[i] = fresh_line(LINEAR, 9);
    for (int i = 0; i < 80; i++)
      send(one_line_quad(LINEAR, pool[test_random(i < 20 ? 4 : 16)]));
    wait_idle("racing fills");

    note("fills racing lookups across sets and layouts");
    set_traffic(80, 5, 80, 5, 1, 30, 20);
    for (int i = 0; i < 16; i++)
      pool[i] = fresh_line(TILED, 30 + (i % 3));
    for (int i = 0; i < 120; i++) begin
      line_a = pool[test_random(16)];
      send(one_line_quad(test_random(2) == 0 ? TILED : MORTON, line_a));
    end
    wait_idle("racing fills 2");

    // A fill of an empty set takes ways 0 to 7 in order and touches every
    // node of the tree, so each set's PLRU state is known from then on. Each
    // round steers every set to a planned victim with hits, lets the in-use
    // bits clear, and sends one miss per set; the next round's miss is the
    // line that this one evicted, so it must make a line request again.
    note("tree PLRU victims in every set");
    set_quiet_traffic();
    invalidate_cache();
    for (int s = 0; s < 64; s++)
      for (int w = 0; w < 8; w++) begin
        set_lines[s][w] = fresh_line(TILED, s);
        send(one_line_quad(TILED, set_lines[s][w]));
      end
    wait_idle("PLRU fill", 20000);
    wait_cycles(16);
    for (int s = 0; s < 64; s++) begin
      set_states[s] = '0;
      for (int w = 0; w < 8; w++)
        set_states[s] = plru_touch(set_states[s], w);

      // every way twice, in a random order
      for (int r = 0; r < 16; r++)
        victim_plan[s][r] = r % 8;
      for (int r = 15; r > 0; r--) begin
        target = test_random(r + 1);
        swap = victim_plan[s][r];
        victim_plan[s][r] = victim_plan[s][target];
        victim_plan[s][target] = swap;
      end
      newcomers[s] = fresh_line(TILED, s);
      set_order[s] = s;
    end
    for (int round = 0; round < 16; round++) begin
      requests_before = l2_requests;
      for (int s = 0; s < 64; s++) begin
        ways = set_lines[s];
        state = set_states[s];
        steer_victim(TILED, ways, victim_plan[s][round], state);
        set_states[s] = state;
      end
      wait_idle("PLRU hits", 20000);
      wait_cycles(16);
      if (l2_requests != requests_before)
        fail($sformatf("PLRU round %0d: %0d line requests for hits on resident lines",
                       round, l2_requests - requests_before));

      // misses in a new order of sets each round
      for (int s = 63; s > 0; s--) begin
        target = test_random(s + 1);
        swap = set_order[s];
        set_order[s] = set_order[target];
        set_order[target] = swap;
      end
      for (int i = 0; i < 64; i++) begin
        set = set_order[i];
        newcomer_requests[set] = requests_for(newcomers[set]);
        send(one_line_quad(TILED, newcomers[set]));
      end
      wait_idle("PLRU misses", 20000);
      wait_cycles(16);
      for (int s = 0; s < 64; s++) begin
        target = victim_plan[s][round];
        if (requests_for(newcomers[s]) != newcomer_requests[s] + 1)
          fail($sformatf("PLRU round %0d, set %0d: the line %s made %0d line requests, expected 1",
                         round, s, round == 0 ? "new to the set" : "evicted in the last round",
                         requests_for(newcomers[s]) - newcomer_requests[s]));
        evicted = set_lines[s][target];
        set_lines[s][target] = newcomers[s];
        set_states[s] = plru_touch(set_states[s], target);
        newcomers[s] = evicted;
      end
    end
    for (int s = 0; s < 64; s++) begin
      newcomer_requests[s] = requests_for(newcomers[s]);
      send(one_line_quad(TILED, newcomers[s]));
    end
    wait_idle("PLRU last misses", 20000);
    for (int s = 0; s < 64; s++)
      if (requests_for(newcomers[s]) != newcomer_requests[s] + 1)
        fail($sformatf("PLRU set %0d: the line evicted from way %0d in the last round hit",
                       s, victim_plan[s][15]));

    note("two misses of one group replace in their own sets");
    invalidate_cache();
    base = fresh_line(LINEAR, -1);
    while (used_lines.exists(base + 36'd1))
      base = fresh_line(LINEAR, -1);
    used_lines[base + 36'd1] = 1'b1;
    low_set = int'(set_of(LINEAR, base));
    high_set = int'(set_of(LINEAR, base + 36'd1));
    fill_set(LINEAR, low_set, low_ways);
    fill_set(LINEAR, high_set, high_ways);
    low_state = '0;
    for (int w = 0; w < 8; w++)
      low_state = plru_touch(low_state, w);
    high_state = low_state;
    low_target = test_random(8);
    high_target = (low_target + 1 + int'(test_random(7))) % 8;
    steer_victim(LINEAR, low_ways, low_target, low_state);
    steer_victim(LINEAR, high_ways, high_target, high_state);
    wait_idle("PLRU hits in two sets");
    wait_cycles(16);

    // pitch 0 keeps every row in line base + u / 16
    pair_quad = random_quad(make_desc(LINEAR, base, 14'd0), 16, 15, 0, 8);
    pair_quad.u[14:0] = 15'(test_random(15));
    pair_lines = quad_lines(pair_quad);
    if (pair_lines.count != 5'd2 || pair_lines.key[0][35:0] != base || pair_lines.key[1][35:0] != base + 36'd1)
      fail("bench built a two-line quad with the wrong lines");
    send(pair_quad);
    wait_idle("two misses in one group");
    wait_cycles(16);
    low_evicted = low_ways[low_target];
    low_ways[low_target] = base;
    evicted = high_ways[high_target];
    high_ways[high_target] = base + 36'd1;
    probe_set(LINEAR, low_ways, low_evicted, low_target, $sformatf("first lookup, set %0d", low_set));
    probe_set(LINEAR, high_ways, evicted, high_target, $sformatf("second lookup, set %0d", high_set));
  endtask

  task automatic test_epochs();
    logic [35:0] ways [8];
    logic [35:0] blocker;
    logic [35:0] target;
    logic [35:0] base;
    logic [63:0] desc;
    logic [31:0] data;
    bit          dropped;
    quad_t       wide;
    int          pitch;
    int          returned_before;

    set_quiet_traffic();
    invalidate_cache();

    note("thrash one set behind a long miss, then a miss in that set");
    fill_set(TILED, 12, ways);
    blocker = fresh_line(TILED, 50);
    hold_line(blocker);
    returned_before = quads_returned;
    send(one_line_quad(TILED, blocker));
    for (int w = 0; w < 8; w++)
      send(one_line_quad(TILED, ways[w]));
    send(one_line_quad(TILED, fresh_line(TILED, 12)));
    send(one_line_quad(TILED, ways[3]));
    wait_cycles(100);
    if (quads_returned != returned_before)
      fail("quads returned ahead of the held miss");
    note("invalidate while the set is thrashed");
    reg_start(1'b1, COMMAND, INVALIDATE, 1'b0, 4000);
    wait_cycles(200);
    release_line(blocker);
    reg_finish(data, dropped);
    if (dropped)
      fail("invalidate behind the thrashed set did not complete");
    resident.delete();
    wait_idle("thrash");

    note("a quad of five lines whose second group meets a full set");
    fill_set(TILED, 17, ways);
    returned_before = quads_returned;
    blocker = fresh_line(TILED, 51);
    hold_line(blocker);
    send(one_line_quad(TILED, blocker));
    for (int w = 0; w < 8; w++)
      send(one_line_quad(TILED, ways[w]));
    target = fresh_line(TILED, 17);
    pitch = 202;
    base = target - 36'd100;
    desc = make_desc(TILED, base, 14'(pitch));
    wide = make_quad(desc, 3, 3, 401, 1, 402, 2, 2, 2);
    if (int'(quad_lines(wide).count) != 5)
      fail("bench built a wide quad with the wrong line count");
    mark_used(wide);
    send(wide);
    send(one_line_quad(TILED, ways[5]));
    wait_cycles(150);
    if (quads_returned != returned_before)
      fail("quads returned ahead of the held miss");
    release_line(blocker);
    wait_idle("wide quad at a full set");

    note("epoch swaps between the groups of a quad");
    for (int delay = 0; delay < 6; delay++) begin
      fill_set(TILED, 24 + delay, ways);
      blocker = fresh_line(TILED, 52 + delay);
      hold_line(blocker);
      send(one_line_quad(TILED, blocker));
      wait_cycles(delay);
      desc = make_desc(TILED, ways[0], 14'(8 * (3 + delay) + 2));
      wide = make_quad(desc, 3, 3, 403, 3, 3, 3, 403, 3);
      mark_used(wide);
      send(wide);
      for (int i = 0; i < 8; i++)
        send(one_line_quad(TILED, fresh_line(TILED, 24 + delay)));
      wait_cycles(120);
      release_line(blocker);
      wait_idle("epoch swap sweep");
    end

    note("two-group quads back to back with misses in their sets");
    set_traffic(70, 5, 90, 5, 2, 40, 0);
    for (int i = 0; i < 60; i++) begin
      desc = make_desc(TILED, fresh_line(TILED, 33) - 36'd100, 14'(8 * test_random(50) + 2));
      wide = make_quad(desc, 3, 3, 401, 1, 403, 3, 3 + 4 * test_random(3), 3);
      mark_used(wide);
      send(wide);
      if (test_random(2) == 0)
        send(one_line_quad(TILED, fresh_line(TILED, 33)));
    end
    wait_idle("two-group stream", 8000);
  endtask

  task automatic test_fifo_full();
    logic [63:0] desc;
    logic [35:0] blocker;
    logic [35:0] base;
    quad_t       six [4];
    int          accepted_before;
    int          total;
    int          requests_before;
    int          returned_before;

    set_quiet_traffic();
    invalidate_cache();

    note("64 six-line quads behind one held miss");
    base = fresh_line(LINEAR, -1);
    for (int i = 0; i < 64; i++)
      used_lines[base + 36'(i)] = 1'b1;
    desc = make_desc(LINEAR, base, 14'd7);
    for (int i = 0; i < 4; i++) begin
      six[i] = make_quad(desc, 16 * (i % 2) + 15, i / 2, 16 * (i % 2) + 16, i / 2,
                         16 * (i % 2) + 15, i / 2 + 1, 16 * (i % 2) + 16, i / 2 + 1);
      if (int'(quad_lines(six[i]).count) != 6)
        fail("bench built a six-line quad with the wrong line count");
      send(six[i]);
    end
    wait_idle("six-line warm-up");
    blocker = fresh_line(TILED, -1);
    hold_line(blocker);
    send(one_line_quad(TILED, blocker));
    accepted_before = quads_accepted;
    returned_before = quads_returned;
    for (int i = 0; i < 64; i++)
      send(six[test_random(4)]);
    wait_accepted(accepted_before + 65, 600, "six-line quads behind a held miss");
    note($sformatf("%0d quads accepted behind the held miss", quads_accepted - accepted_before - 1));

    note("full FIFO pushes back on tex_req_ready");
    for (int i = 0; i < 64; i++)
      send(six[test_random(4)]);
    for (int waited = 0; waited < 1000 && west_stall_run < 64; waited++)
      @(posedge clk_core);
    total = quads_accepted - accepted_before;
    if (west_stall_run < 64)
      fail("tex_req_ready never stayed low with the FIFO full");
    else
      note($sformatf("ready held low with %0d quads accepted since the held miss", total));
    if (quads_returned != returned_before)
      fail("quads returned ahead of the held miss");
    release_line(blocker);
    wait_idle("full FIFO", 8000);

    note("sixteen outstanding misses fill the miss table");
    requests_before = l2_requests;
    l2_hold_all = 1'b1;
    for (int i = 0; i < 20; i++)
      send(one_line_quad(TILED, fresh_line(TILED, i)));
    for (int waited = 0; waited < 1000 && l2_requests - requests_before < 16; waited++)
      @(posedge clk_core);
    wait_cycles(100);
    if (l2_requests - requests_before != 16)
      fail($sformatf("%0d line requests with the fills held, expected 16", l2_requests - requests_before));
    if (fills_outstanding() != 16)
      fail($sformatf("%0d fills outstanding, expected 16", fills_outstanding()));
    l2_hold_all = 1'b0;
    l2_latency_min = 0;
    l2_latency_max = 2;
    wait_idle("miss table");
    if (l2_requests - requests_before != 20)
      fail($sformatf("%0d line requests, expected 20", l2_requests - requests_before));

    note("fill credits run out under wide misses");
    l2_starved_cycles = 0;
    for (int i = 0; i < 24; i++) begin
      desc = random_desc(3, 1000);
      if (test_random(2) == 0)
        send(spread_quad(desc, int'(test_random(30000)), 1000));
      else
        send(one_line_quad(TILED, fresh_line(TILED, -1)));
    end
    wait_idle("credits", 8000);
    note($sformatf("%0d clocks with a beat ready and no credit", l2_starved_cycles));
  endtask

  // report a change of a placed group's results at once
  int t2_changes_seen;

  always @(negedge clk_core) begin
    if (t2_changes != t2_changes_seen) begin
      t2_changes_seen = t2_changes;
      fail("a slot was placed again, or its way or miss entry changed, after every slot of its group was placed");
    end
  end

  // start counting the identifiers of new line requests
  task automatic watch_ids();
    for (int id = 0; id < 16; id++)
      id_seen[id] = 1'b0;
    id_count = 0;
    id_watch = 1'b1;
  endtask

  // fills outstanding for the eight lines of the eight-pass quad
  function automatic int slow_fills_outstanding(logic [35:0] first);
    int count;
    count = 0;
    for (int id = 0; id < 16; id++)
      for (int row = 0; row < 8; row++)
        if (l2_busy[id] && l2_line[id] == first + 36'(8 * row))
          count++;
    return count;
  endfunction

  // a quad of four fresh lines, so one group with four misses
  function automatic quad_t four_line_quad();
    logic [35:0] base;
    quad_t       quad;
    base = fresh_line(LINEAR, -1);
    for (int i = 0; i < 8; i++)
      used_lines[base + 36'(i)] = 1'b1;
    quad = make_quad(make_desc(LINEAR, base, 14'd0), 0, 0, 32, 0, 64, 0, 96, 0);
    if (int'(quad_lines(quad).count) != 4)
      fail("bench built a four-line quad with the wrong line count");
    return quad;
  endfunction

  task automatic test_miss_ids();
    logic [63:0] desc;
    logic [35:0] base;
    logic [35:0] blocker;
    logic [35:0] slow_line;
    quad_t       six [4];
    quad_t       slow;
    logic [35:0] clash [6];
    int          requests_before;
    int          beats_before;
    int          missing;

    set_quiet_traffic();
    invalidate_cache();
    t2_watch_on = 1'b1;

    // Build six-line quads that hit once warm.
    base = fresh_line(LINEAR, -1);
    for (int i = 0; i < 64; i++)
      used_lines[base + 36'(i)] = 1'b1;
    desc = make_desc(LINEAR, base, 14'd7);
    for (int i = 0; i < 4; i++) begin
      six[i] = make_quad(desc, 16 * (i % 2) + 15, i / 2, 16 * (i % 2) + 16, i / 2,
                         16 * (i % 2) + 15, i / 2 + 1, 16 * (i % 2) + 16, i / 2 + 1);
      send(six[i]);
    end
    wait_idle("six-line warm-up");

    note("four-miss groups wait in T2 behind a full FIFO, fills held");
    l2_hold_all = 1'b1;
    rsp_ready_pct = 0;
    requests_before = l2_requests;
    beats_before = l2_beats_sent;
    t2_placed_clocks = 0;
    for (int i = 0; i < 80; i++)
      send(six[test_random(4)]);
    for (int i = 0; i < 5; i++)
      send(four_line_quad());
    for (int waited = 0; waited < 1000 && west_stall_run < 64; waited++)
      @(posedge clk_core);
    if (west_stall_run < 64)
      fail("tex_req_ready never stayed low with the FIFO full");
    if (l2_requests != requests_before)
      fail($sformatf("%0d line requests before the FIFO drained", l2_requests - requests_before));

    // Let one response go every 40 clocks, so each four-miss group in
    // turn waits in T2 with its slots placed.
    note("step the responses, sixteen requests expected before any fill");
    watch_ids();
    for (int step = 0; step < 60 && id_count < 16; step++) begin
      rsp_ready_pct = 100;
      @(posedge clk_core);
      rsp_ready_pct = 0;
      wait_cycles(40);
    end
    rsp_ready_pct = 100;
    wait_cycles(100);
    if (t2_watch_bound) begin
      note($sformatf("placed groups waited %0d clocks in T2 for the FIFO", t2_placed_clocks));
      if (t2_placed_clocks < 100)
        fail($sformatf("groups with every slot placed waited only %0d clocks in T2", t2_placed_clocks));
    end else begin
      note("no tag unit to watch in this build, so only the ports are checked");
    end
    if (id_count != 16)
      fail($sformatf("%0d line requests with distinct identifiers and every fill held, expected 16", id_count));
    if (fills_outstanding() != 16)
      fail($sformatf("%0d fills outstanding, expected 16", fills_outstanding()));
    if (l2_beats_sent != beats_before)
      fail("a fill beat was sent while every fill was held");
    id_watch = 1'b0;
    l2_hold_all = 1'b0;
    wait_idle("four-miss groups", 8000);
    if (l2_requests - requests_before != 20)
      fail($sformatf("%0d line requests for 20 missing lines", l2_requests - requests_before));

    note("every identifier free again once idle");
    l2_hold_all = 1'b1;
    watch_ids();
    for (int i = 0; i < 16; i++)
      send(one_line_quad(TILED, fresh_line(TILED, -1)));
    for (int waited = 0; waited < 2000 && id_count < 16; waited++)
      @(posedge clk_core);
    wait_cycles(50);
    missing = 0;
    for (int id = 0; id < 16; id++)
      if (!id_seen[id])
        missing++;
    if (missing != 0 || id_count != 16)
      fail($sformatf("%0d requests with fills held, %0d identifiers of 0 to 15 never used", id_count, missing));
    id_watch = 1'b0;
    l2_hold_all = 1'b0;
    wait_idle("sixteen single misses");

    // The older epoch holds only an eight-pass quad, whose fills are held
    // so that the blocker cannot take one of its miss entries. The quad is
    // released some clocks after it leaves F1, while the FIFO is full again
    // behind the blocker, so the swap falls into a T2 wait.
    note("epoch swap while a placed group waits for the FIFO");
    slow_line = fresh_line(LINEAR, -1);
    for (int i = 0; i < 64; i++)
      used_lines[slow_line + 36'(i)] = 1'b1;
    slow = make_quad(make_desc(LINEAR, slow_line, 14'd8), 14, 0, 14, 2, 14, 4, 14, 6);
    if (quad_passes(slow) < 8)
      fail($sformatf("bench built an eight-pass quad with %0d passes", quad_passes(slow)));
    for (int row = 0; row < 8; row++)
      hold_line(slow_line + 36'(8 * row));
    send(slow);
    wait_cycles(60);
    blocker = fresh_line(TILED, -1);
    hold_line(blocker);
    send(one_line_quad(TILED, blocker));
    for (int i = 0; i < 6; i++) begin
      clash[i] = fresh_line(TILED, 2 * i + int'(set_of(LINEAR, slow_line) & 6'd1));
      hold_line(clash[i]);
      send(one_line_quad(TILED, clash[i]));
    end
    for (int i = 0; i < 84; i++)
      send(one_line_quad(TILED, fresh_line(TILED, -1)));
    for (int waited = 0; waited < 2000 && west_stall_run < 64; waited++)
      @(posedge clk_core);
    if (west_stall_run < 64)
      fail("tex_req_ready never stayed low behind the held miss");
    t2_fifo_swaps = 0;
    t2_placed_swaps = 0;
    for (int row = 0; row < 8; row++)
      release_line(slow_line + 36'(8 * row));

    // Release the fills of the lines in the eight-pass quad's half once its
    // own beats are sent, so that their beats hold some of its passes.
    for (int waited = 0; waited < 400 && slow_fills_outstanding(slow_line) > 0; waited++)
      @(posedge clk_core);
    for (int i = 0; i < 6; i++)
      release_line(clash[i]);
    wait_cycles(100);
    if (t2_watch_bound) begin
      note($sformatf("%0d epoch swaps while a group waited in T2 for the FIFO, %0d of them with every slot placed",
                     t2_fifo_swaps, t2_placed_swaps));
      if (t2_placed_swaps == 0)
        fail("no epoch swap while a group with every slot placed waited in T2 for the FIFO");
    end
    release_line(blocker);
    wait_idle("epoch swap in a T2 wait", 8000);
    t2_watch_on = 1'b0;
  endtask

  task automatic test_backpressure();
    quad_t       fast [64];
    quad_t       slow [64];
    logic [63:0] slow_desc;
    int          passes_total;
    int          groups_total;
    longint      first_edge;
    int          span;
    int          quad_passes_value;

    set_quiet_traffic();
    plan_hot_textures();

    note("conflicting hits take their extra bank reads");
    for (int attempt = 0; attempt < 50; attempt++) begin
      slow_desc = make_desc(TILED, 36'(test_random64()) & ~36'h7, 14'd4);
      if (plan_region(slow_desc, 0, 15, 0, 15) <= 8)
        break;
      plan_hot_textures();
    end
    for (int i = 0; i < 64; i++) begin
      fast[i] = hot_quad(i % 3);
      if (quad_passes(fast[i]) != 1)
        fail($sformatf("bench model: a conflict-free window of layout %0d needs %0d bank reads",
                       layout_of(fast[i].desc), quad_passes(fast[i])));
      for (int attempt = 0; attempt < 200; attempt++) begin
        slow[i] = random_quad(slow_desc, 0, 14, 0, 14);
        if (quad_passes(slow[i]) > 1 && quad_groups(slow[i]) == 1)
          break;
      end
      send(slow[i]);
    end
    warm_hot_textures();

    for (int i = 0; i < 64; i++)
      send(fast[i]);
    first_edge = -1;
    while (first_edge < 0) begin
      @(posedge clk_core);
      if (expect_queue.size() > 0)
        first_edge = expect_queue[0].accepted;
    end
    wait_idle("conflict-free stream");
    span = int'(last_response_edge - first_edge);
    note($sformatf("64 conflict-free hits: %0d clocks from first acceptance to last return", span));

    passes_total = 0;
    groups_total = 0;
    for (int i = 0; i < 64; i++) begin
      quad_passes_value = quad_passes(slow[i]);
      passes_total += quad_passes_value;
      groups_total += quad_groups(slow[i]);
      send(slow[i]);
    end
    first_edge = -1;
    while (first_edge < 0) begin
      @(posedge clk_core);
      if (expect_queue.size() > 0)
        first_edge = expect_queue[0].accepted;
    end
    wait_idle("conflicting stream");
    span = int'(last_response_edge - first_edge);
    note($sformatf("64 conflicting hits needing %0d bank reads: %0d clocks", passes_total, span));
    if (span < passes_total)
      fail($sformatf("conflicting quads returned in %0d clocks, fewer than their %0d bank reads",
                     span, passes_total));
    if (span > passes_total + groups_total + 64)
      fail($sformatf("conflicting quads took %0d clocks for %0d bank reads", span, passes_total));

    note("random east and north back-pressure");
    set_traffic(60, 8, 60, 8, 2, 60, 20);
    for (int i = 0; i < 400; i++) begin
      if (test_random(4) == 0)
        send(slow[test_random(64)]);
      else
        send(mixed_quad());
    end
    wait_idle("back-pressure", 30000);
  endtask

  task automatic test_core_reset();
    logic [35:0] held;
    logic [35:0] line;
    logic [31:0] data;
    bit          dropped;
    quad_t       first;
    int          accepted_before;
    longint      offered_edge;
    realtime     release_time;
    realtime     id_ack_time;
    realtime     ctrl_ack_time;
    realtime     id_again_time;
    bit          in_reset;

    plan_hot_textures();
    set_quiet_traffic();
    warm_hot_textures();

    note("mid-traffic reset with fills outstanding, east held, a miss pending");
    set_traffic(100, 0, 90, 0, 20, 120, 10);
    held = fresh_line(TILED, -1);
    hold_line(held);
    send(one_line_quad(TILED, held));
    for (int i = 0; i < 60; i++)
      send(mixed_quad());
    wait_cycles(50);
    rsp_ready_pct = 0;
    wait_cycles(30);
    if (fills_outstanding() == 0)
      fail("bench setup: no fill outstanding at the reset");
    note($sformatf("reset with %0d quads outstanding and %0d fills outstanding",
                   expect_queue.size(), fills_outstanding()));
    count_model_on = 1'b1;
    fork
      core_reset(8);
      begin
        wait_cycles(4);
        note("STATUS read while the core is in reset");
        reg_start(1'b0, STATUS, 32'd0, 1'b0, 400);
      end
    join
    release_time = $realtime;
    l2_hold_line.delete();
    set_quiet_traffic();

    // a quad offered in the first cycle after release
    first = one_line_quad(TILED, fresh_line(TILED, -1));
    accepted_before = quads_accepted;
    send(first);
    wait_core_running();
    offered_edge = core_release_edge;
    wait_accepted(accepted_before + 1, 40, "quad offered in the first cycle after release");
    note($sformatf("first quad after release accepted %0d clocks after the release edge",
                   last_accept_edge - offered_edge));
    if (last_accept_edge - offered_edge > 4)
      fail($sformatf("first quad after release accepted %0d clocks after release, allowed 4",
                     last_accept_edge - offered_edge));
    reg_finish(data, dropped);
    if (dropped)
      fail("STATUS read across the core reset did not complete");
    else if (reg_ack_time < release_time)
      fail("STATUS read during the core reset acknowledged before the release");
    else if (data[0] !== 1'b0)
      fail($sformatf("STATUS %h after a core reset, FILL_ERROR must be 0", data));
    wait_idle("after core reset");
    check_counters("counters after a core reset");
    reg_expect(STATUS, 32'h0, "STATUS idle after core reset");
    count_model_on = 1'b0;

    note("stray fill beat sets FILL_ERROR and returns its credit");
    l2_inject.push_back({4'd5, 1'b0, 256'hDEAD});
    wait_idle("stray beat");
    reg_expect(STATUS, 32'h1, "STATUS after a stray beat");
    write_register(COMMAND, CLEAR_ERROR);
    reg_expect(STATUS, 32'h0, "STATUS after CLEAR_ERROR");

    note("repeated fill beat is dropped");
    line = fresh_line(TILED, -1);
    hold_line(line);
    send(one_line_quad(TILED, line));
    while (requests_for(line) == 0)
      @(posedge clk_core);
    wait_cycles(2);
    for (int id = 0; id < 16; id++)
      if (l2_busy[id] && l2_line[id] == line) begin
        l2_inject.push_back({4'(id), 1'b1, line_beat(line, 1)});
        l2_inject.push_back({4'(id), 1'b1, ~line_beat(line, 1)});
        l2_inject.push_back({4'(id), 1'b0, line_beat(line, 0)});
      end
    wait_idle("repeated beat");
    release_line(line);
    reg_expect(STATUS, 32'h1, "STATUS after a repeated beat");
    write_register(COMMAND, CLEAR_ERROR);

    note("reset with half-filled lines, then reused miss identifiers");
    set_traffic(100, 0, 100, 0, 30, 60, 0);
    for (int i = 0; i < 12; i++)
      send(one_line_quad(TILED, fresh_line(TILED, -1)));
    wait_cycles(45);
    core_reset(6);
    set_quiet_traffic();
    wait_core_running();
    for (int i = 0; i < 30; i++)
      send(mixed_quad());
    wait_idle("after second core reset", 8000);

    note("reset with quads offered every clock");
    set_traffic(50, 5, 80, 5, 2, 30, 0);
    for (int i = 0; i < 200; i++)
      send(mixed_quad());
    wait_cycles(150);
    core_reset(5);
    set_quiet_traffic();
    wait_core_running();
    for (int i = 0; i < 40; i++)
      send(mixed_quad());
    wait_idle("after third core reset", 8000);

    note("ID, CTRL and an unmapped address read while rst_core_n is held low");
    id_expect("ID before the fourth core reset");
    set_traffic(50, 5, 80, 5, 2, 30, 0);
    for (int i = 0; i < 100; i++)
      send(mixed_quad());
    wait_cycles(60);
    if (send_queue.size() == 0)
      fail("bench setup: traffic ended before the fourth core reset");
    fork
      begin
        core_reset(120);
        release_time = $realtime;
      end
      begin
        while (core_fall_edges < 4)
          @(posedge clk_core);
        id_expect("ID read while rst_core_n is low");
        id_ack_time = reg_ack_time;
        reg_expect(CTRL, 32'h3, "CTRL read while rst_core_n is low");
        ctrl_ack_time = reg_ack_time;
        reg_expect(8'h18, 32'h0, "unmapped address 18 read while rst_core_n is low");
        id_expect("ID read again while rst_core_n is low");
        id_again_time = reg_ack_time;
        in_reset = !rst_core_n && core_fall_edges >= 4;
      end
    join
    if (id_ack_time >= release_time || ctrl_ack_time >= release_time || id_again_time >= release_time)
      fail("ID and CTRL reads were not all acknowledged while rst_core_n was low");
    else if (!in_reset)
      fail("bench setup: the core left reset before the reads while it was in reset ended");
    else
      note($sformatf("ID read acknowledged %0.1f ns before rst_core_n was released",
                     (release_time - id_ack_time) / 1ns));
    set_quiet_traffic();
    wait_core_running();
    for (int i = 0; i < 20; i++)
      send(mixed_quad());
    wait_idle("after fourth core reset", 8000);
    id_expect("ID after the fourth core reset");
    reg_expect(CTRL, 32'h3, "CTRL after the fourth core reset");
    reg_expect(STATUS, 32'h0, "STATUS idle after the fourth core reset");
    reg_expect(COMMAND, 32'h0, "COMMAND read after the fourth core reset");
  endtask

  task automatic test_reg_reset();
    logic [31:0] data;
    bit          dropped;
    quad_t       quad;
    int          accepted_before;

    plan_hot_textures();
    set_quiet_traffic();
    warm_hot_textures();
    reg_expect(CTRL, 32'h3, "CTRL after power-up reset");

    note("register reset in mid-traffic drops a core access");
    set_traffic(80, 3, 90, 3, 4, 40, 30);
    for (int i = 0; i < 400; i++)
      send(mixed_quad());
    write_register(CTRL, 32'h1);
    reg_expect(CTRL, 32'h1, "CTRL written");
    reg_start(1'b0, STATUS, 32'd0);
    wait_cycles(3);
    fork
      reg_reset(6);
      begin
        while (!(reg_fall_edges >= 3))
          @(posedge clk_core);
        note("CTRL read while the register side is in reset");
        reg_finish(data, dropped);
        reg_start(1'b0, CTRL, 32'd0, 1'b0, 400);
      end
    join
    reg_finish(data, dropped);
    if (dropped)
      fail("CTRL read across the register reset did not complete");
    else if (data !== 32'h3)
      fail($sformatf("CTRL %h after a register reset, expected 3", data));
    if (send_queue.size() == 0)
      fail("bench setup: traffic ended before the register reset");

    note("access in the first cycle after a register reset");
    reg_reset(5);
    reg_start(1'b0, HIT_COUNT, 32'd0, 1'b1, 400);
    reg_finish(data, dropped);
    if (dropped)
      fail("HIT_COUNT read in the first cycle after reset did not complete");
    reg_reset(4);
    reg_start(1'b0, CTRL, 32'd0, 1'b1, 400);
    reg_finish(data, dropped);
    if (dropped || data !== 32'h3)
      fail($sformatf("CTRL read in the first cycle after reset gave %h", data));

    note("ID read in the first cycle after a register reset, quads flowing");
    if (send_queue.size() == 0)
      fail("bench setup: traffic ended before the ID reads after a register reset");
    accepted_before = quads_accepted;
    reg_reset(5);
    id_expect("ID read in the first cycle after a register reset", 1'b1);
    if (first_offer_edge != 4)
      fail($sformatf("bench setup: ID read offered after clk_reg edge %0d of the release, not 4",
                     first_offer_edge));
    reg_expect(CTRL, 32'h3, "CTRL after the ID read in the first cycle");
    note("ID read raised in the first clk_reg cycle after the pin rises, held until served");
    reg_reset(4);
    id_expect("ID read raised while the register side leaves reset", 1'b0, 6);
    if (first_offer_edge != 1)
      fail($sformatf("bench setup: ID read offered after clk_reg edge %0d of the release, not 1",
                     first_offer_edge));
    if (quads_accepted == accepted_before)
      fail("bench setup: no quad accepted across the ID reads after register resets");
    else
      note($sformatf("%0d quads accepted across the ID reads after register resets",
                     quads_accepted - accepted_before));
    reg_expect(CTRL, 32'h3, "CTRL after the ID reads after register resets");
    write_register(CTRL, 32'h1);
    id_expect("ID with CTRL 1");
    reg_expect(CTRL, 32'h1, "CTRL written 1 around ID reads");
    write_register(CTRL, 32'h3);
    reg_expect(CTRL, 32'h3, "CTRL written 3 around ID reads");

    note("register reset during an invalidate");
    reg_start(1'b1, COMMAND, INVALIDATE, 1'b0, 4000);
    wait_cycles(30);
    reg_reset(5);
    wait_reg_running();
    reg_expect(STATUS, 32'h0, "STATUS after a dropped invalidate", 32'h1);
    wait_idle("traffic across register resets", 30000);
    reg_expect(STATUS, 32'h0, "STATUS idle after register resets");

    note("ENABLE low survives a core reset");
    set_quiet_traffic();
    write_register(CTRL, 32'h2);
    wait_cycles(12);
    enable_low_watch = 1'b1;
    core_reset(6);
    quad = hot_quad(1);
    send(quad);
    wait_core_running();
    wait_cycles(60);
    enable_low_watch = 1'b0;
    accepted_before = quads_accepted;
    write_register(CTRL, 32'h3);
    wait_accepted(accepted_before + 1, 40, "quad after ENABLE set again");
    wait_idle("enable");

    note("core access during a core reset");
    fork
      core_reset(10);
      begin
        wait_cycles(3);
        reg_start(1'b0, HIT_COUNT, 32'd0, 1'b0, 400);
      end
    join
    reg_finish(data, dropped);
    if (dropped)
      fail("HIT_COUNT read across a core reset did not complete");
    else if (data !== 32'h0)
      fail($sformatf("HIT_COUNT %0d read across a core reset, expected 0", data));
    wait_core_running();

    note("both resets together");
    core_reset(12, 1'b1);
    wait_core_running();
    wait_reg_running();
    reg_expect(CTRL, 32'h3, "CTRL after both resets");
    for (int i = 0; i < 20; i++)
      send(mixed_quad());
    wait_idle("after both resets");
  endtask

  // A register reset while clk_core is stopped drops an invalidate that the
  // core has taken. The core must serve the next access as that access.
  task automatic test_clock_stop_invalidate();
    logic [31:0] data;
    bit          dropped;
    int          misses;
    int          waited;

    set_quiet_traffic();

    note("invalidate dropped with clk_core stopped, then a core access");
    for (int round = 0; round < 4; round++) begin
      invalidate_cache();
      clear_counters();
      l2_hold_all = 1'b1;
      misses = 3 + round;
      for (int i = 0; i < misses; i++)
        send(one_line_quad(TILED, fresh_line(TILED, -1)));
      for (waited = 0; waited < 1000 && fills_outstanding() < misses; waited++)
        @(posedge clk_core);
      if (fills_outstanding() != misses)
        fail($sformatf("%0d fills outstanding, expected %0d", fills_outstanding(), misses));
      wait_cycles(20);

      // the core takes the invalidate and waits for the held fills
      reg_start(1'b1, COMMAND, INVALIDATE, 1'b0, 4000);
      repeat (12) @(posedge clk_reg);
      core_clock_stop = 1'b1;
      repeat (2) @(posedge clk_reg);
      reg_reset(5);
      wait_reg_running();
      if (round % 2 == 0)
        reg_start(1'b0, MISS_COUNT, 32'd0, 1'b0, 4000);
      else
        reg_start(1'b1, COMMAND, CLEAR_COUNTERS, 1'b0, 4000);
      repeat (8) @(posedge clk_reg);
      core_clock_stop = 1'b0;
      l2_hold_all = 1'b0;
      reg_finish(data, dropped);
      if (dropped)
        fail("core access after a register reset with clk_core stopped did not complete");
      else if (round % 2 == 0 && data !== 32'(misses))
        fail($sformatf("MISS_COUNT %0d after a register reset dropped an invalidate with clk_core stopped, expected %0d",
                       data, misses));
      wait_idle("dropped invalidate", 4000);
      resident.delete();
      if (round % 2 == 1)
        reg_expect(MISS_COUNT, 32'd0, "CLEAR_COUNTERS after a register reset dropped an invalidate with clk_core stopped");
    end

  endtask

  // A register reset while clk_core is stopped drops a read, swept over the
  // clock at which the clock stops. The core must not act on a request that
  // rose and was dropped while its clock stood.
  task automatic test_clock_stop_read();
    logic [35:0] lines [4];
    int          requests_before;

    set_quiet_traffic();

    note("read dropped with clk_core stopped at each clock of its crossing");
    for (int stop = 0; stop < 24; stop++) begin
      invalidate_cache();
      clear_counters();
      for (int i = 0; i < 4; i++) begin
        lines[i] = fresh_line(TILED, -1);
        send(one_line_quad(TILED, lines[i]));
      end
      wait_idle("lines for the dropped read");
      l2_inject.push_back({4'd5, 1'b0, 256'hDEAD});
      wait_idle("stray beat before the dropped read");

      reg_start(1'b0, STATUS, 32'd0, 1'b0, 4000);
      while (reg_req !== 1'b1)
        @(posedge clk_core);
      wait_cycles(stop / 2);
      core_clock_stop = 1'b1;
      repeat (2) @(posedge clk_reg);
      if (!reg_done) begin
        reg_reset(5);
        wait_reg_running();
        repeat (6) @(posedge clk_reg);
      end
      core_clock_stop = 1'b0;
      wait_cycles(200);

      // nothing was written, so nothing may have changed
      reg_expect(MISS_COUNT, 32'd4, "MISS_COUNT after a read dropped with clk_core stopped");
      reg_expect(STATUS, 32'h1, "FILL_ERROR after a read dropped with clk_core stopped", 32'h1);
      requests_before = l2_requests;
      for (int i = 0; i < 4; i++)
        send(one_line_quad(TILED, lines[i]));
      wait_idle("lines after the dropped read");
      if (l2_requests != requests_before)
        fail($sformatf("%0d lines fetched again after a read dropped with clk_core stopped",
                       l2_requests - requests_before));
      write_register(COMMAND, CLEAR_ERROR);
    end
  endtask

  task automatic test_invalidate();
    logic [31:0] data;
    logic [35:0] held;
    bit          dropped;
    int          misses_before;
    quad_t       wide;
    logic [63:0] wide_desc;

    plan_hot_textures();
    set_quiet_traffic();

    note("CTRL and unmapped addresses");
    reg_expect(CTRL, 32'h3, "CTRL reset value");
    write_register(CTRL, 32'h0);
    reg_expect(CTRL, 32'h0, "CTRL written 0");
    write_register(CTRL, 32'hFFFF_FFFF);
    reg_expect(CTRL, 32'h3, "CTRL written all ones");
    write_register(CTRL, 32'h1);
    reg_expect(CTRL, 32'h1, "CTRL written 1");
    write_register(CTRL, 32'h3);
    for (int a = 'h14; a < 'h100; a += 4)
      if (a == ID)
        id_expect("ID among the unmapped addresses");
      else if (a < 'h40 || a % 32 == 28)
        reg_expect(8'(a), 32'h0, $sformatf("unmapped address %h", a));

    note("ID decode: addresses one bit away from ID, and byte addresses inside it");
    // No lookup has happened in this run yet, so MISS_COUNT (0x10) reads 0,
    // and COMMAND (0x04) reads 0 too.
    for (int b = 0; b < 8; b++)
      reg_expect(ID ^ 8'(1 << b), 32'h0, $sformatf("address %h, bit %0d away from ID", ID ^ 8'(1 << b), b));
    reg_expect(8'h17, 32'h0, "byte address 17 inside the ID word");
    reg_expect(8'h16, 32'h0, "byte address 16 inside the ID word, again");
    id_expect("ID after its neighbours");
    write_register(CTRL, 32'h2);
    id_expect("ID with CTRL 2");
    reg_expect(CTRL, 32'h2, "CTRL written 2 around ID reads");
    write_register(CTRL, 32'h3);
    write_register(8'h18, 32'hFFFF_FFFF);
    write_register(8'hFC, 32'h0);
    write_register(8'h15, 32'hFFFF_FFFF);
    reg_expect(CTRL, 32'h3, "CTRL after writes to unmapped addresses");
    reg_expect(STATUS, 32'h0, "STATUS idle");
    id_expect("ID after writes to unmapped addresses");

    note("counters against counted lookups");
    invalidate_cache();
    clear_counters();
    check_counters("counters cleared");
    count_model_on = 1'b1;
    warm_hot_textures();
    for (int i = 0; i < 200; i++)
      send(hot_quad(test_random(3)));
    wide_desc = make_desc(LINEAR, hot_desc[0][35:0], 14'd5);
    for (int i = 0; i < 20; i++) begin
      wide = random_quad(wide_desc, 13, 19, 0, 5);
      send(wide);
    end
    wait_idle("counted traffic");
    check_counters("counters after mixed hits and misses");

    note("COUNT low stops the counters");
    write_register(CTRL, 32'h1);
    wait_cycles(10);
    count_model_on = 1'b0;
    for (int i = 0; i < 40; i++)
      send(hot_quad(test_random(3)));
    wait_idle("uncounted traffic");
    check_counters("counters with COUNT low");
    write_register(CTRL, 32'h3);
    wait_cycles(10);
    count_model_on = 1'b1;

    note("BUSY while a miss is held");
    held = light_line(MORTON);
    hold_line(held);
    send(one_line_quad(MORTON, held));
    wait_cycles(30);
    reg_expect(STATUS, 32'h2, "STATUS with a miss held");
    release_line(held);
    wait_idle("busy");
    reg_expect(STATUS, 32'h0, "STATUS idle again");

    note("CLEAR_ERROR and CLEAR_COUNTERS");
    l2_inject.push_back({4'd11, 1'b1, 256'h0});
    wait_idle("stray beat");
    reg_expect(STATUS, 32'h1, "STATUS after a stray beat");

    note("writes to ID are acknowledged and ignored (FILL_ERROR set, counters running)");
    if (model_hits == 0 || model_misses == 0)
      fail("bench setup: a counter is zero before the writes to ID");
    id_write(32'hFFFF_FFFF, "ID written all ones");
    id_expect("ID after a write of all ones");
    id_write(32'h0, "ID written zero");
    id_expect("ID after a write of zero");
    reg_expect(CTRL, 32'h3, "CTRL after writes to ID");
    reg_expect(STATUS, 32'h1, "STATUS after writes to ID, FILL_ERROR kept");
    reg_expect(COMMAND, 32'h0, "COMMAND read after writes to ID");
    check_counters("counters after writes to ID");
    write_register(COMMAND, CLEAR_ERROR);
    reg_expect(STATUS, 32'h0, "STATUS after CLEAR_ERROR");
    clear_counters();
    check_counters("counters after CLEAR_COUNTERS");

    note("invalidate during traffic");
    set_traffic(100, 0, 100, 0, 5, 20, 40);
    for (int i = 0; i < 300; i++)
      send(i % 10 == 9 ? one_line_quad(TILED, light_line(TILED)) : hot_quad(test_random(3)));
    wait_cycles(120);
    inval_held = 1'b0;
    inval_released = 1'b0;
    inval_watch = 1'b1;
    reg_start(1'b1, COMMAND, INVALIDATE, 1'b0, 4000);
    while (!reg_done && !inval_released)
      @(posedge clk_core);
    if (!inval_held)
      fail("INVALIDATE acknowledged before the block drained with tex_req_ready low");
    reg_finish(data, dropped);
    if (dropped)
      fail("INVALIDATE did not complete");
    else if (!inval_held)
      fail("INVALIDATE acknowledged without holding tex_req_ready low");
    else
      note($sformatf("ready held low from clock %0d to %0d", inval_hold_edge,
                     inval_released ? inval_release_edge : cycle));
    while (!inval_released)
      @(posedge clk_core);
    inval_watch = 1'b0;
    if (send_queue.size() == 0)
      fail("bench setup: traffic ended before the invalidate finished");
    wait_idle("traffic after invalidate", 8000);
    foreach (first_touch[key])
      if (!requested_since_release.exists(key[35:0]))
        fail($sformatf("line %h hit after the invalidate", key[35:0]));
    note($sformatf("%0d lines touched after the invalidate, all missed", first_touch.size()));
    check_counters("counters across an invalidate");
    count_model_on = 1'b0;
  endtask

  task automatic test_passthrough();
    set_traffic(70, 5, 80, 5, 2, 40, 40);
    plan_hot_textures();
    for (int i = 0; i < 100; i++)
      send(mixed_quad());
    wait_cycles(150);
    core_reset(7);
    wait_cycles(40);
    reg_reset(3);
    wait_cycles(50);
    for (int i = 0; i < 60; i++)
      send(mixed_quad());
    wait_cycles(30);
    core_reset(3, 1'b1);
    wait_cycles(20);
    reg_reset(2);
    wait_cycles(7);
    core_reset(4);
    wait_core_running();
    wait_reg_running();
    for (int i = 0; i < 60; i++)
      send(mixed_quad());
    wait_cycles(40);

    note("both resets with scan_mode high");
    scan_reset(6);
    for (int i = 0; i < 40; i++)
      send(mixed_quad());
    wait_cycles(60);
    scan_reset(3);
    reg_expect(CTRL, 32'h3, "CTRL after a reset with scan_mode high");
    for (int i = 0; i < 40; i++)
      send(mixed_quad());
    wait_idle("pass-through", 8000);
    note($sformatf("ldret_out checked in %0d clocks across %0d core resets", ldret_checks, core_resets));
  endtask

  task automatic test_alias();
    logic [35:0] line;
    logic [63:0] linear_desc;
    logic [63:0] tiled_desc;
    logic [63:0] morton_desc;
    logic [63:0] alt_desc;
    logic [35:0] base;

    set_quiet_traffic();
    invalidate_cache();

    note("a tiled quad reads a line being fetched for a linear quad");
    line = fresh_line(LINEAR, -1);
    hold_line(line);
    send(one_line_quad(LINEAR, line));
    wait_cycles(30);
    send(one_line_quad(TILED, line));
    wait_cycles(30);
    if (requests_for(line) != 2)
      fail($sformatf("line %h requested %0d times for two layouts, expected 2", line, requests_for(line)));
    send(one_line_quad(MORTON, line));
    wait_cycles(30);
    if (requests_for(line) != 3)
      fail($sformatf("line %h requested %0d times for three layouts, expected 3", line, requests_for(line)));
    release_line(line);
    wait_idle("alias fetch");

    note("the same address hits once per layout");
    for (int i = 0; i < 12; i++)
      send(one_line_quad(2'(i % 4), line));
    wait_idle("alias hits");
    if (requests_for(line) != 3)
      fail($sformatf("line %h requested %0d times after hits, expected 3", line, requests_for(line)));

    note("textures of three layouts over one address range");
    base = fresh_line(LINEAR, -1);
    for (int i = 1; i < 256; i++)
      used_lines[base + 36'(i)] = 1'b1;
    linear_desc = make_desc(LINEAR, base, 14'd3);
    tiled_desc = make_desc(TILED, base, 14'd4);
    morton_desc = make_desc(MORTON, base, 14'd0);
    alt_desc = make_desc(LINEAR_ALT, base, 14'd3);
    set_traffic(80, 5, 80, 5, 2, 30, 10);
    for (int i = 0; i < 200; i++) begin
      case (test_random(4))
        0: send(random_quad(linear_desc, 0, 42, 0, 22));
        1: send(random_quad(tiled_desc, 0, 16, 0, 16));
        2: send(random_quad(morton_desc, 0, 16, 0, 16));
        default: send(random_quad(alt_desc, 0, 42, 0, 22));
      endcase
    end
    wait_idle("alias textures", 8000);
  endtask

  task automatic test_random_mix();
    logic [31:0] data;
    int          phase_quads;

    plan_hot_textures();
    set_quiet_traffic();
    warm_hot_textures();
    for (int phase = 0; phase < 8; phase++) begin
      rsp_ready_pct = 30 + test_random(71);
      rsp_burst_pct = test_random(10);
      l2_ready_pct = 30 + test_random(71);
      l2_burst_pct = test_random(10);
      l2_latency_min = test_random(10);
      l2_latency_max = l2_latency_min + 10 + test_random(150);
      west_gap_pct = test_random(60);
      l2_send_pct = 40 + test_random(61);
      note($sformatf("phase %0d: east ready %0d%%, L2 ready %0d%%, fill latency %0d to %0d",
                     phase, rsp_ready_pct, l2_ready_pct, l2_latency_min, l2_latency_max));
      phase_quads = 60 + test_random(100);
      for (int i = 0; i < phase_quads; i++)
        send(mixed_quad());
      case (test_random(4))
        0: begin
          wait_cycles(test_random(200));
          write_register(CTRL, 32'h2);
          wait_cycles(test_random(60));
          write_register(CTRL, 32'h3);
        end
        1: begin
          wait_cycles(test_random(200));
          invalidate_cache(8000);
        end
        2: begin
          wait_cycles(test_random(200));
          read_register(STATUS, data);
          read_register(MISS_COUNT, data);
        end
        default: ;
      endcase
      wait_idle($sformatf("random phase %0d", phase), 40000);
    end
  endtask

  // Each run has its own process, which keeps the simulator's generated
  // code in separate functions.
  bit test_started;
  bit test_finished;

  initial begin
    wait (test_started);
    if (test_name == "workload") begin
      test_workload();
      test_finished = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "layouts") begin
      test_layouts();
      test_finished = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "misses") begin
      test_misses();
      test_finished = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "epochs") begin
      test_epochs();
      test_finished = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "fifo_full") begin
      test_fifo_full();
      test_miss_ids();
      test_finished = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "backpressure") begin
      test_backpressure();
      test_finished = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "core_reset") begin
      test_core_reset();
      test_finished = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "reg_reset") begin
      test_reg_reset();
      test_clock_stop_invalidate();
      test_clock_stop_read();
      test_finished = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "invalidate") begin
      test_invalidate();
      test_finished = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "passthrough") begin
      test_passthrough();
      test_finished = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "alias") begin
      test_alias();
      test_finished = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "random") begin
      test_random_mix();
      test_finished = 1'b1;
    end
  end

  // ------------------------------------------------------------------
  // Start
  // ------------------------------------------------------------------

  initial begin
    test_started = 1'b0;
    test_finished = 1'b0;
    core_clock_stop = 1'b0;
    errors = 0;
    cycle = 0;
    core_ticks = 0;
    core_fall_edges = 0;
    core_rise_edges = 0;
    core_reset_seen = 1'b0;
    core_running = 1'b0;
    core_flushed = 1'b0;
    scan_reset_on = 1'b0;
    core_resets = 0;
    core_release_edge = 0;
    reg_fall_edges = 0;
    reg_rise_edges = 0;
    reg_reset_seen = 1'b0;
    reg_running = 1'b0;
    west_valid = 1'b0;
    west_gap_pct = 0;
    west_pause = 1'b0;
    west_stall_run = 0;
    quads_accepted = 0;
    last_accept_edge = 0;
    enable_low_watch = 1'b0;
    head_first_valid = -1;
    quads_returned = 0;
    last_response_edge = 0;
    probe_latency_last = 0;
    rsp_waiting = 1'b0;
    rsp_data_held = '0;
    rsp_ready_pct = 100;
    rsp_burst_pct = 0;
    rsp_low_left = 0;
    count_model_on = 1'b0;
    model_hits = 0;
    model_misses = 0;
    inval_watch = 1'b0;
    inval_held = 1'b0;
    inval_released = 1'b0;
    inval_hold_edge = 0;
    inval_release_edge = 0;
    for (int id = 0; id < 16; id++) begin
      l2_busy[id] = 1'b0;
      l2_line[id] = '0;
      l2_request_edge[id] = 0;
      for (int beat = 0; beat < 2; beat++) begin
        l2_pending[id][beat] = 1'b0;
        l2_due[id][beat] = 0;
      end
    end
    for (int s = 0; s < 64; s++)
      extra_load[s] = 0;
    l2_credits = 4;
    l2_requests = 0;
    l2_hold_all = 1'b0;
    l2_ready_pct = 100;
    l2_burst_pct = 0;
    l2_low_left = 0;
    l2_send_pct = 100;
    l2_latency_min = 4;
    l2_latency_max = 12;
    l2_starved_cycles = 0;
    credit_wait = 0;
    l2_beats_sent = 0;
    l2_waiting = 1'b0;
    l2_request_held = '0;
    id_watch = 1'b0;
    id_count = 0;
    t2_watch_on = 1'b0;
    t2_changes = 0;
    t2_changes_seen = 0;
    t2_placed_clocks = 0;
    t2_fifo_swaps = 0;
    t2_placed_swaps = 0;
    ldret_checks = 0;
    for (int i = 0; i < 4; i++)
      ldret_history[i] = '0;
    reg_cmd_pending = 1'b0;
    reg_cmd_write = 1'b0;
    reg_cmd_addr = '0;
    reg_cmd_wdata = '0;
    reg_cmd_after_release = 1'b0;
    reg_timeout = 400;
    reg_done = 1'b0;
    reg_dropped = 1'b0;
    reg_result = '0;
    reg_ack_time = 0;
    reg_drop = 1'b0;
    reg_state = 0;
    reg_wait = 0;
    reg_idle_ticks = 0;
    first_offer_edge = 0;

    // inputs start known, resets not yet asserted
    rst_core_n = 1'b1;
    rst_reg_n = 1'b1;
    tex_req_valid = 1'b0;
    tex_req_u = '0;
    tex_req_v = '0;
    tex_req_desc = '0;
    tex_rsp_ready = 1'b0;
    l2_req_ready = 1'b0;
    l2_fill_valid = 1'b0;
    l2_fill_id = '0;
    l2_fill_beat = 1'b0;
    l2_fill_data = '0;
    ldret_in = '0;
    reg_req = 1'b0;
    reg_write = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = '0;

    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.943;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    watchdog_cycles = 200000;
    core_random_state = 64'h5DEECE66D ^ 64'(seed);
    reg_random_state = 64'hB5297A4D3F84D5B5 ^ 64'(seed);
    test_random_state = 64'h68E31DA4B3A5C1D7 ^ (64'(seed) << 17);
    for (int i = 0; i < test_name.len(); i++)
      test_random_state = test_random_state * 64'd31 + 64'(test_name[i]);
    line_cursor = {4'(next_random(test_random_state)), 32'h0001_0000};
    note($sformatf("clk_core period %0.3f ns, seed %0d", period_ns, seed));

    // Assert both resets after time zero, so the synchronizers see a
    // falling pin and the reset counts start from it.
    #(0.2ns);
    rst_core_n = 1'b0;
    rst_reg_n = 1'b0;
    repeat (24) @(posedge clk_core);
    #(period_ns * 0.4 * 1ns);
    rst_core_n = 1'b1;
    rst_reg_n = 1'b1;
    wait_core_running();
    wait_reg_running();
    wait_cycles(4);

    case (test_name)
      "workload", "layouts", "misses", "epochs", "fifo_full", "backpressure",
      "core_reset", "reg_reset", "invalidate", "passthrough", "alias", "random": begin
        test_started = 1'b1;
        wait (test_finished);
      end
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    wait_idle("end of run", 20000);
    if (l2_credits != 4)
      fail($sformatf("L2 side holds %0d credits at the end, expected 4", l2_credits));
    note($sformatf("%0d quads accepted and %0d returned, %0d line requests, %0d fill beats, %0d clocks",
                   quads_accepted, quads_returned, l2_requests, l2_beats_sent, cycle));
    end_run();
  end

endmodule
