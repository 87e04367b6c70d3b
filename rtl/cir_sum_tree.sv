// Correlator sum trees
module cir_sum_tree (
  input  logic              clk,
  input  logic [126:0]      mismatch_i,
  input  logic [126:0]      mismatch_q,
  input  logic [126:0]      code_nz,
  output logic signed [7:0] sum_i,
  output logic signed [7:0] sum_q
);

  localparam int GroupSize = 15;
  localparam int Groups = 9;
  localparam int Padding = Groups * GroupSize - 127;

  logic [Groups*GroupSize-1:0] padded_i;
  logic [Groups*GroupSize-1:0] padded_q;
  logic [Groups*GroupSize-1:0] padded_nz;
  logic [3:0]                  group_i [Groups];
  logic [3:0]                  group_q [Groups];
  logic [3:0]                  group_nz [Groups];
  logic [6:0]                  count_i;
  logic [6:0]                  count_q;
  logic [6:0]                  count_nz;
  logic [6:0]                  nonzero_count;

  function automatic logic [3:0] count_group(input logic [GroupSize-1:0] bits);
    logic [3:0] total;
    total = 4'd0;
    for (int i = 0; i < GroupSize; i++) begin
      total = total + 4'(bits[i]);
    end
    return total;
  endfunction

  function automatic logic [6:0] add_groups(input logic [3:0] counts [Groups]);
    logic [6:0] total;
    total = 7'd0;
    for (int g = 0; g < Groups; g++) begin
      total = total + 7'(counts[g]);
    end
    return total;
  endfunction

  assign padded_i = {{Padding{1'b0}}, mismatch_i};
  assign padded_q = {{Padding{1'b0}}, mismatch_q};
  assign padded_nz = {{Padding{1'b0}}, code_nz};

  // Count ones per group of taps
  always_ff @(posedge clk) begin
    for (int g = 0; g < Groups; g++) begin
      group_i[g] <= count_group(padded_i[g*GroupSize +: GroupSize]);
      group_q[g] <= count_group(padded_q[g*GroupSize +: GroupSize]);
      group_nz[g] <= count_group(padded_nz[g*GroupSize +: GroupSize]);
    end
  end

  // Add the group counts
  assign count_i = add_groups(group_i);
  assign count_q = add_groups(group_q);
  assign count_nz = add_groups(group_nz);

  // Hold the number of nonzero code positions
  always_ff @(posedge clk) begin
    nonzero_count <= count_nz;
  end

  // Subtract twice the mismatches from the nonzero positions
  always_ff @(posedge clk) begin
    sum_i <= {1'b0, nonzero_count} - {count_i, 1'b0};
    sum_q <= {1'b0, nonzero_count} - {count_q, 1'b0};
  end

endmodule
