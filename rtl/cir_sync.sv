// Two-stage synchronizer
module cir_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic d,
  output logic q
);

  logic stage;

  // Resample the foreign signal twice
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage <= 1'b0;
      q <= 1'b0;
    end else begin
      stage <= d;
      q <= stage;
    end
  end

endmodule
