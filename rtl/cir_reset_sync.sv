// Reset synchronizer
module cir_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic scan_mode,
  output logic rst_out_n
);

  logic stage;
  logic released;

  // Assert and release at the second rising edge after the reset port changes, so that
  // the domain's reset acts only at clock edges: an assertion between edges could clear a
  // register that steers registers without reset in the same cycle, and split them.
  // Every clock runs while a reset is asserted.
  always_ff @(posedge clk) begin
    stage <= rst_in_n;
    released <= stage;
  end

  // Let the tester drive the reset directly in scan mode
  assign rst_out_n = scan_mode ? rst_in_n : released;

endmodule
