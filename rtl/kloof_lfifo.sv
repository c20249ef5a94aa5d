// Latency FIFO

module kloof_lfifo
  import kloof_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  // entries from T2
  input  logic        fent_valid,
  output logic        fent_ready,
  input  fifo_entry_t fent,

  // head entry to D0
  output logic        hent_valid,
  input  logic        hent_ready,
  output fifo_entry_t hent,

  output logic        fifo_idle
);

  localparam int SLICES = 4;
  localparam int SLICE_W = 64;
  localparam int PTR_W = $clog2(FIFO_DEPTH);
  localparam int COUNT_W = PTR_W + 1;
  localparam int PAD_W = SLICES * SLICE_W - FIFO_ENTRY_W;

  // F0 stage
  logic                       f0_clk;
  logic                       f0_valid;
  fifo_entry_t                f0_entry;
  logic                       fent_fire;

  // storage and pointers
  logic [PTR_W-1:0]           write_ptr;
  logic [PTR_W-1:0]           write_ptr_up;
  logic [PTR_W-1:0]           read_ptr;
  logic [PTR_W-1:0]           read_ptr_up;
  logic [COUNT_W-1:0]         stored;
  logic                       stored_none;
  logic                       room_after_write;
  logic                       room_after_hold;
  logic                       room_after_read;
  logic                       store_write;
  logic                       store_read;
  logic [SLICES*SLICE_W-1:0]  store_wdata;
  // the spare bits of the last slice are written as zero and never read
  /* verilator lint_off UNUSEDSIGNAL */
  logic [SLICES*SLICE_W-1:0]  store_rdata;
  /* verilator lint_on UNUSEDSIGNAL */

  // F1 stage
  logic                       f1_clk;
  logic                       read_valid;
  logic                       head_free;
  logic                       head_load;
  logic                       bypass;

  // stage clocks
  kloof_icg u_f0_icg (
    .clk         (clk),
    .enable      (fent_fire | rst),
    .test_enable (scan_en),
    .gclk        (f0_clk)
  );

  // Only the head load, late because of hent_ready, reaches this gate.
  kloof_icg u_f1_icg (
    .clk         (clk),
    .enable      (head_load | rst),
    .test_enable (scan_en),
    .gclk        (f1_clk)
  );

  // F0: take the entry from T2
  assign fent_fire = fent_valid & fent_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      f0_valid <= 1'b0;
    end else begin
      f0_valid <= fent_fire;
    end
  end

  always_ff @(posedge f0_clk) begin
    f0_entry <= fent;
  end

  // An entry skips the register files only when nothing older is queued.
  assign head_free = ~hent_valid | hent_ready;
  assign bypass = f0_valid & ~read_valid & stored_none & head_free;
  assign store_write = f0_valid & ~bypass;

  // Read the next entry whenever the read register is empty or moves on.
  assign head_load = head_free & (read_valid | bypass);
  assign store_read = ~stored_none & (~read_valid | head_load);

  assign store_wdata = {{PAD_W{1'b0}}, f0_entry};

  for (genvar i = 0; i < SLICES; i++) begin : g_slice
    kloof_rf_fifo u_rf (
      .clk   (clk),
      .wen   (store_write),
      .waddr (write_ptr),
      .wdata (store_wdata[SLICE_W*i +: SLICE_W]),
      .ren   (store_read),
      .raddr (read_ptr),
      .rdata (store_rdata[SLICE_W*i +: SLICE_W])
    );
  end

  // The count moves by at most one, so room for the next entry is decided
  // from the current count before the late read and write terms arrive.
  assign room_after_write = stored < COUNT_W'(FIFO_DEPTH - 1 - 32'(fent_fire));
  assign room_after_hold = stored < COUNT_W'(FIFO_DEPTH - 32'(fent_fire));
  assign room_after_read = stored < COUNT_W'(FIFO_DEPTH + 1 - 32'(fent_fire));

  always_ff @(posedge clk) begin
    if (rst) begin
      write_ptr <= '0;
      write_ptr_up <= PTR_W'(1);
      read_ptr <= '0;
      read_ptr_up <= PTR_W'(1);
      stored <= '0;
      stored_none <= 1'b1;
      read_valid <= 1'b0;
      fent_ready <= 1'b0;
    end else begin
      // Keep each pointer's successor in a flop, so the late write and
      // read decisions only select.
      if (store_write) begin
        write_ptr <= write_ptr_up;
        write_ptr_up <= write_ptr_up + 1'b1;
      end
      if (store_read) begin
        read_ptr <= read_ptr_up;
        read_ptr_up <= read_ptr_up + 1'b1;
      end
      read_valid <= store_read | (read_valid & ~head_load);
      case ({store_write, store_read})
        2'b10: begin
          stored <= stored + 1'b1;
          stored_none <= 1'b0;
          fent_ready <= room_after_write;
        end
        2'b01: begin
          stored <= stored - 1'b1;
          stored_none <= stored == COUNT_W'(1);
          fent_ready <= room_after_read;
        end
        default: begin
          fent_ready <= room_after_hold;
        end
      endcase
    end
  end

  // F1: head register
  always_ff @(posedge clk) begin
    if (rst) begin
      hent_valid <= 1'b0;
    end else begin
      hent_valid <= head_load | (hent_valid & ~hent_ready);
    end
  end

  always_ff @(posedge f1_clk) begin
    hent <= read_valid ? store_rdata[FIFO_ENTRY_W-1:0] : f0_entry;
  end

  assign fifo_idle = ~f0_valid & stored_none & ~read_valid & ~hent_valid;

endmodule
