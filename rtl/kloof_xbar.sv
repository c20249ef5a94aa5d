// Read crossbar

module kloof_xbar
  import kloof_pkg::*;
#(
  parameter int OUT_SLOTS = OUT_SLOTS_DEFAULT
) (
  input  logic                         clk,
  input  logic                         rst,
  input  logic                         scan_en,

  // data store
  input  logic [BANKS-1:0][BANK_W-1:0] bank_rdata,
  input  logic                         xsel_valid,
  input  logic [TEXELS-1:0]            xsel_lane,
  input  logic [TEXELS-1:0][3:0]       xsel_bank,
  input  logic [TEXELS-1:0]            xsel_half,
  input  logic                         xsel_done,
  output logic                         xbar_credit,

  // east port
  output logic                         tex_rsp_valid,
  input  logic                         tex_rsp_ready,
  output logic [TEXELS*HALF_W-1:0]     tex_rsp_data,

  output logic                         xbar_idle
);

  localparam int ROW_BANKS = BANKS / 2;
  localparam int ROW_HALVES = 2 * ROW_BANKS;

  logic [TEXELS-1:0][ROW_HALVES-1:0]        lane_hot;
  logic [1:0][HALF_W-1:0][ROW_HALVES-1:0]   slice;
  logic [1:0][TEXELS-1:0][HALF_W-1:0]       pick;

  logic                                     x1_valid;
  logic [TEXELS-1:0]                        x1_lane;
  logic [TEXELS-1:0]                        x1_row;
  logic                                     x1_done;
  logic [1:0][TEXELS-1:0][HALF_W-1:0]       x1_data;
  logic [TEXELS-1:0][HALF_W-1:0]            lane_data;

  logic                                     x1_enable;
  logic                                     x1_clk;
  logic                                     obuf_idle;

  // decode each lane's half-word within a bank row
  always_comb begin
    for (int l = 0; l < TEXELS; l++) begin
      for (int q = 0; q < ROW_HALVES; q++) begin
        lane_hot[l][q] = {xsel_bank[l][2:0], xsel_half[l]} == 4'(q);
      end
    end
  end

  // Gather bit j of every half-word of a row into one slice, so that each
  // lane's selection is a 16-input AND-OR per bit and the slices stay
  // regular along the channel.
  always_comb begin
    for (int r = 0; r < 2; r++) begin
      for (int j = 0; j < HALF_W; j++) begin
        for (int q = 0; q < ROW_HALVES; q++) begin
          slice[r][j][q] = bank_rdata[ROW_BANKS * r + q / 2][HALF_W * (q % 2) + j];
        end
      end
    end
  end

  // X1 selection within each row
  always_comb begin
    for (int r = 0; r < 2; r++) begin
      for (int l = 0; l < TEXELS; l++) begin
        for (int j = 0; j < HALF_W; j++) begin
          pick[r][l][j] = |(slice[r][j] & lane_hot[l]);
        end
      end
    end
  end

  assign x1_enable = xsel_valid | x1_valid | rst;

  kloof_icg u_x1_icg (
    .clk         (clk),
    .enable      (x1_enable),
    .test_enable (scan_en),
    .gclk        (x1_clk)
  );

  always_ff @(posedge x1_clk) begin
    if (rst) begin
      x1_valid <= 1'b0;
    end else begin
      x1_valid <= xsel_valid;
    end
  end

  always_ff @(posedge x1_clk) begin
    x1_lane <= xsel_lane;
    x1_done <= xsel_done;
    x1_data <= pick;
    for (int l = 0; l < TEXELS; l++) begin
      x1_row[l] <= xsel_bank[l][3];
    end
  end

  // X2 selection between the rows
  always_comb begin
    for (int l = 0; l < TEXELS; l++) begin
      lane_data[l] = x1_row[l] ? x1_data[1][l] : x1_data[0][l];
    end
  end

  kloof_xbar_obuf #(
    .OUT_SLOTS (OUT_SLOTS)
  ) u_obuf (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .x1_valid      (x1_valid),
    .x1_lane       (x1_lane),
    .x1_done       (x1_done),
    .lane_data     (lane_data),
    .tex_rsp_valid (tex_rsp_valid),
    .tex_rsp_ready (tex_rsp_ready),
    .tex_rsp_data  (tex_rsp_data),
    .xbar_credit   (xbar_credit),
    .obuf_idle     (obuf_idle)
  );

  assign xbar_idle = obuf_idle & ~x1_valid;

endmodule
