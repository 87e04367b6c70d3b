// Lane sample window
module cir_window (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         shift,
  input  logic [1:0]   sample,
  input  logic [126:0] code_nz,
  input  logic [126:0] code_sgn,
  output logic [126:0] mismatch_i,
  output logic [126:0] mismatch_q
);

  logic         window_clk;
  logic [126:0] window_i;
  logic [126:0] window_q;

  // Gate the window clock
  cir_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (shift),
    .test_enable (scan_en),
    .gclk        (window_clk)
  );

  // Shift in the newest sample at entry 0
  always_ff @(posedge window_clk) begin
    window_i <= {window_i[125:0], sample[0]};
    window_q <= {window_q[125:0], sample[1]};
  end

  // Compare each entry with its code position
  always_comb begin
    for (int i = 0; i < 127; i++) begin
      mismatch_i[i] = code_nz[126 - i] & (code_sgn[126 - i] ^ window_i[i]);
      mismatch_q[i] = code_nz[126 - i] & (code_sgn[126 - i] ^ window_q[i]);
    end
  end

endmodule
