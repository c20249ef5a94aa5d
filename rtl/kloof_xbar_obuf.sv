// East output buffer

module kloof_xbar_obuf
  import kloof_pkg::*;
#(
  parameter int OUT_SLOTS = OUT_SLOTS_DEFAULT
) (
  input  logic                          clk,
  input  logic                          rst,
  input  logic                          scan_en,

  // X2 lanes
  input  logic                          x1_valid,
  input  logic [TEXELS-1:0]             x1_lane,
  input  logic                          x1_done,
  input  logic [TEXELS-1:0][HALF_W-1:0] lane_data,

  // east port
  output logic                          tex_rsp_valid,
  input  logic                          tex_rsp_ready,
  output logic [TEXELS*HALF_W-1:0]      tex_rsp_data,

  output logic                          xbar_credit,
  output logic                          obuf_idle
);

  // The output register holds one quad, so the slots take the rest of the
  // credits.
  localparam int SLOTS = OUT_SLOTS - 1;

  logic [SLOTS-1:0][TEXELS-1:0][HALF_W-1:0] slot;
  logic [SLOTS-1:0]                         complete;
  logic [SLOTS-1:0]                         wr_hot;
  logic [SLOTS-1:0]                         rd_hot;
  logic [SLOTS-1:0]                         wr_next;
  logic [SLOTS-1:0]                         rd_next;
  logic                                     aligned;
  logic                                     assembling;
  logic                                     out_valid;

  logic                                     head_complete;
  logic                                     quad_done;
  logic                                     east_free;
  logic                                     load_out;
  logic                                     bypass;
  logic                                     pop_slot;
  logic [TEXELS-1:0]                        take_lane;
  logic [TEXELS-1:0][HALF_W-1:0]            head_data;
  logic [TEXELS-1:0][HALF_W-1:0]            out_next;

  logic                                     x2_enable;
  logic                                     east_enable;
  logic                                     x2_clk;
  logic                                     east_clk;

  // choose what the output register takes
  assign head_complete = |(complete & rd_hot);
  assign quad_done = x1_valid & x1_done;
  assign east_free = ~out_valid | tex_rsp_ready;
  assign load_out = east_free & (head_complete | quad_done);
  assign bypass = load_out & ~head_complete;
  assign pop_slot = load_out & head_complete;

  assign wr_next = (wr_hot << 1) | (wr_hot >> (SLOTS - 1));
  assign rd_next = (rd_hot << 1) | (rd_hot >> (SLOTS - 1));
  assign aligned = wr_hot == rd_hot;

  // The output register loads through its own clock gate, so tex_rsp_ready
  // drives one gate enable rather than 512 hold multiplexers.
  assign x2_enable = x1_valid | out_valid | xbar_credit | rst;
  assign east_enable = load_out | rst;

  kloof_icg u_x2_icg (
    .clk         (clk),
    .enable      (x2_enable),
    .test_enable (scan_en),
    .gclk        (x2_clk)
  );

  kloof_icg u_east_icg (
    .clk         (clk),
    .enable      (east_enable),
    .test_enable (scan_en),
    .gclk        (east_clk)
  );

  // track slots and the output register
  always_ff @(posedge x2_clk) begin
    if (rst) begin
      complete <= '0;
      wr_hot <= SLOTS'(1);
      rd_hot <= SLOTS'(1);
      assembling <= 1'b0;
      out_valid <= 1'b0;
      xbar_credit <= 1'b0;
    end else begin
      out_valid <= load_out | (out_valid & ~tex_rsp_ready);
      xbar_credit <= out_valid & tex_rsp_ready;
      if (x1_valid) begin
        assembling <= ~x1_done;
      end
      complete <= (complete & ~({SLOTS{pop_slot}} & rd_hot)) | ({SLOTS{quad_done & ~bypass}} & wr_hot);
      if (pop_slot | bypass) begin
        rd_hot <= rd_next;
      end
      if (quad_done) begin
        wr_hot <= wr_next;
      end
    end
  end

  // write this pass's lanes into the quad being assembled
  always_ff @(posedge x2_clk) begin
    for (int s = 0; s < SLOTS; s++) begin
      for (int l = 0; l < TEXELS; l++) begin
        if (x1_valid & x1_lane[l] & wr_hot[s]) begin
          slot[s][l] <= lane_data[l];
        end
      end
    end
  end

  // read the oldest slot
  always_comb begin
    head_data = '0;
    for (int s = 0; s < SLOTS; s++) begin
      head_data = head_data | ({TEXELS * HALF_W{rd_hot[s]}} & slot[s]);
    end
  end

  // When the pointers meet, no slot is complete and the quad in assembly is
  // the oldest, so its last pass goes straight to the output register merged
  // with its slot. The credits keep a pass from arriving while every slot is
  // complete, the other case of equal pointers.
  assign take_lane = {TEXELS{x1_valid & aligned}} & x1_lane;

  always_comb begin
    for (int l = 0; l < TEXELS; l++) begin
      out_next[l] = take_lane[l] ? lane_data[l] : head_data[l];
    end
  end

  always_ff @(posedge east_clk) begin
    tex_rsp_data <= out_next;
  end

  assign tex_rsp_valid = out_valid;
  assign obuf_idle = ~out_valid & ~assembling & ~xbar_credit;

endmodule
