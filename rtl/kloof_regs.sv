// Register port

module kloof_regs
  import kloof_pkg::*;
(
  input  logic               clk,
  input  logic               rst,

  // register port
  input  logic               reg_req,
  output logic               reg_ack,
  input  logic               reg_write,
  input  logic [7:0]         reg_addr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]        reg_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0]        reg_rdata,

  // CTRL, sampled as levels by the core
  output logic [CTRL_W-1:0]  ctrl,

  // handshake to the core
  output logic               core_req,
  output core_op_t           core_op,
  input  logic               core_ack,
  input  logic               core_busy,
  input  logic [31:0]        core_rdata
);

  typedef enum logic [1:0] {
    IDLE,
    WAIT_CORE,
    ACKED
  } state_t;

  state_t                    state;
  logic                      request;
  logic                      write;
  logic [7:0]                address;
  logic [COMMAND_W-1:0]      wdata;
  logic                      ack_sync;
  logic                      busy_sync;
  logic                      start;
  logic                      core_write;
  logic                      core_read;
  core_op_t                  op;

  // port inputs
  always_ff @(posedge clk) begin
    if (rst) begin
      request <= 1'b0;
    end else begin
      request <= reg_req;
    end
  end

  always_ff @(posedge clk) begin
    write <= reg_write;
    address <= reg_addr;
    wdata <= reg_wdata[COMMAND_W-1:0];
  end

  kloof_sync2 u_ack_sync (
    .clk (clk),
    .d   (core_ack),
    .q   (ack_sync)
  );

  kloof_sync2 u_busy_sync (
    .clk (clk),
    .d   (core_busy),
    .q   (busy_sync)
  );

  // decode the accesses that need the core
  assign core_write = write & (address == REG_COMMAND);
  assign core_read = ~write & ((address == REG_STATUS) | (address == REG_HIT_COUNT) | (address == REG_MISS_COUNT));

  always_comb begin
    op.command = wdata;
    case (address)
      REG_STATUS: op.access = CORE_STATUS;
      REG_HIT_COUNT: op.access = CORE_HIT_COUNT;
      REG_MISS_COUNT: op.access = CORE_MISS_COUNT;
      default: op.access = CORE_COMMAND;
    endcase
  end

  // Start a core access only once the core is idle and has dropped its last
  // acknowledge. After a reset of this side the core may still be finishing
  // an access that it took before, such as an invalidate.
  assign start = ~rst & (state == IDLE) & request & (core_write | core_read) & ~ack_sync & ~busy_sync;

  // four-phase port, with a four-phase handshake to the core inside it
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      reg_ack <= 1'b0;
      reg_rdata <= '0;
      ctrl <= 2'b11;
      core_req <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (start) begin
            core_req <= 1'b1;
            state <= WAIT_CORE;
          end else if (request & ~core_write & ~core_read) begin
            if (address == REG_CTRL) begin
              if (write) begin
                ctrl <= wdata[CTRL_W-1:0];
              end else begin
                reg_rdata <= {{(32 - CTRL_W){1'b0}}, ctrl};
              end
            end else if ((address == REG_ID) & ~write) begin
              // read-only; a write is acknowledged and ignored
              reg_rdata <= {ID_BLOCK, ID_MAJOR, ID_MINOR};
            end
            reg_ack <= 1'b1;
            state <= ACKED;
          end
        end
        WAIT_CORE: begin
          if (ack_sync) begin
            core_req <= 1'b0;
            reg_ack <= 1'b1;
            if (~write) begin
              reg_rdata <= core_rdata;
            end
            state <= ACKED;
          end
        end
        default: begin
          if (~request) begin
            reg_ack <= 1'b0;
            reg_rdata <= '0;
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // load the access with the rising request and hold it
  always_ff @(posedge clk) begin
    if (start) begin
      core_op <= op;
    end
  end

endmodule
