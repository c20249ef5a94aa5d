// L2 request port registers

module kloof_miss_req
  import kloof_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   scan_en,

  // next request in allocation order
  input  logic                   req_valid,
  output logic                   req_room,
  input  logic [LINE_W-1:0]      req_line,
  input  logic [MISS_ID_W-1:0]   req_id,

  // north port
  output logic                   l2_req_valid,
  input  logic                   l2_req_ready,
  output logic [LINE_W-1:0]      l2_req_line,
  output logic [MISS_ID_W-1:0]   l2_req_id,

  output logic                   req_empty
);

  logic                          port_clk;
  logic                          skid_clk;
  logic                          skid_valid;
  logic [LINE_W-1:0]             skid_line;
  logic [MISS_ID_W-1:0]          skid_id;
  logic                          take;
  logic                          port_free;
  logic                          port_load;

  // l2_req_ready reaches only the port gate and the two valid flops. The
  // skid register loads on every take and is used only if the port was
  // busy then.
  kloof_icg u_port_icg (
    .clk         (clk),
    .enable      (port_load | rst),
    .test_enable (scan_en),
    .gclk        (port_clk)
  );

  kloof_icg u_skid_icg (
    .clk         (clk),
    .enable      (take | rst),
    .test_enable (scan_en),
    .gclk        (skid_clk)
  );

  // The skid register lets req_room come from a flop, so l2_req_ready
  // reaches only these registers.
  assign take = req_valid & req_room;
  assign port_free = ~l2_req_valid | l2_req_ready;
  assign port_load = port_free & (skid_valid | take);

  always_ff @(posedge clk) begin
    if (rst) begin
      l2_req_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      l2_req_valid <= port_load | (l2_req_valid & ~l2_req_ready);
      skid_valid <= (skid_valid | take) & ~port_free;
    end
  end

  always_ff @(posedge port_clk) begin
    l2_req_line <= skid_valid ? skid_line : req_line;
    l2_req_id <= skid_valid ? skid_id : req_id;
  end

  always_ff @(posedge skid_clk) begin
    skid_line <= req_line;
    skid_id <= req_id;
  end

  assign req_room = ~skid_valid;
  assign req_empty = ~l2_req_valid & ~skid_valid;

endmodule
