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

  // resets
  logic core_rst;
  logic reg_rst;

  kloof_reset u_reset (
    .clk_core   (clk_core),
    .rst_core_n (rst_core_n),
    .clk_reg    (clk_reg),
    .rst_reg_n  (rst_reg_n),
    .scan_mode  (scan_mode),
    .core_rst   (core_rst),
    .reg_rst    (reg_rst)
  );

  // control between the units
  logic                      ctl_enable;
  logic                      ctl_hold;
  logic                      ctl_invalidate;
  logic                      ctl_clear_error;
  logic [LOOKUP_COUNT_W-1:0] hit_inc;
  logic [LOOKUP_COUNT_W-1:0] miss_inc;
  logic                      fill_error;
  logic                      addr_idle;
  logic                      tags_idle;
  logic                      miss_idle;
  logic                      fifo_idle;
  logic                      dstore_idle;
  logic                      xbar_idle;

  // address unit to tags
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

  kloof_addr #(
    .LOOKUPS (LOOKUPS)
  ) u_addr (
    .clk               (clk_core),
    .rst               (core_rst),
    .scan_en           (scan_en),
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

  // tags and miss unit
  logic                      fent_valid;
  logic                      fent_ready;
  fifo_entry_t               fent;
  logic                      rel_valid;
  logic                      rel_epoch;
  logic [MISS_ENTRIES-1:0]   miss_busy;
  logic                      fill_wr_valid;
  logic [SET_W-1:0]          fill_wr_set;
  logic [WAY_W-1:0]          fill_wr_way;
  logic                      fill_wr_beat;
  logic [4*BANK_W-1:0]       fill_wr_data;
  logic [LOOKUPS-1:0][SET_W-1:0]         inflight_set;
  logic [LOOKUPS-1:0][WAY_W-1:0]         inflight_way;
  logic [LOOKUPS-1:0][MISS_ENTRIES-1:0]  inflight_match;
  logic [LINE_W-1:0]                     search_line;
  logic [1:0]                            search_layout;
  logic [MISS_ENTRIES-1:0]               search_match;
  logic [WAY_W-1:0]                      search_way;
  logic [MISS_ENTRIES-1:0]               offer_exclude;
  logic                                  offer_valid;
  logic [MISS_ID_W-1:0]                  offer_id;
  logic [LOOKUPS-1:0]                    alloc_valid;
  logic [LOOKUPS-1:0][MISS_ID_W-1:0]     alloc_id;
  logic [LOOKUPS-1:0][LINE_W-1:0]        alloc_line;
  logic [LOOKUPS-1:0][SET_W-1:0]         alloc_set;
  logic [LOOKUPS-1:0][WAY_W-1:0]         alloc_way;
  logic [1:0]                            alloc_layout;

  kloof_tags #(
    .LOOKUPS (LOOKUPS)
  ) u_tags (
    .clk               (clk_core),
    .rst               (core_rst),
    .scan_en           (scan_en),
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

  kloof_miss #(
    .LOOKUPS (LOOKUPS)
  ) u_miss (
    .clk             (clk_core),
    .rst             (core_rst),
    .scan_en         (scan_en),
    .inflight_set    (inflight_set),
    .inflight_way    (inflight_way),
    .inflight_match  (inflight_match),
    .search_line     (search_line),
    .search_layout   (search_layout),
    .search_match    (search_match),
    .search_way      (search_way),
    .offer_exclude   (offer_exclude),
    .offer_valid     (offer_valid),
    .offer_id        (offer_id),
    .alloc_valid     (alloc_valid),
    .alloc_id        (alloc_id),
    .alloc_line      (alloc_line),
    .alloc_set       (alloc_set),
    .alloc_way       (alloc_way),
    .alloc_layout    (alloc_layout),
    .l2_req_valid    (l2_req_valid),
    .l2_req_ready    (l2_req_ready),
    .l2_req_line     (l2_req_line),
    .l2_req_id       (l2_req_id),
    .l2_fill_valid   (l2_fill_valid),
    .l2_fill_id      (l2_fill_id),
    .l2_fill_beat    (l2_fill_beat),
    .l2_fill_data    (l2_fill_data),
    .l2_fill_credit  (l2_fill_credit),
    .miss_busy       (miss_busy),
    .fill_wr_valid   (fill_wr_valid),
    .fill_wr_set     (fill_wr_set),
    .fill_wr_way     (fill_wr_way),
    .fill_wr_beat    (fill_wr_beat),
    .fill_wr_data    (fill_wr_data),
    .ctl_clear_error (ctl_clear_error),
    .fill_error      (fill_error),
    .miss_idle       (miss_idle)
  );

  // latency FIFO
  logic        hent_valid;
  logic        hent_ready;
  fifo_entry_t hent;

  kloof_lfifo u_lfifo (
    .clk        (clk_core),
    .rst        (core_rst),
    .scan_en    (scan_en),
    .fent_valid (fent_valid),
    .fent_ready (fent_ready),
    .fent       (fent),
    .hent_valid (hent_valid),
    .hent_ready (hent_ready),
    .hent       (hent),
    .fifo_idle  (fifo_idle)
  );

  // data store and crossbar
  logic                         xbar_credit;
  logic [BANKS-1:0][BANK_W-1:0] bank_rdata;
  logic                         xsel_valid;
  logic [TEXELS-1:0]            xsel_lane;
  logic [TEXELS-1:0][3:0]       xsel_bank;
  logic [TEXELS-1:0]            xsel_half;
  logic                         xsel_done;

  kloof_dstore u_dstore (
    .clk           (clk_core),
    .rst           (core_rst),
    .scan_en       (scan_en),
    .hent_valid    (hent_valid),
    .hent_ready    (hent_ready),
    .hent          (hent),
    .miss_busy     (miss_busy),
    .fill_wr_valid (fill_wr_valid),
    .fill_wr_set   (fill_wr_set),
    .fill_wr_way   (fill_wr_way),
    .fill_wr_beat  (fill_wr_beat),
    .fill_wr_data  (fill_wr_data),
    .rel_valid     (rel_valid),
    .rel_epoch     (rel_epoch),
    .xbar_credit   (xbar_credit),
    .bank_rdata    (bank_rdata),
    .xsel_valid    (xsel_valid),
    .xsel_lane     (xsel_lane),
    .xsel_bank     (xsel_bank),
    .xsel_half     (xsel_half),
    .xsel_done     (xsel_done),
    .dstore_idle   (dstore_idle)
  );

  kloof_xbar u_xbar (
    .clk           (clk_core),
    .rst           (core_rst),
    .scan_en       (scan_en),
    .bank_rdata    (bank_rdata),
    .xsel_valid    (xsel_valid),
    .xsel_lane     (xsel_lane),
    .xsel_bank     (xsel_bank),
    .xsel_half     (xsel_half),
    .xsel_done     (xsel_done),
    .xbar_credit   (xbar_credit),
    .tex_rsp_valid (tex_rsp_valid),
    .tex_rsp_ready (tex_rsp_ready),
    .tex_rsp_data  (tex_rsp_data),
    .xbar_idle     (xbar_idle)
  );

  // load-return pass-through
  kloof_ldret u_ldret (
    .clk       (clk_core),
    .ldret_in  (ldret_in),
    .ldret_out (ldret_out)
  );

  // register port and its crossings
  logic [CTRL_W-1:0] ctrl;
  logic              core_req;
  core_op_t          core_op;
  logic              core_ack;
  logic              core_busy;
  logic [31:0]       core_rdata;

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

  kloof_regs_core u_regs_core (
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
    .ctl_count       (),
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

  // scan chains are stitched after placement
  assign scan_out = '0;

endmodule
