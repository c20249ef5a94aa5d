// Kloof-TL1 texture L1 cache

module kloof_tl1
  import kloof_pkg::*;
#(
  parameter int LOOKUPS = LOOKUPS_DEFAULT
) (
  // clocks and resets
  input  logic               clk_core,
  input  logic               rst_core_n,
  input  logic               clk_reg,
  input  logic               rst_reg_n,

  // west: quad request
  input  logic               tex_req_valid,
  output logic               tex_req_ready,
  input  logic [59:0]        tex_req_u,
  input  logic [59:0]        tex_req_v,
  input  logic [63:0]        tex_req_desc,

  // east: texel return
  output logic               tex_rsp_valid,
  input  logic               tex_rsp_ready,
  output logic [511:0]       tex_rsp_data,

  // north: L2 line request
  output logic               l2_req_valid,
  input  logic               l2_req_ready,
  output logic [35:0]        l2_req_line,
  output logic [3:0]         l2_req_id,

  // north: L2 fill
  input  logic               l2_fill_valid,
  input  logic [3:0]         l2_fill_id,
  input  logic               l2_fill_beat,
  input  logic [255:0]       l2_fill_data,
  output logic               l2_fill_credit,

  // load-return pass-through
  input  logic [287:0]       ldret_in,
  output logic [287:0]       ldret_out,

  // south: register port
  input  logic               reg_req,
  output logic               reg_ack,
  input  logic               reg_write,
  input  logic [7:0]         reg_addr,
  input  logic [31:0]        reg_wdata,
  output logic [31:0]        reg_rdata,

  // south: scan
  input  logic               scan_en,
  input  logic               scan_mode,
  input  logic [16:0]        scan_in,
  output logic [16:0]        scan_out
);

endmodule
