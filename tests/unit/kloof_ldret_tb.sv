// Pass-through testbench

`timescale 1ns/1ps

module kloof_ldret_tb;
  import kloof_pkg::*;

  logic               clk = 1'b0;
  logic [LDRET_W-1:0] ldret_in = '0;
  logic [LDRET_W-1:0] ldret_out;
  logic [LDRET_W-1:0] history [$];
  int                 errors = 0;

  kloof_ldret dut (
    .clk       (clk),
    .ldret_in  (ldret_in),
    .ldret_out (ldret_out)
  );

  always #5 clk = ~clk;

  // compare the exit with the entry of two edges earlier
  initial begin
    $display("kloof_ldret_tb: random entries");
    repeat (300) begin
      @(negedge clk);
      for (int w = 0; w < LDRET_W / 32; w++) begin
        ldret_in[32 * w +: 32] = $urandom;
      end
      history.push_back(ldret_in);
      @(posedge clk);
      #1;
      if (history.size() >= 2) begin
        if (ldret_out !== history[history.size() - 2]) begin
          $display("ERROR: exit differs from the entry two edges earlier");
          errors++;
        end
      end
    end
    if (errors == 0) begin
      $display("kloof_ldret_tb: 1 passed, 0 failed");
    end else begin
      $display("kloof_ldret_tb: 0 passed, 1 failed (%0d errors)", errors);
    end
    $finish;
  end

endmodule
