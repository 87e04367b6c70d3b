// Correlation lane
module cir_lane #(
  parameter int PHASOR_BITS = 4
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

  localparam logic signed [15:0] MaxValue = 16'sh7fff;
  localparam logic signed [15:0] MinValue = -16'sh8000;

  logic               s2_valid;
  logic               s3_valid;
  logic               s4_valid;
  logic               s2_acc;
  logic               s3_acc;
  logic               s4_acc;
  logic               s5_acc;
  logic               s6_acc;
  logic               s2_loop_reset;
  logic               s3_loop_reset;
  logic               s4_loop_reset;
  logic               s2_first;
  logic               s3_first;
  logic               s4_first;
  logic               s5_first;
  logic               s6_first;
  logic [7:0]         s2_addr;
  logic [7:0]         s3_addr;
  logic [7:0]         s5_addr;
  logic [7:0]         s6_addr;

  logic [126:0]       mismatch_i;
  logic [126:0]       mismatch_q;
  logic signed [7:0]  sum_i;
  logic signed [7:0]  sum_q;

  logic               read_en;
  logic [7:0]         read_addr;
  logic [31:0]        bank_data;
  logic               read_pending;
  logic [31:0]        read_data;

  logic signed [16:0] added_i;
  logic signed [16:0] added_q;
  logic signed [15:0] next_i;
  logic signed [15:0] next_q;
  logic               write_en;
  logic [7:0]         write_addr;
  logic signed [15:0] write_i;
  logic signed [15:0] write_q;

  // Pipeline the word bundle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s2_valid      <= 1'b0;
      s3_valid      <= 1'b0;
      s4_valid      <= 1'b0;
      s2_acc        <= 1'b0;
      s3_acc        <= 1'b0;
      s4_acc        <= 1'b0;
      s5_acc        <= 1'b0;
      s6_acc        <= 1'b0;
      s2_loop_reset <= 1'b0;
      s3_loop_reset <= 1'b0;
      s4_loop_reset <= 1'b0;
    end else begin
      s2_valid      <= s1_valid;
      s3_valid      <= s2_valid;
      s4_valid      <= s3_valid;
      s2_acc        <= s1_valid && s1_acc;
      s3_acc        <= s2_acc;
      s4_acc        <= s3_acc;
      s5_acc        <= s4_acc;
      s6_acc        <= s5_acc;
      s2_loop_reset <= s1_loop_reset;
      s3_loop_reset <= s2_loop_reset;
      s4_loop_reset <= s3_loop_reset;
    end
  end

  always_ff @(posedge clk) begin
    s2_first <= s1_first;
    s3_first <= s2_first;
    s4_first <= s3_first;
    s5_first <= s4_first;
    s6_first <= s5_first;
    s2_addr  <= {s1_half, s1_m};
    s3_addr  <= s2_addr;
    s5_addr  <= read_addr;
    s6_addr  <= s5_addr;
  end

  // Window and tap gates
  cir_window u_window (
    .clk        (clk),
    .scan_en    (scan_en),
    .shift      (s1_valid),
    .sample     (s1_sample),
    .code_nz    (code_nz),
    .code_sgn   (code_sgn),
    .mismatch_i (mismatch_i),
    .mismatch_q (mismatch_q)
  );

  // Correlator sums
  cir_sum_tree u_sum_tree (
    .clk        (clk),
    .mismatch_i (mismatch_i),
    .mismatch_q (mismatch_q),
    .code_nz    (code_nz),
    .sum_i      (sum_i),
    .sum_q      (sum_q)
  );

  // Carrier rotation
  cir_rotator #(
    .PHASOR_BITS (PHASOR_BITS)
  ) u_rotator (
    .clk        (clk),
    .rst_n      (rst_n),
    .valid      (s4_valid),
    .loop_reset (s4_loop_reset),
    .sum_i      (sum_i),
    .sum_q      (sum_q),
    .phasor_cos (phasor_cos),
    .phasor_sin (phasor_sin),
    .rot_i      (rot_i),
    .rot_q      (rot_q)
  );

  // Issue the bank read
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_en      <= 1'b0;
      read_pending <= 1'b0;
    end else begin
      read_en      <= s3_acc || rdo_rd;
      read_pending <= read_en;
    end
  end

  always_ff @(posedge clk) begin
    if (s3_acc) begin
      read_addr <= s3_addr;
    end else if (rdo_rd) begin
      read_addr <= rdo_addr;
    end
  end

  // Register the read data at the macro
  always_ff @(posedge clk) begin
    if (read_pending) begin
      read_data <= bank_data;
    end
  end

  assign rdo_data = read_data;

  // Add the rotated value with saturation
  assign added_i = 17'(signed'(read_data[15:0])) + 17'(rot_i);
  assign added_q = 17'(signed'(read_data[31:16])) + 17'(rot_q);

  always_comb begin
    if (s6_first) begin
      next_i = 16'(rot_i);
    end else if (added_i[16] != added_i[15]) begin
      next_i = added_i[16] ? MinValue : MaxValue;
    end else begin
      next_i = added_i[15:0];
    end

    if (s6_first) begin
      next_q = 16'(rot_q);
    end else if (added_q[16] != added_q[15]) begin
      next_q = added_q[16] ? MinValue : MaxValue;
    end else begin
      next_q = added_q[15:0];
    end
  end

  // Register the bank write
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_en <= 1'b0;
    end else begin
      write_en <= s6_acc;
    end
  end

  always_ff @(posedge clk) begin
    write_addr <= s6_addr;
    write_i    <= next_i;
    write_q    <= next_q;
  end

  // Accumulation bank
  cir_bank u_bank (
    .clk     (clk),
    .rd_en   (read_en),
    .rd_addr (read_addr),
    .rd_data (bank_data),
    .wr_en   (write_en),
    .wr_addr (write_addr),
    .wr_data ({write_q, write_i})
  );

  // Peak of each accumulated symbol
  cir_lane_peak u_peak (
    .clk            (clk),
    .rst_n          (rst_n),
    .wr_valid       (write_en),
    .wr_m           (write_addr[6:0]),
    .wr_i           (write_i),
    .wr_q           (write_q),
    .trk_override   (trk_override),
    .trk_override_m (trk_override_m),
    .pk_valid       (pk_valid),
    .pk_mag         (pk_mag),
    .pk_m           (pk_m),
    .pk_i           (pk_i),
    .pk_q           (pk_q)
  );

endmodule
