// Kloof-TL1 shared definitions

package kloof_pkg;

  // sizing
  localparam int LOOKUPS_DEFAULT = 4;
  localparam int PIXELS = 4;
  localparam int TEXELS = 16;
  localparam int LINE_W = 36;
  localparam int TAG_W = 30;
  localparam int SETS = 64;
  localparam int WAYS = 8;
  localparam int SET_W = 6;
  localparam int WAY_W = 3;
  localparam int OFFSET_W = 4;
  localparam int MISS_ENTRIES = 16;
  localparam int MISS_ID_W = 4;
  localparam int BANKS = 16;
  localparam int BANK_ROWS = 256;
  localparam int FIFO_DEPTH = 64;
  localparam int FILL_SLOTS = 4;
  localparam int LDRET_W = 288;

  // descriptor fields
  localparam int DESC_BASE_LSB = 0;
  localparam int DESC_PITCH_LSB = 36;
  localparam int DESC_PITCH_W = 14;
  localparam int DESC_LAYOUT_LSB = 50;

  // layout codes
  localparam logic [1:0] LAYOUT_LINEAR = 2'd0;
  localparam logic [1:0] LAYOUT_TILED = 2'd1;
  localparam logic [1:0] LAYOUT_MORTON = 2'd2;

  // register map, byte addresses
  localparam logic [7:0] REG_CTRL = 8'h00;
  localparam logic [7:0] REG_COMMAND = 8'h04;
  localparam logic [7:0] REG_STATUS = 8'h08;
  localparam logic [7:0] REG_HIT_COUNT = 8'h0C;
  localparam logic [7:0] REG_MISS_COUNT = 8'h10;
  localparam logic [7:0] REG_ID = 8'h14;

  // ID register (release 1.1): block code, major and minor release
  localparam logic [15:0] ID_BLOCK = 16'h4B54;
  localparam logic [7:0] ID_MAJOR = 8'd1;
  localparam logic [7:0] ID_MINOR = 8'd2;

  // latency FIFO entry: one quad, or one part of a quad
  localparam int LOC_W = SET_W + WAY_W + OFFSET_W;

  typedef struct packed {
    logic [SET_W-1:0]    set;
    logic [WAY_W-1:0]    way;
    logic [OFFSET_W-1:0] offset;
  } texel_loc_t;

  typedef struct packed {
    logic                          last;
    logic [TEXELS-1:0]             texel_mask;
    logic                          epoch;
    logic [MISS_ENTRIES-1:0]       wait_mask;
    texel_loc_t [TEXELS-1:0]       loc;
  } fifo_entry_t;

  localparam int FIFO_ENTRY_W = $bits(fifo_entry_t);

  // set of a line, from its address and layout
  function automatic logic [SET_W-1:0] line_set(
    input logic [LINE_W-1:0] line,
    input logic [1:0]        layout
  );
    logic [2:0] fold;
    logic [2:0] high;
    logic [2:0] low;
    fold = {layout, 1'b0};
    for (int field = 0; field < 10; field++) begin
      fold = fold ^ line[6 + 3 * field +: 3];
    end
    if (layout == LAYOUT_MORTON) begin
      high = {line[5], line[3], line[1]};
      low = {line[4], line[2], line[0]};
    end else begin
      high = line[5:3];
      low = line[2:0];
    end
    return {high ^ fold, low};
  endfunction

  // data store and east output buffer
  localparam int OUT_SLOTS_DEFAULT = 5;
  localparam int BANK_W = 64;
  localparam int BANK_ADDR_W = 8;
  localparam int HALF_W = 32;
  localparam int TEXEL_PAIRS = TEXELS * (TEXELS - 1) / 2;

  // bit of texel pair (later, earlier), later > earlier
  function automatic int texel_pair(input int later, input int earlier);
    return later * (later - 1) / 2 + earlier;
  endfunction

  // tree PLRU over eight ways: node 0 is the root, nodes 1 and 2 the halves,
  // nodes 3 to 6 the pairs, and a node bit of 1 points at its upper side
  localparam int PLRU_W = WAYS - 1;

  function automatic logic [PLRU_W-1:0] plru_touch(
    input logic [PLRU_W-1:0] state,
    input logic [WAY_W-1:0]  way
  );
    logic [PLRU_W-1:0] next;
    next = state;
    next[0] = ~way[2];
    next[1 + 32'(way[2])] = ~way[1];
    next[3 + 32'(way[2:1])] = ~way[0];
    return next;
  endfunction

  // follow the tree, turning away from a side with no free way
  function automatic logic [WAY_W-1:0] plru_victim(
    input logic [PLRU_W-1:0] state,
    input logic [WAYS-1:0]   free
  );
    logic       half;
    logic       pair;
    logic       way;
    logic [3:0] half_free;
    logic [1:0] pair_free;
    half = state[0];
    if (half ? ~|free[7:4] : ~|free[3:0]) begin
      half = ~half;
    end
    half_free = half ? free[7:4] : free[3:0];
    pair = state[1 + 32'(half)];
    if (pair ? ~|half_free[3:2] : ~|half_free[1:0]) begin
      pair = ~pair;
    end
    pair_free = pair ? half_free[3:2] : half_free[1:0];
    way = state[3 + 32'({half, pair})];
    if (way ? ~pair_free[1] : ~pair_free[0]) begin
      way = ~way;
    end
    return {half, pair, way};
  endfunction

  // register accesses answered by the core
  localparam int CTRL_W = 2;
  localparam int COMMAND_W = 3;
  localparam int LOOKUP_COUNT_W = 3;
  localparam int CMD_INVALIDATE = 0;
  localparam int CMD_CLEAR_ERROR = 1;
  localparam int CMD_CLEAR_COUNTERS = 2;

  typedef enum logic [1:0] {
    CORE_COMMAND,
    CORE_STATUS,
    CORE_HIT_COUNT,
    CORE_MISS_COUNT
  } core_access_t;

  typedef struct packed {
    core_access_t           access;
    logic [COMMAND_W-1:0]   command;
  } core_op_t;

endpackage
