// Core side of the register port

module kloof_regs_core
  import kloof_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst,
  input  logic                      reg_rst,

  // from the register side
  input  logic [CTRL_W-1:0]         ctrl,
  input  logic                      core_req,
  input  core_op_t                  core_op,
  output logic                      core_ack,
  output logic                      core_busy,
  output logic [31:0]               core_rdata,

  // core control
  output logic                      ctl_enable,
  output logic                      ctl_count,
  output logic                      ctl_hold,
  output logic                      ctl_invalidate,
  output logic                      ctl_clear_error,

  // events and state of the units
  input  logic [LOOKUP_COUNT_W-1:0] hit_inc,
  input  logic [LOOKUP_COUNT_W-1:0] miss_inc,
  input  logic                      fill_error,
  input  logic                      addr_idle,
  input  logic                      tags_idle,
  input  logic                      miss_idle,
  input  logic                      fifo_idle,
  input  logic                      dstore_idle,
  input  logic                      xbar_idle
);

  typedef enum logic [1:0] {
    IDLE,
    ACT,
    DRAIN,
    ACKED
  } state_t;

  state_t                    state;
  logic                      req_sync;
  core_op_t                  op;
  logic                      abandoned;
  logic [1:0]                idle_run;
  logic                      idle;
  logic                      error;
  logic [LOOKUP_COUNT_W-1:0] hits;
  logic [LOOKUP_COUNT_W-1:0] misses;
  logic [31:0]               hit_count;
  logic [31:0]               miss_count;
  logic                      clear_counters;

  // level crossings
  kloof_sync2 u_enable_sync (
    .clk (clk),
    .d   (ctrl[0]),
    .q   (ctl_enable)
  );

  kloof_sync2 u_count_sync (
    .clk (clk),
    .d   (ctrl[1]),
    .q   (ctl_count)
  );

  // A reset of the register side drops its request. Emptying this
  // synchronizer then makes sure that the core sees the request low, even
  // when clk_core is stopped through the reset.
  kloof_sync2_clear u_req_sync (
    .clk   (clk),
    .clear (reg_rst),
    .d     (core_req),
    .q     (req_sync)
  );

  // register the unit inputs
  always_ff @(posedge clk) begin
    if (rst) begin
      idle <= 1'b0;
      error <= 1'b0;
      hits <= '0;
      misses <= '0;
    end else begin
      idle <= addr_idle & tags_idle & miss_idle & fifo_idle & dstore_idle & xbar_idle;
      error <= fill_error;
      hits <= hit_inc;
      misses <= miss_inc;
    end
  end

  // count lookups
  always_ff @(posedge clk) begin
    if (rst | clear_counters) begin
      hit_count <= '0;
      miss_count <= '0;
    end else if (ctl_count) begin
      hit_count <= hit_count + 32'(hits);
      miss_count <= miss_count + 32'(misses);
    end
  end

  // take the access as the request is seen high
  always_ff @(posedge clk) begin
    if ((state == IDLE) & req_sync) begin
      op <= core_op;
    end
  end

  assign clear_counters = (state == ACT) & (op.access == CORE_COMMAND) & op.command[CMD_CLEAR_COUNTERS];

  // answer reads with a snapshot held until the next access
  always_ff @(posedge clk) begin
    if (state == ACT) begin
      case (op.access)
        CORE_STATUS: core_rdata <= {30'd0, ~idle, error};
        CORE_HIT_COUNT: core_rdata <= hit_count;
        CORE_MISS_COUNT: core_rdata <= miss_count;
        default: core_rdata <= '0;
      endcase
    end
  end

  // handshake and commands
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      core_ack <= 1'b0;
      core_busy <= 1'b0;
      ctl_hold <= 1'b0;
      ctl_invalidate <= 1'b0;
      ctl_clear_error <= 1'b0;
      abandoned <= 1'b0;
      idle_run <= '0;
    end else begin
      ctl_invalidate <= 1'b0;
      ctl_clear_error <= 1'b0;
      case (state)
        IDLE: begin
          if (req_sync) begin
            core_busy <= 1'b1;
            state <= ACT;
          end
        end
        ACT: begin
          if ((op.access == CORE_COMMAND) & op.command[CMD_CLEAR_ERROR]) begin
            ctl_clear_error <= 1'b1;
          end
          if ((op.access == CORE_COMMAND) & op.command[CMD_INVALIDATE]) begin
            ctl_hold <= 1'b1;
            abandoned <= 1'b0;
            idle_run <= '0;
            state <= DRAIN;
          end else begin
            core_ack <= 1'b1;
            state <= ACKED;
          end
        end
        DRAIN: begin
          // a register reset drops the request, but the invalidate still completes
          if (~req_sync) begin
            abandoned <= 1'b1;
          end

          // three idle samples in a row, the first taken after ready fell
          if (~idle) begin
            idle_run <= '0;
          end else if (idle_run != 2'd3) begin
            idle_run <= idle_run + 1'b1;
          end else begin
            ctl_invalidate <= 1'b1;
            ctl_hold <= 1'b0;
            if (abandoned | ~req_sync) begin
              core_busy <= 1'b0;
              state <= IDLE;
            end else begin
              core_ack <= 1'b1;
              state <= ACKED;
            end
          end
        end
        default: begin
          if (~req_sync) begin
            core_ack <= 1'b0;
            core_busy <= 1'b0;
            state <= IDLE;
          end
        end
      endcase
    end
  end

endmodule
