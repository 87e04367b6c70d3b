// Two-stage synchronizer
module cir_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic d,
  output logic q
);
endmodule
