// Carrier rotator
module cir_rotator #(
  parameter int PHASOR_BITS = 4
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          valid,
  input  logic                          loop_reset,
  input  logic signed [7:0]             sum_i,
  input  logic signed [7:0]             sum_q,
  input  logic signed [PHASOR_BITS-1:0] phasor_cos,
  input  logic signed [PHASOR_BITS-1:0] phasor_sin,
  output logic signed [8:0]             rot_i,
  output logic signed [8:0]             rot_q
);

  localparam int ProductBits = PHASOR_BITS + 8;
  localparam int Shift = PHASOR_BITS - 1;
  localparam logic signed [PHASOR_BITS-1:0] UnitCos = PHASOR_BITS'((1 << Shift) - 1);
  localparam logic signed [ProductBits-1:0] Half = ProductBits'(1 << (Shift - 1));

  logic signed [PHASOR_BITS-1:0] dist_cos;
  logic signed [PHASOR_BITS-1:0] dist_sin;
  logic signed [ProductBits-1:0] product_ic;
  logic signed [ProductBits-1:0] product_qs;
  logic signed [ProductBits-1:0] product_qc;
  logic signed [ProductBits-1:0] product_is;
  logic signed [ProductBits-1:0] rounded_i;
  logic signed [ProductBits-1:0] rounded_q;

  // Load the phasor of the next word
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dist_cos <= UnitCos;
      dist_sin <= '0;
    end else if (valid) begin
      if (loop_reset) begin
        dist_cos <= UnitCos;
        dist_sin <= '0;
      end else begin
        dist_cos <= phasor_cos;
        dist_sin <= phasor_sin;
      end
    end
  end

  // Multiply by the current phasor
  always_ff @(posedge clk) begin
    product_ic <= sum_i * dist_cos;
    product_qs <= sum_q * dist_sin;
    product_qc <= sum_q * dist_cos;
    product_is <= sum_i * dist_sin;
  end

  // Combine and round
  // Keep the sums at the product width. They can overflow there, but the nine bits taken are those of the full sum.
  assign rounded_i = product_ic + product_qs + Half;
  assign rounded_q = product_qc - product_is + Half;

  // Shift down to the output width
  always_ff @(posedge clk) begin
    rot_i <= 9'(rounded_i >>> Shift);
    rot_q <= 9'(rounded_q >>> Shift);
  end

endmodule
