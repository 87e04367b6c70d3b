// Reset synchronizer
module cir_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic scan_mode,
  output logic rst_out_n
);

  logic stage;
  logic released;

  // Assert at once, release after two edges
  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      stage <= 1'b0;
      released <= 1'b0;
    end else begin
      stage <= 1'b1;
      released <= stage;
    end
  end

  // Let the tester drive the reset directly in scan mode
  assign rst_out_n = scan_mode ? rst_in_n : released;

endmodule
