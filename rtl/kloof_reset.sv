// Reset synchronizers

module kloof_reset (
  input  logic clk_core,
  input  logic rst_core_n,
  input  logic clk_reg,
  input  logic rst_reg_n,
  input  logic scan_mode,
  output logic core_rst,
  output logic reg_rst
);

  logic core_sync_n;
  logic reg_sync_n;
  logic core_release_n;
  logic reg_release_n;
  logic core_stage;
  logic reg_stage;

  kloof_rst_sync u_core_sync (
    .clk        (clk_core),
    .rst_n      (rst_core_n),
    .rst_sync_n (core_sync_n)
  );

  kloof_rst_sync u_reg_sync (
    .clk        (clk_reg),
    .rst_n      (rst_reg_n),
    .rst_sync_n (reg_sync_n)
  );

  // take the pin in test mode so scan controls the reset
  assign core_release_n = scan_mode ? rst_core_n : core_sync_n;
  assign reg_release_n = scan_mode ? rst_reg_n : reg_sync_n;

  // two plain flops per domain drive the synchronous resets
  always_ff @(posedge clk_core) begin
    core_stage <= ~core_release_n;
    core_rst <= core_stage;
  end

  always_ff @(posedge clk_reg) begin
    reg_stage <= ~reg_release_n;
    reg_rst <= reg_stage;
  end

endmodule
