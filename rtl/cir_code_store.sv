// Code register copy
module cir_code_store (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         write,
  input  logic [2:0]   row,
  input  logic [31:0]  data,
  output logic [126:0] code_nz,
  output logic [126:0] code_sgn
);

  // Write the code positions of one row
  for (genvar p = 0; p < 127; p++) begin : g_code
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        code_nz[p] <= 1'b0;
        code_sgn[p] <= 1'b0;
      end else if (write && row == 3'(p / 16)) begin
        code_nz[p] <= data[2 * (p % 16)];
        code_sgn[p] <= data[2 * (p % 16) + 1];
      end
    end
  end

endmodule
