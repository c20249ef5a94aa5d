// Tree PLRU state of every set

module kloof_plru
  import kloof_pkg::*;
#(
  parameter int LOOKUPS = LOOKUPS_DEFAULT
) (
  input  logic                               clk,
  input  logic                               rst,
  input  logic                               scan_en,

  // state of each slot's set
  input  logic [LOOKUPS-1:0][SET_W-1:0]      read_set,
  output logic [LOOKUPS-1:0][PLRU_W-1:0]     read_state,

  // hits and allocations of a group, applied in slot order
  input  logic [LOOKUPS-1:0]                 touch_valid,
  input  logic [LOOKUPS-1:0][SET_W-1:0]      touch_set,
  input  logic [LOOKUPS-1:0][WAY_W-1:0]      touch_way
);

  logic                               plru_clk;
  logic [SETS-1:0][PLRU_W-1:0]        state;
  logic [SETS-1:0][PLRU_W-1:0]        state_next;
  logic [LOOKUPS-1:0][PLRU_W-1:0]     on_path;
  logic [LOOKUPS-1:0][PLRU_W-1:0]     path_value;

  kloof_icg u_plru_icg (
    .clk         (clk),
    .enable      ((|touch_valid) | rst),
    .test_enable (scan_en),
    .gclk        (plru_clk)
  );

  always_comb begin
    for (int k = 0; k < LOOKUPS; k++) begin
      read_state[k] = state[read_set[k]];
    end
  end

  // A touch sets the three nodes on its way's path to point away from it
  // and leaves the rest, so no old state is read. Later slots win.
  always_comb begin
    for (int k = 0; k < LOOKUPS; k++) begin
      on_path[k] = '0;
      on_path[k][0] = 1'b1;
      on_path[k][1 + 32'(touch_way[k][2])] = 1'b1;
      on_path[k][3 + 32'(touch_way[k][2:1])] = 1'b1;
      path_value[k] = {{4{~touch_way[k][0]}}, {2{~touch_way[k][1]}}, ~touch_way[k][2]};
    end
  end

  always_comb begin
    state_next = state;
    for (int k = 0; k < LOOKUPS; k++) begin
      for (int s = 0; s < SETS; s++) begin
        for (int n = 0; n < PLRU_W; n++) begin
          if (touch_valid[k] & (touch_set[k] == SET_W'(s)) & on_path[k][n]) begin
            state_next[s][n] = path_value[k][n];
          end
        end
      end
    end
  end

  always_ff @(posedge plru_clk) begin
    if (rst) begin
      state <= '0;
    end else begin
      state <= state_next;
    end
  end

endmodule
