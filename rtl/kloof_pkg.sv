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

endpackage
