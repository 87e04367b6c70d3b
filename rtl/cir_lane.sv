// Correlation lane
module cir_lane #(
  parameter int PHASOR_BITS = 5
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,

  input  logic                          s1_valid,
  input  logic [1:0]                    s1_sample,
  input  logic                          s1_acc,
  input  logic                          s1_first,
  input  logic                          s1_half,
  input  logic [6:0]                    s1_m,
  input  logic                          s1_loop_reset,

  input  logic [126:0]                  code_nz,
  input  logic [126:0]                  code_sgn,

  input  logic signed [PHASOR_BITS-1:0] phasor_cos,
  input  logic signed [PHASOR_BITS-1:0] phasor_sin,

  output logic signed [8:0]             rot_i,
  output logic signed [8:0]             rot_q,

  input  logic                          trk_override,
  input  logic [6:0]                    trk_override_m,
  output logic                          pk_valid,
  output logic [16:0]                   pk_mag,
  output logic [6:0]                    pk_m,
  output logic signed [15:0]            pk_i,
  output logic signed [15:0]            pk_q,

  input  logic                          rdo_rd,
  input  logic [7:0]                    rdo_addr,
  output logic [31:0]                   rdo_data
);
endmodule
