// Lane peak tracker
module cir_lane_peak (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               wr_valid,
  input  logic [6:0]         wr_m,
  input  logic signed [15:0] wr_i,
  input  logic signed [15:0] wr_q,
  input  logic               trk_override,
  input  logic [6:0]         trk_override_m,
  output logic               pk_valid,
  output logic [16:0]        pk_mag,
  output logic [6:0]         pk_m,
  output logic signed [15:0] pk_i,
  output logic signed [15:0] pk_q
);

  localparam logic [6:0] LastM = 7'd126;

  logic               compare_valid;
  logic [16:0]        compare_mag;
  logic [6:0]         compare_m;
  logic signed [15:0] compare_i;
  logic signed [15:0] compare_q;
  logic [15:0]        ones_i;
  logic [15:0]        ones_q;
  logic               take;

  // Complement negative values
  assign ones_i = wr_i ^ {16{wr_i[15]}};
  assign ones_q = wr_q ^ {16{wr_q[15]}};

  // Register the compare operands
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      compare_valid <= 1'b0;
    end else begin
      compare_valid <= wr_valid;
    end
  end

  // Add the magnitudes, with both increments in one adder
  always_ff @(posedge clk) begin
    compare_mag <= {1'b0, ones_i} + {1'b0, ones_q} + 17'(wr_i[15]) + 17'(wr_q[15]);
    compare_m   <= wr_m;
    compare_i   <= wr_i;
    compare_q   <= wr_q;
  end

  // Decide whether this lag replaces the held one
  always_comb begin
    if (compare_m == 7'd0) begin
      take = 1'b1;
    end else if (trk_override) begin
      take = compare_m == trk_override_m;
    end else begin
      take = compare_mag > pk_mag;
    end
  end

  // Hold the symbol's peak
  always_ff @(posedge clk) begin
    if (compare_valid && take) begin
      pk_mag <= compare_mag;
      pk_m   <= compare_m;
      pk_i   <= compare_i;
      pk_q   <= compare_q;
    end
  end

  // Flag the last lag of the symbol
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pk_valid <= 1'b0;
    end else begin
      pk_valid <= compare_valid && compare_m == LastM;
    end
  end

endmodule
