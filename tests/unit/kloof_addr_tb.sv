// Address unit testbench

`timescale 1ns/1ps

module kloof_addr_tb;
  import kloof_pkg::*;

  parameter int LOOKUPS = 4;
  parameter int SEED = 1;

  localparam longint LINE_MASK = (64'd1 << 36) - 1;

  typedef struct {
    int                 count;
    logic [1:0]         layout;
    logic [35:0]        lines [16];
    logic [5:0]         sets [16];
    logic [3:0]         texel_line [16];
    logic [3:0]         offset [16];
  } expect_t;

  logic                              clk = 1'b0;
  logic                              rst = 1'b1;
  logic                              tex_req_valid = 1'b0;
  logic                              tex_req_ready;
  logic [59:0]                       tex_req_u = '0;
  logic [59:0]                       tex_req_v = '0;
  logic [63:0]                       tex_req_desc = '0;
  logic                              ctl_enable = 1'b1;
  logic                              ctl_hold = 1'b0;
  logic                              addr_idle;
  logic                              grp_valid;
  logic                              grp_ready = 1'b1;
  logic [LOOKUPS-1:0]                grp_slot_valid;
  logic [LOOKUPS-1:0][35:0]          grp_line;
  logic [LOOKUPS-1:0][5:0]           grp_set;
  logic [1:0]                        grp_layout;
  logic                              grp_first;
  logic                              grp_last;
  logic [3:0]                        grp_index;
  logic [15:0][3:0]                  quad_texel_line;
  logic [15:0][3:0]                  quad_texel_offset;

  kloof_addr #(.LOOKUPS(LOOKUPS)) dut (
    .clk               (clk),
    .rst               (rst),
    .scan_en           (1'b0),
    .tex_req_valid     (tex_req_valid),
    .tex_req_ready     (tex_req_ready),
    .tex_req_u         (tex_req_u),
    .tex_req_v         (tex_req_v),
    .tex_req_desc      (tex_req_desc),
    .ctl_enable        (ctl_enable),
    .ctl_hold          (ctl_hold),
    .addr_idle         (addr_idle),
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
    .quad_texel_offset (quad_texel_offset)
  );

  always #5 clk = ~clk;

  expect_t           pending [$];
  int                errors = 0;
  int                group = 0;
  int                quads_done = 0;
  int                count_seen [17];
  int                layout_seen [4];
  longint            cycle = 0;

  always @(posedge clk) cycle <= cycle + 1;

  // Drive inputs 1 ns after the rising edge and sample at the falling edge,
  // so that no flop of the same edge, gated or not, sees a new input.
  task automatic step();
    @(posedge clk);
    #1;
  endtask

  // reference formulas, written from the specification tables
  function automatic longint interleave(input longint x, input longint y, input int bits);
    longint r = 0;
    for (int i = 0; i < bits; i++) begin
      r = r | (((x >> i) & 1) << (2 * i));
      r = r | (((y >> i) & 1) << (2 * i + 1));
    end
    return r;
  endfunction

  function automatic logic [5:0] reference_set(input longint line, input int layout);
    int fold = 0;
    int high;
    int low;
    for (int j = 0; j < 10; j++) begin
      fold = fold ^ int'((line >> (6 + 3 * j)) & 7);
    end
    if (layout == 2) begin
      low = int'(((line >> 4) & 1) << 2 | ((line >> 2) & 1) << 1 | (line & 1));
      high = int'(((line >> 5) & 1) << 2 | ((line >> 3) & 1) << 1 | ((line >> 1) & 1));
    end else begin
      low = int'(line & 7);
      high = int'((line >> 3) & 7);
    end
    high = high ^ fold ^ (layout << 1);
    return 6'((high << 3) | low);
  endfunction

  function automatic expect_t reference(input logic [59:0] u, input logic [59:0] v, input logic [63:0] desc);
    expect_t e;
    longint  base = longint'(desc[35:0]);
    longint  pitch = longint'(desc[49:36]);
    int      layout = int'(desc[51:50]);
    if (layout == 3) layout = 0;
    e.count = 0;
    e.layout = 2'(layout);
    for (int p = 0; p < 4; p++) begin
      for (int k = 0; k < 4; k++) begin
        longint uu = (longint'(u[15 * p +: 15]) + (k % 2)) & 16'h7fff;
        longint vv = (longint'(v[15 * p +: 15]) + (k / 2)) & 16'h7fff;
        longint line;
        int      offset;
        int      found = -1;
        case (layout)
          0: begin
            line = base + vv * pitch + uu / 16;
            offset = int'(uu % 16);
          end
          1: begin
            line = base + (vv / 4) * pitch + uu / 4;
            offset = int'(4 * (vv % 4) + uu % 4);
          end
          default: begin
            line = base + interleave(uu / 4, vv / 4, 13);
            offset = int'(interleave(uu % 4, vv % 4, 2));
          end
        endcase
        line = line & LINE_MASK;
        for (int i = 0; i < e.count; i++) begin
          if (longint'(e.lines[i]) == line) found = i;
        end
        if (found < 0) begin
          found = e.count;
          e.lines[found] = 36'(line);
          e.sets[found] = reference_set(line, layout);
          e.count++;
        end
        e.texel_line[4 * p + k] = 4'(found);
        e.offset[4 * p + k] = 4'(offset);
      end
    end
    return e;
  endfunction

  // quad generator, with styles that reach every line count
  task automatic make_quad(input int style, output logic [59:0] u, output logic [59:0] v, output logic [63:0] desc);
    logic [14:0] u0 = 15'($urandom);
    logic [14:0] v0 = 15'($urandom);
    logic [35:0] base = {4'($urandom), 32'($urandom)};
    logic [13:0] pitch = 14'($urandom);
    logic [1:0]  layout = 2'($urandom);
    if ($urandom_range(0, 9) == 0) pitch = '0;
    if ($urandom_range(0, 9) == 0) v0 = 15'h7fff - 15'($urandom_range(0, 4));
    if ($urandom_range(0, 9) == 0) u0 = 15'h7fff - 15'($urandom_range(0, 4));
    if ($urandom_range(0, 9) == 0) base = 36'hf_ffff_ffff - 36'($urandom_range(0, 3000));
    for (int p = 0; p < 4; p++) begin
      case (style)
        0: begin
          u[15 * p +: 15] = u0 + 15'($urandom_range(0, 2)) + 15'(p % 2);
          v[15 * p +: 15] = v0 + 15'($urandom_range(0, 2)) + 15'(p / 2);
        end
        1: begin
          u[15 * p +: 15] = u0 + 15'($urandom_range(0, 40));
          v[15 * p +: 15] = v0 + 15'($urandom_range(0, 12));
        end
        default: begin
          u[15 * p +: 15] = 15'($urandom);
          v[15 * p +: 15] = 15'($urandom);
        end
      endcase
    end
    desc = {12'($urandom), layout, pitch, base};
  endtask

  // expect every quad that the next edge takes
  always @(negedge clk) begin
    if (!rst && tex_req_valid && tex_req_ready) begin
      pending.push_back(reference(tex_req_u, tex_req_v, tex_req_desc));
    end
  end

  // check every group that the next edge hands over
  always @(negedge clk) begin
    if (!rst && grp_valid && grp_ready) begin
      if (pending.size() == 0) begin
        $display("ERROR: group with no quad outstanding at cycle %0d", cycle);
        errors++;
      end else begin
        expect_t e;
        logic    last;
        e = pending[0];
        last = ((group + 1) * LOOKUPS >= e.count);
        if (grp_layout != e.layout || grp_first != (group == 0) || grp_last != last || grp_index != 4'(group * LOOKUPS)) begin
          $display("ERROR: quad %0d group %0d header layout %0d first %0b last %0b index %0d, expected %0d %0b %0b %0d",
                   quads_done, group, grp_layout, grp_first, grp_last, grp_index, e.layout, group == 0, last, group * LOOKUPS);
          errors++;
        end
        for (int s = 0; s < LOOKUPS; s++) begin
          int n;
          n = group * LOOKUPS + s;
          if (grp_slot_valid[s] != (n < e.count)) begin
            $display("ERROR: quad %0d group %0d slot %0d valid %0b", quads_done, group, s, grp_slot_valid[s]);
            errors++;
          end else if (n < e.count && (grp_line[s] != e.lines[n] || grp_set[s] != e.sets[n])) begin
            $display("ERROR: quad %0d slot %0d line %h set %0d, expected %h %0d", quads_done, n, grp_line[s], grp_set[s], e.lines[n], e.sets[n]);
            errors++;
          end
        end
        for (int t = 0; t < 16; t++) begin
          if (quad_texel_line[t] != e.texel_line[t] || quad_texel_offset[t] != e.offset[t]) begin
            $display("ERROR: quad %0d texel %0d line %0d offset %0d, expected %0d %0d", quads_done, t,
                     quad_texel_line[t], quad_texel_offset[t], e.texel_line[t], e.offset[t]);
            errors++;
          end
        end
        if (last) begin
          void'(pending.pop_front());
          count_seen[e.count]++;
          layout_seen[e.layout]++;
          quads_done++;
          group = 0;
        end else begin
          group++;
        end
      end
    end
  end

  // offer one quad and wait until it is taken
  task automatic send(input logic [59:0] u, input logic [59:0] v, input logic [63:0] desc);
    logic taken;
    tex_req_valid = 1'b1;
    tex_req_u = u;
    tex_req_v = v;
    tex_req_desc = desc;
    do begin
      taken = tex_req_ready;
      step();
    end while (!taken);
    tex_req_valid = 1'b0;
  endtask

  int                accepted;
  int                first_accept;
  int                first_group;
  logic [59:0]       u;
  logic [59:0]       v;
  logic [63:0]       desc;
  expect_t           probe;

  int                seed;

  initial begin
    if (!$value$plusargs("seed=%d", seed)) seed = SEED;
    void'($urandom(seed));
    $display("kloof_addr_tb: LOOKUPS %0d, seed %0d", LOOKUPS, seed);

    // ready stays low in reset
    repeat (5) begin
      step();
      if (tex_req_ready) begin
        $display("ERROR: ready high in reset");
        errors++;
      end
    end
    rst = 1'b0;
    repeat (2) step();

    // random traffic with stalls on both sides
    $display("random traffic");
    fork
      begin
        for (int q = 0; q < 4000; q++) begin
          make_quad(q % 3, u, v, desc);
          send(u, v, desc);
          repeat ($urandom_range(0, 2)) step();
        end
      end
      begin
        forever begin
          step();
          grp_ready = ($urandom_range(0, 3) != 0);
        end
      end
    join_any
    disable fork;
    grp_ready = 1'b1;
    wait (pending.size() == 0);
    step();
    $display("  %0d quads checked", quads_done);

    // directed counts: linear, one texel column per pixel unless u mod 16 is 15
    $display("directed line counts");
    for (int n = 1; n <= 16; n++) begin
      repeat (20) begin
        make_quad(2, u, v, desc);
        desc[51:50] = 2'd0;
        desc[49:36] = 14'd1000;
        for (int p = 0; p < 4; p++) begin
          v[15 * p +: 15] = 15'(p * 3);
          u[15 * p +: 15] = 15'($urandom_range(0, 7) * 16 + $urandom_range(0, 13));
        end
        probe = reference(u, v, desc);
        if (probe.count <= n) begin
          send(u, v, desc);
        end
      end
    end
    for (int m = 0; m < 16; m++) begin
      // pixel p spans two columns when bit p of m is set, rows never merge
      make_quad(2, u, v, desc);
      desc[51:50] = 2'd0;
      desc[49:36] = 14'd1000;
      for (int p = 0; p < 4; p++) begin
        v[15 * p +: 15] = 15'(p * 3);
        u[15 * p +: 15] = m[p] ? 15'(16 * p + 15) : 15'(16 * p + 3);
      end
      send(u, v, desc);
      desc[49:36] = 14'd0;
      send(u, v, desc);
      for (int p = 0; p < 4; p++) begin
        v[15 * p +: 15] = 15'd9;
      end
      send(u, v, desc);
    end
    for (int trial = 0; trial < 400; trial++) begin
      // tiled corners: a pixel spans one, two or four tiles, and neighbours share
      make_quad(2, u, v, desc);
      desc[51:50] = 2'd1;
      desc[49:36] = 14'd1000;
      for (int p = 0; p < 4; p++) begin
        u[15 * p +: 15] = 15'(4 * $urandom_range(0, 3) + 3 * $urandom_range(0, 1));
        v[15 * p +: 15] = 15'(4 * $urandom_range(0, 3) + 3 * $urandom_range(0, 1));
      end
      send(u, v, desc);
    end

    // fifteen lines: the last two pixels share one tile
    u = {15'(4 * 21 + 3), 15'(4 * 20 + 3), 15'(4 * 10 + 3), 15'd3};
    v = {15'(4 * 6 + 3), 15'(4 * 5 + 3), 15'd3, 15'd3};
    send(u, v, desc);

    // thirteen lines: pixel 3 shares its top row with the bottom row of pixel 2
    desc[51:50] = 2'd0;
    u = {15'(32 + 3), 15'(32 + 15), 15'(16 + 15), 15'd15};
    v = {15'd7, 15'd6, 15'd3, 15'd0};
    send(u, v, desc);
    wait (pending.size() == 0);
    step();
    for (int n = 1; n <= 16; n++) begin
      if (count_seen[n] == 0) begin
        $display("ERROR: no quad of %0d lines", n);
        errors++;
      end
    end
    for (int l = 0; l < 3; l++) begin
      if (layout_seen[l] == 0) begin
        $display("ERROR: no quad of layout %0d", l);
        errors++;
      end
    end
    $display("  lines per quad seen: %p", count_seen);

    // one quad per clock for quads of up to LOOKUPS lines
    $display("throughput");
    accepted = 0;
    first_accept = -1;
    first_group = -1;
    fork
      begin
        for (int q = 0; q < 400; q++) begin
          do begin
            make_quad(0, u, v, desc);
            probe = reference(u, v, desc);
          end while (probe.count > LOOKUPS);
          send(u, v, desc);
          if (first_accept < 0) first_accept = int'(cycle);
          accepted++;
        end
      end
      begin
        while (first_group < 0) begin
          step();
          if (grp_valid && first_accept >= 0) first_group = int'(cycle);
        end
      end
    join
    if (int'(cycle) - first_accept != accepted - 1) begin
      $display("ERROR: %0d quads took %0d clocks", accepted, int'(cycle) - first_accept + 1);
      errors++;
    end
    $display("  %0d quads in %0d clocks, first group %0d clocks after acceptance", accepted, int'(cycle) - first_accept + 1, first_group - first_accept);
    // the group register loads on the third edge after the accepting one
    if (first_group - first_accept != 3) begin
      $display("ERROR: first group not on the third edge after acceptance");
      errors++;
    end
    wait (pending.size() == 0);
    step();

    // ready falls for enable low and for hold
    $display("enable and hold");
    tex_req_valid = 1'b1;
    ctl_enable = 1'b0;
    repeat (2) step();
    if (tex_req_ready) begin
      $display("ERROR: ready high with enable low");
      errors++;
    end
    ctl_enable = 1'b1;
    ctl_hold = 1'b1;
    repeat (2) step();
    if (tex_req_ready) begin
      $display("ERROR: ready high with hold");
      errors++;
    end
    tex_req_valid = 1'b0;
    repeat (6) step();
    if (!addr_idle) begin
      $display("ERROR: not idle after drain");
      errors++;
    end
    ctl_hold = 1'b0;
    repeat (3) step();
    if (!tex_req_ready) begin
      $display("ERROR: ready low after hold");
      errors++;
    end

    if (errors == 0) begin
      $display("kloof_addr_tb: 1 passed, 0 failed");
    end else begin
      $display("kloof_addr_tb: 0 passed, 1 failed (%0d errors)", errors);
    end
    $finish;
  end

  // watchdog
  initial begin
    #5ms;
    $display("ERROR: watchdog");
    $display("kloof_addr_tb: 0 passed, 1 failed (watchdog)");
    $finish;
  end

endmodule
