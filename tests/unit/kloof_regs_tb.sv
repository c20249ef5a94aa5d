// Register block testbench

`timescale 1ns/1ps

module kloof_regs_tb;
  import kloof_pkg::*;

  localparam real CORE_HALF = 0.4715;
  localparam real CORE_PERIOD = 0.943;
  localparam real REG_PERIOD = 5.0;
  localparam int CORE_BOUND = 12;
  localparam int LOCAL_BOUND = 4;
  localparam int ACCESS_LIMIT = 400;
  localparam int HIT_STEP = 4;
  localparam int MISS_STEP = 1;
  localparam int RESTART_OFFSETS = 83;
  localparam int ACCESS_PHASES = 8;
  localparam int ACCESS_STOP_EDGES = 40;
  localparam int DRAIN_PHASES = 4;
  localparam int DRAIN_STOP_EDGES = 5;
  localparam int CROSSING_ACCESSES = 9;
  localparam int SHOWN_ERRORS = 20;
  localparam logic [31:0] ID_VALUE = 32'h4B54_0102;

  typedef struct packed {
    logic        write;
    logic [7:0]  address;
    logic [31:0] data;
  } access_t;

  logic                      clk_core = 1'b0;
  logic                      clk_reg = 1'b0;
  logic                      rst_core_n = 1'b0;
  logic                      rst_reg_n = 1'b0;
  logic                      core_rst;
  logic                      reg_rst;
  logic                      reg_req = 1'b0;
  logic                      reg_ack;
  logic                      reg_write = 1'b0;
  logic [7:0]                reg_addr = '0;
  logic [31:0]               reg_wdata = '0;
  logic [31:0]               reg_rdata;
  logic [CTRL_W-1:0]         ctrl;
  logic                      core_req;
  core_op_t                  core_op;
  logic                      core_ack;
  logic                      core_busy;
  logic [31:0]               core_rdata;
  logic                      ctl_enable;
  logic                      ctl_count;
  logic                      ctl_hold;
  logic                      ctl_invalidate;
  logic                      ctl_clear_error;
  logic [LOOKUP_COUNT_W-1:0] hit_inc = '0;
  logic [LOOKUP_COUNT_W-1:0] miss_inc = '0;
  logic                      fill_error = 1'b0;
  logic                      addr_idle = 1'b1;
  logic                      tags_idle = 1'b1;
  logic                      miss_idle = 1'b1;
  logic                      fifo_idle = 1'b1;
  logic                      dstore_idle = 1'b1;
  logic                      xbar_idle = 1'b1;
  logic                      core_clock_stopped = 1'b0;
  logic                      unit_held = 1'b0;
  int                        errors = 0;
  int                        invalidates = 0;
  int                        clear_errors = 0;
  int                        core_edges = 0;
  logic [31:0]               data;

  // test results
  int                        passed = 0;
  int                        failed = 0;
  int                        test_errors = 0;
  int                        shown;
  int                        sequences;
  int                        failed_sequences;
  string                     scene = "";

  // last timed access
  int                        access_edges;
  int                        access_raise_edge;
  int                        access_ack_edge;
  int                        access_invalidates;
  int                        access_clear_errors;
  logic                      access_acked;

  // expected state of the core side
  logic [31:0]               status_expected;
  int                        clear_early;
  int                        clear_late;
  int                        expected_invalidates;
  int                        expected_clear_errors;

  // access dropped by the register reset
  access_t                   dropped_access;
  int                        dropped_edge;
  logic                      dropped_known;
  int                        start_invalidates;
  int                        start_clear_errors;

  kloof_reset u_reset (
    .clk_core   (clk_core),
    .rst_core_n (rst_core_n),
    .clk_reg    (clk_reg),
    .rst_reg_n  (rst_reg_n),
    .scan_mode  (1'b0),
    .core_rst   (core_rst),
    .reg_rst    (reg_rst)
  );

  kloof_regs u_regs (
    .clk        (clk_reg),
    .rst        (reg_rst),
    .reg_req    (reg_req),
    .reg_ack    (reg_ack),
    .reg_write  (reg_write),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_rdata  (reg_rdata),
    .ctrl       (ctrl),
    .core_req   (core_req),
    .core_op    (core_op),
    .core_ack   (core_ack),
    .core_busy  (core_busy),
    .core_rdata (core_rdata)
  );

  kloof_regs_core u_core (
    .clk             (clk_core),
    .rst             (core_rst),
    .reg_rst         (reg_rst),
    .ctrl            (ctrl),
    .core_req        (core_req),
    .core_op         (core_op),
    .core_ack        (core_ack),
    .core_busy       (core_busy),
    .core_rdata      (core_rdata),
    .ctl_enable      (ctl_enable),
    .ctl_count       (ctl_count),
    .ctl_hold        (ctl_hold),
    .ctl_invalidate  (ctl_invalidate),
    .ctl_clear_error (ctl_clear_error),
    .hit_inc         (hit_inc),
    .miss_inc        (miss_inc),
    .fill_error      (fill_error),
    .addr_idle       (addr_idle),
    .tags_idle       (tags_idle),
    .miss_idle       (miss_idle),
    .fifo_idle       (fifo_idle),
    .dstore_idle     (dstore_idle),
    .xbar_idle       (xbar_idle)
  );

  // core clock, held low while stopped
  always begin
    #CORE_HALF clk_core = 1'b1;
    #CORE_HALF clk_core = 1'b0;
    wait (!core_clock_stopped);
  end

  always #2.5 clk_reg = ~clk_reg;

  always @(posedge clk_core) core_edges++;

  // read data is zero while the acknowledge is low
  always @(negedge clk_reg) begin
    if (!reg_ack && reg_rdata != '0) begin
      $display("ERROR: read data %h with acknowledge low", reg_rdata);
      errors++;
    end
  end

  always @(negedge clk_core) begin
    if (ctl_invalidate) invalidates++;
    if (ctl_clear_error) clear_errors++;
  end

  // one four-phase access, with a time limit
  task automatic access(input logic write, input logic [7:0] address, input logic [31:0] wdata, output logic [31:0] rdata);
    int wait_clocks = 0;
    @(negedge clk_reg);
    reg_req = 1'b1;
    reg_write = write;
    reg_addr = address;
    reg_wdata = wdata;
    do begin
      @(negedge clk_reg);
      wait_clocks++;
    end while (!reg_ack && wait_clocks < 2000);
    if (!reg_ack) begin
      $display("ERROR: no acknowledge for address %h", address);
      errors++;
    end
    rdata = reg_rdata;
    reg_req = 1'b0;
    do @(negedge clk_reg); while (reg_ack);
  endtask

  task automatic expect_read(input logic [7:0] address, input logic [31:0] value);
    logic [31:0] rdata;
    access(1'b0, address, '0, rdata);
    if (rdata !== value) begin
      $display("ERROR: read %h gave %h, expected %h", address, rdata, value);
      errors++;
    end
  endtask

  // count edges from a reset pin change to the domain reset
  task automatic check_core_reset_edges();
    int edges;
    @(negedge clk_core);
    rst_core_n = 1'b0;
    edges = 0;
    while (!core_rst) begin
      @(posedge clk_core);
      edges++;
      #0.1;
    end
    if (edges != 2) begin
      $display("ERROR: core reset entered after %0d edges", edges);
      errors++;
    end
    repeat (4) @(negedge clk_core);
    rst_core_n = 1'b1;
    edges = 0;
    while (core_rst) begin
      @(posedge clk_core);
      edges++;
      #0.1;
    end
    if (edges != 4) begin
      $display("ERROR: core reset left after %0d edges", edges);
      errors++;
    end
  endtask

  // count an error, printing the first few of each test
  function automatic void fail(input string message);
    errors++;
    shown++;
    if (shown <= SHOWN_ERRORS) begin
      $display("ERROR: %s: %s", scene, message);
    end
  endfunction

  function automatic access_t read_of(input logic [7:0] address);
    return {1'b0, address, 32'h0};
  endfunction

  function automatic access_t write_of(input logic [7:0] address, input logic [31:0] value);
    return {1'b1, address, value};
  endfunction

  // 1 when the access is a COMMAND write with the given bit set
  function automatic int commanded(input access_t access, input int command);
    return (access.write && access.address == REG_COMMAND && access.data[command]) ? 1 : 0;
  endfunction

  function automatic string describe(input access_t access);
    string name;
    case (access.address)
      REG_CTRL: name = "CTRL";
      REG_COMMAND: name = "COMMAND";
      REG_STATUS: name = "STATUS";
      REG_HIT_COUNT: name = "HIT_COUNT";
      REG_MISS_COUNT: name = "MISS_COUNT";
      REG_ID: name = "ID";
      default: name = $sformatf("0x%02h", access.address);
    endcase
    if (access.write) begin
      return $sformatf("%s write 0x%0h", name, access.data);
    end
    return $sformatf("%s read", name);
  endfunction

  // accesses that the register reset drops or that follow it
  function automatic access_t crossing_access(input int index);
    case (index)
      0: return read_of(REG_STATUS);
      1: return read_of(REG_HIT_COUNT);
      2: return read_of(REG_MISS_COUNT);
      3: return write_of(REG_COMMAND, 32'h0);
      4: return write_of(REG_COMMAND, 32'h1);
      5: return write_of(REG_COMMAND, 32'h2);
      6: return write_of(REG_COMMAND, 32'h4);
      7: return write_of(REG_COMMAND, 32'h6);
      default: return write_of(REG_COMMAND, 32'h7);
    endcase
  endfunction

  // normal accesses after each sequence
  function automatic access_t follow_access(input int index);
    case (index)
      0: return read_of(REG_HIT_COUNT);
      1: return read_of(REG_MISS_COUNT);
      2: return read_of(REG_STATUS);
      3: return write_of(REG_COMMAND, 32'h0);
      4: return write_of(REG_COMMAND, 32'h2);
      default: return write_of(REG_COMMAND, 32'h4);
    endcase
  endfunction

  // moments at which clk_core restarts, relative to the next access
  function automatic real restart_offset(input int index);
    case (index)
      0: return -25.0;
      1: return -15.0;
      2: return -8.0;
      default: return (index - 19) * CORE_PERIOD / 4;
    endcase
  endfunction

  // moments at which a held unit goes idle, relative to the restart
  function automatic real release_offset(input int index);
    case (index)
      0: return -3.0;
      1: return 0.5 * CORE_PERIOD;
      2: return 4.0 * CORE_PERIOD;
      default: return 2.0 * REG_PERIOD;
    endcase
  endfunction

  task automatic set_unit_idle(input int unit, input logic value);
    case (unit)
      0: addr_idle = value;
      1: tags_idle = value;
      2: miss_idle = value;
      3: fifo_idle = value;
      4: dstore_idle = value;
      5: xbar_idle = value;
      default: ;
    endcase
  endtask

  // Stop clk_core after a rising edge and start it again at a set offset
  // from the next clk_reg falling edge, which fixes the phase of the two
  // clocks for the sequence that follows.
  task automatic align_core_clock(input real offset);
    @(posedge clk_core);
    core_clock_stopped = 1'b1;
    @(negedge clk_core);
    @(negedge clk_reg);
    #(offset);
    core_clock_stopped = 1'b0;
  endtask

  // one access raised on a clk_reg falling edge, timed in clk_reg edges
  task automatic timed_access(input access_t access, output logic [31:0] rdata);
    int fall_edges = 0;
    reg_req = 1'b1;
    reg_write = access.write;
    reg_addr = access.address;
    reg_wdata = access.data;
    access_raise_edge = core_edges;
    access_edges = 0;
    do begin
      @(negedge clk_reg);
      access_edges++;
    end while (!reg_ack && access_edges < ACCESS_LIMIT);
    access_ack_edge = core_edges;
    access_invalidates = invalidates;
    access_clear_errors = clear_errors;
    access_acked = reg_ack;
    rdata = reg_rdata;
    reg_req = 1'b0;
    if (!access_acked) begin
      fail($sformatf("%s not acknowledged within %0d clk_reg edges", describe(access), ACCESS_LIMIT));
      return;
    end
    if (access.write && rdata !== '0) begin
      fail($sformatf("%s acknowledged with read data %h", describe(access), rdata));
    end

    // time the falling acknowledge
    do begin
      @(negedge clk_reg);
      fall_edges++;
      if (reg_ack && reg_rdata !== rdata) begin
        fail($sformatf("%s read data changed from %h to %h while acknowledged", describe(access), rdata, reg_rdata));
      end
    end while (reg_ack && fall_edges < 8);
    if (fall_edges != 2) begin
      fail($sformatf("%s acknowledge fell %0d clk_reg edges after the request", describe(access), fall_edges));
    end
  endtask

  // The counters gain HIT_STEP and MISS_STEP on every clk_core edge. The
  // last clear lies between core edges clear_early and clear_late, and the
  // core answers between first_edge and last_edge.
  function automatic void check_read(input access_t access, input logic [31:0] value, input int first_edge, input int last_edge);
    int step;
    longint low;
    longint high;
    case (access.address)
      REG_STATUS: begin
        if (value !== status_expected) begin
          fail($sformatf("STATUS read %h, expected %h", value, status_expected));
        end
        return;
      end
      REG_HIT_COUNT: step = HIT_STEP;
      REG_MISS_COUNT: step = MISS_STEP;
      default: begin
        if (value !== '0) begin
          fail($sformatf("%s read %h, expected 0", describe(access), value));
        end
        return;
      end
    endcase
    low = longint'(step) * (first_edge - clear_late);
    high = longint'(step) * (last_edge - clear_early);
    if (low < 0) begin
      low = 0;
    end
    if (value < low || value > high) begin
      fail($sformatf("%s gave %0d, expected %0d to %0d", describe(access), value, low, high));
    end
  endfunction

  // check a read and note a clear of the counters
  function automatic void access_done(input access_t access, input logic [31:0] rdata, input int first_edge);
    if (!access.write) begin
      check_read(access, rdata, first_edge, access_ack_edge);
    end
    if (commanded(access, CMD_CLEAR_COUNTERS) != 0) begin
      clear_early = access_raise_edge;
      clear_late = access_ack_edge;
    end
  endfunction

  // Settle the dropped access at the first acknowledge after the reset. By
  // then the core has finished it or never taken it, and the access has
  // carried out its own commands.
  function automatic void first_access_done(input access_t access, input logic [31:0] rdata, input int first_edge);
    int own_invalidate = commanded(access, CMD_INVALIDATE);
    int own_clear_error = commanded(access, CMD_CLEAR_ERROR);
    int dropped_invalidate = access_invalidates - start_invalidates - own_invalidate;
    int dropped_clear_error = access_clear_errors - start_clear_errors - own_clear_error;
    int allowed_invalidate = commanded(dropped_access, CMD_INVALIDATE);
    int allowed_clear_error = commanded(dropped_access, CMD_CLEAR_ERROR);
    int least_invalidate = dropped_known ? allowed_invalidate : 0;
    int least_clear_error = dropped_known ? allowed_clear_error : 0;

    if (!access_acked) begin
      return;
    end
    if (dropped_invalidate < least_invalidate || dropped_invalidate > allowed_invalidate) begin
      fail($sformatf("INVALIDATE pulses by the acknowledge of %s: %0d, expected %0d from it and %0d to %0d from the dropped %s",
                     describe(access), access_invalidates - start_invalidates, own_invalidate,
                     least_invalidate, allowed_invalidate, describe(dropped_access)));
    end
    if (dropped_clear_error < least_clear_error || dropped_clear_error > allowed_clear_error) begin
      fail($sformatf("CLEAR_ERROR pulses by the acknowledge of %s: %0d, expected %0d from it and %0d to %0d from the dropped %s",
                     describe(access), access_clear_errors - start_clear_errors, own_clear_error,
                     least_clear_error, allowed_clear_error, describe(dropped_access)));
    end
    expected_invalidates = access_invalidates;
    expected_clear_errors = access_clear_errors;

    // A dropped CLEAR_COUNTERS is known to have run when CLEAR_ERROR of the
    // same write did, and widens the window when nothing tells.
    if (commanded(dropped_access, CMD_CLEAR_COUNTERS) != 0) begin
      if (dropped_known || (allowed_clear_error != 0 && dropped_clear_error == 1)) begin
        clear_early = dropped_edge;
        clear_late = access_ack_edge;
      end else if (allowed_clear_error == 0) begin
        clear_late = access_ack_edge;
      end
    end
    access_done(access, rdata, first_edge);
  endfunction

  // later accesses carry out exactly their own commands
  function automatic void later_access_done(input access_t access, input logic [31:0] rdata, input int first_edge);
    if (!access_acked) begin
      return;
    end
    expected_invalidates += commanded(access, CMD_INVALIDATE);
    expected_clear_errors += commanded(access, CMD_CLEAR_ERROR);
    if (access_invalidates != expected_invalidates || access_clear_errors != expected_clear_errors) begin
      fail($sformatf("%0d INVALIDATE and %0d CLEAR_ERROR pulses by the acknowledge of %s, expected %0d and %0d",
                     access_invalidates, access_clear_errors, describe(access), expected_invalidates, expected_clear_errors));
      expected_invalidates = access_invalidates;
      expected_clear_errors = access_clear_errors;
    end
    access_done(access, rdata, first_edge);
  endfunction

  // reset both domains after a failed sequence, so the next starts clean
  task automatic recover();
    core_clock_stopped = 1'b0;
    for (int unit = 0; unit < 6; unit++) begin
      set_unit_idle(unit, 1'b1);
    end
    @(negedge clk_reg);
    reg_req = 1'b0;
    rst_reg_n = 1'b0;
    rst_core_n = 1'b0;
    clear_early = core_edges;
    repeat (5) @(negedge clk_reg);
    rst_reg_n = 1'b1;
    rst_core_n = 1'b1;
    repeat (8) @(negedge clk_reg);
    clear_late = core_edges;
  endtask

  // One sequence: raise an access, stop clk_core after stop_edges core
  // edges, pulse rst_reg_n, raise the next access in the first cycle after
  // the reset and restart clk_core at restart offset from that moment.
  // busy_unit is held busy for the whole sequence and hold_unit until
  // idle_offset after the restart. With drain set, the dropped access is an
  // INVALIDATE and the clock stops stop_edges edges after the core took it.
  task automatic crossing(input string name, input real phase, input int stop_edges, input real restart,
                          input access_t dropped, input logic replace, input access_t next, input access_t follow,
                          input int busy_unit, input int hold_unit, input logic drain, input real idle_offset);
    int errors_before = errors;
    int stop_edge;
    int waited;
    real fall_time;
    real restart_time;
    real restart_delay;
    real release_delay;
    logic [31:0] rdata;

    scene = $sformatf("%s, phase %.3f ns, stop %0d, restart %.3f ns%s, dropped %s, next %s",
                      name, phase, stop_edges, restart,
                      hold_unit >= 0 ? $sformatf(", unit %0d idle %.3f ns after restart", hold_unit, idle_offset) : "",
                      describe(dropped), replace ? describe(next) : "none");
    sequences++;
    align_core_clock(phase);
    dropped_access = dropped;
    dropped_known = drain;
    start_invalidates = invalidates;
    start_clear_errors = clear_errors;
    expected_invalidates = invalidates;
    expected_clear_errors = clear_errors;

    // raise the access that the reset drops
    @(negedge clk_reg);
    fill_error = ~fill_error;
    set_unit_idle(busy_unit, 1'b0);
    set_unit_idle(hold_unit, 1'b0);
    unit_held = hold_unit >= 0;
    status_expected = {30'd0, busy_unit >= 0 || hold_unit >= 0, fill_error};
    reg_req = 1'b1;
    reg_write = dropped.write;
    reg_addr = dropped.address;
    reg_wdata = dropped.data;
    dropped_edge = core_edges;

    // wait for the core to take the invalidate
    if (drain) begin
      for (waited = 0; waited < 400 && !ctl_hold; waited++) begin
        @(negedge clk_core);
      end
      if (!ctl_hold) begin
        fail("INVALIDATE not taken by the core");
      end
    end

    // stop clk_core after the chosen edge
    repeat (stop_edges) @(posedge clk_core);
    core_clock_stopped = 1'b1;
    @(negedge clk_core);
    stop_edge = core_edges;

    // pulse rst_reg_n, the requester lowering reg_req and freeing the inputs
    @(negedge clk_reg);
    if (reg_ack) begin
      dropped_known = 1'b1;
      if (!dropped.write) begin
        check_read(dropped, reg_rdata, dropped_edge, core_edges);
      end
    end
    rst_reg_n = 1'b0;
    reg_req = 1'b0;
    reg_write = 1'b1;
    reg_addr = REG_COMMAND;
    reg_wdata = '1;
    fall_time = $realtime;
    restart_time = fall_time + 7 * REG_PERIOD + restart;
    restart_delay = restart_time - CORE_HALF - fall_time;
    fork
      begin
        automatic real delay = restart_delay;
        #(delay);
        core_clock_stopped = 1'b0;
      end
    join_none

    // free the held unit, no invalidate having finished before
    if (hold_unit >= 0) begin
      release_delay = restart_time + idle_offset - fall_time;
      fork
        begin
          automatic real delay = release_delay;
          automatic int unit = hold_unit;
          automatic int count = start_invalidates;
          automatic logic holding = drain;
          #(delay);
          if (ctl_invalidate || invalidates != count) begin
            fail("INVALIDATE finished while a unit was busy");
          end
          if (holding && !ctl_hold) begin
            fail("INVALIDATE stopped holding the block while a unit was busy");
          end
          set_unit_idle(unit, 1'b1);
          unit_held = 1'b0;
        end
      join_none
    end
    fill_error = ~fill_error;
    status_expected = {30'd0, busy_unit >= 0, fill_error};

    // reg_ack stays low from edge 4 after the fall to edge 5 after the rise
    for (int edge_count = 1; edge_count <= 7; edge_count++) begin
      @(negedge clk_reg);
      if (edge_count == 3) begin
        rst_reg_n = 1'b1;
      end
      if (edge_count >= 3 && reg_ack !== 1'b0) begin
        fail($sformatf("reg_ack %b on edge %0d after rst_reg_n fell", reg_ack, edge_count + 1));
      end
    end

    // next access, in the first cycle after the reset
    if (replace) begin
      timed_access(next, rdata);
      if (restart < 0.0 && commanded(dropped, CMD_INVALIDATE) == 0 && commanded(next, CMD_INVALIDATE) == 0
          && access_acked && access_edges > CORE_BOUND) begin
        fail($sformatf("%s took %0d clk_reg edges with clk_core running", describe(next), access_edges));
      end
      first_access_done(next, rdata, (access_raise_edge > stop_edge) ? access_raise_edge : stop_edge + 1);
    end

    // let clk_core restart and the core settle
    for (waited = 0; waited < 400 && (core_clock_stopped || ctl_hold || unit_held); waited++) begin
      @(negedge clk_reg);
      if (reg_ack) begin
        fail("reg_ack high with no access");
      end
    end
    if (ctl_hold) begin
      fail("INVALIDATE still holding the block");
    end
    repeat (4) begin
      @(negedge clk_reg);
      if (reg_ack) begin
        fail("reg_ack high with no access");
      end
    end

    // normal accesses afterwards
    @(negedge clk_reg);
    timed_access(follow, rdata);
    if (access_acked && access_edges > CORE_BOUND) begin
      fail($sformatf("%s took %0d clk_reg edges after the sequence", describe(follow), access_edges));
    end
    if (replace) begin
      later_access_done(follow, rdata, access_raise_edge);
    end else begin
      first_access_done(follow, rdata, access_raise_edge);
    end
    timed_access(read_of(REG_CTRL), rdata);
    if (access_acked && (access_edges > LOCAL_BOUND || rdata !== 32'h3)) begin
      fail($sformatf("CTRL read %h after %0d clk_reg edges, expected 3 within %0d", rdata, access_edges, LOCAL_BOUND));
    end

    // no command carried out late
    if (invalidates != expected_invalidates || clear_errors != expected_clear_errors) begin
      fail($sformatf("%0d INVALIDATE and %0d CLEAR_ERROR pulses at the end, expected %0d and %0d",
                     invalidates, clear_errors, expected_invalidates, expected_clear_errors));
    end
    set_unit_idle(busy_unit, 1'b1);
    set_unit_idle(hold_unit, 1'b1);
    if (errors != errors_before) begin
      failed_sequences++;
      recover();
    end
  endtask

  task automatic start_test(input string name);
    $display("%s", name);
    test_errors = errors;
    shown = 0;
    sequences = 0;
    failed_sequences = 0;
  endtask

  task automatic end_test(input string name);
    if (shown > SHOWN_ERRORS) begin
      $display("%s: %0d more errors not shown", name, shown - SHOWN_ERRORS);
    end
    if (sequences > 0) begin
      $display("%s: %0d sequences, %0d failed", name, sequences, failed_sequences);
    end
    if (errors == test_errors) begin
      passed++;
    end else begin
      failed++;
    end
  endtask

  initial begin
    access_t dropped;
    access_t next_access;
    access_t follow;
    access_t normal;
    int choice;
    int busy_unit;
    int hold_unit;
    logic [31:0] expected;

    $display("kloof_regs_tb: reset");
    repeat (4) @(negedge clk_reg);
    rst_reg_n = 1'b1;
    rst_core_n = 1'b1;
    repeat (4) @(negedge clk_reg);
    check_core_reset_edges();
    repeat (10) @(posedge clk_core);

    $display("CTRL");
    expect_read(REG_CTRL, 32'h3);
    access(1'b1, REG_CTRL, 32'hffff_fff1, data);
    expect_read(REG_CTRL, 32'h1);
    repeat (4) @(posedge clk_core);
    if (ctl_enable !== 1'b1 || ctl_count !== 1'b0) begin
      $display("ERROR: core sees enable %b count %b", ctl_enable, ctl_count);
      errors++;
    end
    access(1'b1, REG_CTRL, 32'h3, data);
    expect_read(8'h20, 32'h0);
    access(1'b1, 8'h20, 32'h5, data);
    expect_read(REG_CTRL, 32'h3);

    $display("counters and snapshot");
    @(negedge clk_core);
    hit_inc = 3'd2;
    miss_inc = 3'd1;
    repeat (100) @(negedge clk_core);
    hit_inc = 3'd0;
    miss_inc = 3'd0;
    expect_read(REG_HIT_COUNT, 32'd200);
    expect_read(REG_MISS_COUNT, 32'd100);
    access(1'b1, REG_COMMAND, 32'h4, data);
    expect_read(REG_HIT_COUNT, 32'd0);
    expect_read(REG_MISS_COUNT, 32'd0);

    $display("STATUS and CLEAR_ERROR");
    fill_error = 1'b1;
    tags_idle = 1'b0;
    expect_read(REG_STATUS, 32'h3);
    fill_error = 1'b0;
    tags_idle = 1'b1;
    expect_read(REG_STATUS, 32'h0);
    access(1'b1, REG_COMMAND, 32'h2, data);
    if (clear_errors != 1) begin
      $display("ERROR: %0d clear-error pulses", clear_errors);
      errors++;
    end

    $display("INVALIDATE");
    tags_idle = 1'b0;
    fork
      access(1'b1, REG_COMMAND, 32'h1, data);
      begin
        repeat (40) @(negedge clk_core);
        if (!ctl_hold || invalidates != 0 || reg_ack) begin
          $display("ERROR: invalidate did not wait for idle");
          errors++;
        end
        tags_idle = 1'b1;
      end
    join
    if (invalidates != 1 || ctl_hold) begin
      $display("ERROR: %0d invalidate pulses, hold %b", invalidates, ctl_hold);
      errors++;
    end

    $display("register reset during INVALIDATE");
    tags_idle = 1'b0;
    access(1'b1, REG_CTRL, 32'h0, data);
    fork
      begin
        @(negedge clk_reg);
        reg_req = 1'b1;
        reg_write = 1'b1;
        reg_addr = REG_COMMAND;
        reg_wdata = 32'h1;
      end
      begin
        wait (ctl_hold);
        repeat (5) @(negedge clk_reg);
        rst_reg_n = 1'b0;
        reg_req = 1'b0;
        repeat (3) @(negedge clk_reg);
        rst_reg_n = 1'b1;
        repeat (8) @(negedge clk_reg);
        tags_idle = 1'b1;
      end
    join
    repeat (40) @(posedge clk_core);
    if (invalidates != 2 || ctl_hold || core_ack) begin
      $display("ERROR: core side not idle after register reset: %0d invalidates, hold %b, ack %b", invalidates, ctl_hold, core_ack);
      errors++;
    end
    expect_read(REG_CTRL, 32'h3);
    expect_read(REG_STATUS, 32'h0);

    $display("core reset during a read");
    fork
      expect_read(REG_MISS_COUNT, 32'd0);
      begin
        @(negedge clk_core);
        rst_core_n = 1'b0;
        repeat (30) @(negedge clk_core);
        rst_core_n = 1'b1;
      end
    join

    end_test("basic tests");

    // counters run on every clk_core edge from here on
    hit_inc = 3'(HIT_STEP);
    miss_inc = 3'(MISS_STEP);
    repeat (4) @(negedge clk_core);
    @(negedge clk_reg);
    timed_access(write_of(REG_COMMAND, 32'h4), data);
    clear_early = access_raise_edge;
    clear_late = access_ack_edge;

    // sweep phase, stop edge and restart, rotating the accesses
    start_test("register reset with clk_core stopped during an access");
    for (int phase = 0; phase < ACCESS_PHASES; phase++) begin
      for (int stop = 0; stop <= ACCESS_STOP_EDGES; stop++) begin
        for (int offset = 0; offset < RESTART_OFFSETS; offset++) begin
          dropped = crossing_access((stop + offset + phase) % CROSSING_ACCESSES);
          choice = (offset + 3 * stop + 2 * phase) % (CROSSING_ACCESSES + 1);
          next_access = crossing_access(choice - 1);

          // A unit held busy shows in STATUS but would stall an invalidate
          // for good, so it is left out then. A new INVALIDATE instead
          // drains until after the restart, to make its late
          // acknowledgement visible.
          busy_unit = (sequences % 7) - 1;
          hold_unit = -1;
          if (commanded(dropped, CMD_INVALIDATE) != 0 || (choice > 0 && commanded(next_access, CMD_INVALIDATE) != 0)) begin
            busy_unit = -1;
          end
          if (choice > 0 && commanded(next_access, CMD_INVALIDATE) != 0) begin
            hold_unit = sequences % 6;
          end

          // read a counter after a clear
          follow = follow_access(sequences % 6);
          if (commanded(dropped, CMD_CLEAR_COUNTERS) != 0 || (choice > 0 && commanded(next_access, CMD_CLEAR_COUNTERS) != 0)) begin
            follow = follow_access(sequences % 2);
          end
          crossing("access", phase * CORE_PERIOD / ACCESS_PHASES, stop, restart_offset(offset), dropped, choice > 0, next_access,
                   follow, busy_unit, hold_unit, 1'b0, release_offset(sequences % 4));
        end
      end
      $display("  phase %0d of %0d: %0d sequences, %0d failed", phase + 1, ACCESS_PHASES, sequences, failed_sequences);
    end
    end_test("register reset with clk_core stopped during an access");

    // sweep as above, and the moment the drain's unit goes idle
    start_test("register reset with clk_core stopped during an INVALIDATE drain");
    for (int phase = 0; phase < DRAIN_PHASES; phase++) begin
      for (int stop = 0; stop <= DRAIN_STOP_EDGES; stop++) begin
        for (int offset = 0; offset < RESTART_OFFSETS; offset++) begin
          for (int idle = 0; idle < 4; idle++) begin
            dropped = write_of(REG_COMMAND, 32'(1 + 2 * ((stop + idle + phase) % 4)));
            choice = (offset + stop + idle + phase) % (CROSSING_ACCESSES + 1);
            next_access = crossing_access(choice - 1);
            follow = follow_access(sequences % 6);
            if (commanded(dropped, CMD_CLEAR_COUNTERS) != 0 || (choice > 0 && commanded(next_access, CMD_CLEAR_COUNTERS) != 0)) begin
              follow = follow_access(sequences % 2);
            end
            crossing("drain", phase * CORE_PERIOD / DRAIN_PHASES, stop, restart_offset(offset), dropped, choice > 0, next_access,
                     follow, -1, sequences % 6, 1'b1, release_offset(idle));
          end
        end
      end
      $display("  phase %0d of %0d: %0d sequences, %0d failed", phase + 1, DRAIN_PHASES, sequences, failed_sequences);
    end
    end_test("register reset with clk_core stopped during an INVALIDATE drain");

    // every kind of access at each phase, with the core idle
    start_test("register handshake bounds in normal operation");
    status_expected = {30'd0, 1'b0, fill_error};
    expected_invalidates = invalidates;
    expected_clear_errors = clear_errors;
    for (int phase = 0; phase < ACCESS_PHASES; phase++) begin
      for (int kind = 0; kind < 15; kind++) begin
        case (kind)
          0: normal = read_of(REG_CTRL);
          1: normal = write_of(REG_CTRL, 32'h3);
          2: normal = read_of(REG_ID);
          3: normal = write_of(REG_ID, 32'h0);
          4: normal = read_of(8'h20);
          5: normal = write_of(8'h24, 32'h3);
          6: normal = read_of(REG_STATUS);
          7: normal = read_of(REG_HIT_COUNT);
          8: normal = read_of(REG_MISS_COUNT);
          9: normal = read_of(REG_COMMAND);
          10: normal = write_of(REG_COMMAND, 32'h0);
          11: normal = write_of(REG_COMMAND, 32'h2);
          12: normal = write_of(REG_COMMAND, 32'h4);
          13: normal = write_of(REG_COMMAND, 32'h6);
          default: normal = write_of(REG_STATUS, 32'hff);
        endcase
        scene = $sformatf("normal, phase %.3f ns, %s", phase * CORE_PERIOD / ACCESS_PHASES, describe(normal));
        align_core_clock(phase * CORE_PERIOD / ACCESS_PHASES);
        @(negedge clk_reg);
        timed_access(normal, data);
        if (kind < 6) begin
          if (access_acked && access_edges > LOCAL_BOUND) begin
            fail($sformatf("acknowledged after %0d clk_reg edges, expected %0d at most", access_edges, LOCAL_BOUND));
          end
          expected = (kind == 0) ? 32'h3 : (kind == 2) ? ID_VALUE : 32'h0;
          if (!normal.write && data !== expected) begin
            fail($sformatf("read %h, expected %h", data, expected));
          end
        end else begin
          if (access_acked && access_edges > CORE_BOUND) begin
            fail($sformatf("acknowledged after %0d clk_reg edges, expected %0d at most", access_edges, CORE_BOUND));
          end
          later_access_done(normal, data, access_raise_edge);
        end
      end
    end
    repeat (4) @(negedge clk_reg);
    if (invalidates != expected_invalidates || clear_errors != expected_clear_errors) begin
      fail($sformatf("%0d INVALIDATE and %0d CLEAR_ERROR pulses, expected %0d and %0d",
                     invalidates, clear_errors, expected_invalidates, expected_clear_errors));
    end
    end_test("register handshake bounds in normal operation");

    if (failed == 0) begin
      $display("kloof_regs_tb: %0d passed, 0 failed", passed);
    end else begin
      $display("kloof_regs_tb: %0d passed, %0d failed (%0d errors)", passed, failed, errors);
    end
    $finish;
  end

  // watchdog
  initial begin
    #20ms;
    $display("ERROR: watchdog");
    $display("kloof_regs_tb: 0 passed, 1 failed (watchdog)");
    $finish;
  end

endmodule
