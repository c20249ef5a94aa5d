// Fill beat buffer

module kloof_miss_fill
  import kloof_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst,
  input  logic                         scan_en,

  // beat from the north input register
  input  logic                         push,
  input  logic [MISS_ID_W-1:0]         push_id,
  input  logic                         push_beat,
  input  logic [255:0]                 push_data,

  // oldest beat, removed every clock it is present
  output logic                         head_valid,
  output logic [MISS_ID_W-1:0]         head_id,
  output logic                         head_beat,
  output logic [255:0]                 head_data,

  output logic                         fill_empty
);

  localparam int PTR_W = $clog2(FILL_SLOTS);
  localparam int COUNT_W = PTR_W + 1;

  logic                                buffer_clk;
  logic [FILL_SLOTS-1:0][MISS_ID_W-1:0] slot_id;
  logic [FILL_SLOTS-1:0]                slot_beat;
  logic [FILL_SLOTS-1:0][255:0]         slot_data;
  logic [PTR_W-1:0]                     write_ptr;
  logic [PTR_W-1:0]                     read_ptr;
  logic [COUNT_W-1:0]                   count;
  logic                                 pop;

  kloof_icg u_buffer_icg (
    .clk         (clk),
    .enable      (push | head_valid | rst),
    .test_enable (scan_en),
    .gclk        (buffer_clk)
  );

  assign pop = head_valid;

  // storage
  always_ff @(posedge buffer_clk) begin
    for (int i = 0; i < FILL_SLOTS; i++) begin
      if (push & (write_ptr == PTR_W'(i))) begin
        slot_id[i] <= push_id;
        slot_beat[i] <= push_beat;
        slot_data[i] <= push_data;
      end
    end
  end

  // pointers
  always_ff @(posedge buffer_clk) begin
    if (rst) begin
      write_ptr <= '0;
      read_ptr <= '0;
      count <= '0;
    end else begin
      write_ptr <= write_ptr + PTR_W'(push);
      read_ptr <= read_ptr + PTR_W'(pop);
      count <= count + COUNT_W'(push) - COUNT_W'(pop);
    end
  end

  assign head_valid = count != '0;
  assign head_id = slot_id[read_ptr];
  assign head_beat = slot_beat[read_ptr];
  assign head_data = slot_data[read_ptr];
  assign fill_empty = count == '0;

endmodule
