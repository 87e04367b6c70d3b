// Carrier loop
module cir_loop #(
  parameter int PHASOR_BITS = 4
) (
  input  logic                          clk,
  input  logic                          rst_n,

  input  logic                          loop_event,
  input  logic                          loop_reset,
  input  logic                          loop_detect,
  input  logic [3:0]                    loop_kp,
  input  logic [3:0]                    loop_ki,

  input  logic [7:0]                    loop_lane,
  input  logic signed [4:0]             loop_ni,
  input  logic signed [4:0]             loop_nq,
  input  logic [7:0][8:0]               rot_i,
  input  logic [7:0][8:0]               rot_q,

  output logic signed [PHASOR_BITS-1:0] phasor_cos,
  output logic signed [PHASOR_BITS-1:0] phasor_sin,
  output logic [15:0]                   loop_phase,
  output logic [15:0]                   loop_freq
);

  // Kill detections in flight on a loop reset
  logic reset_event;
  logic detect_s5;
  logic detect_s6;
  logic error_valid;

  assign reset_event = loop_event & loop_reset;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      detect_s5 <= 1'b0;
      detect_s6 <= 1'b0;
      error_valid <= 1'b0;
    end else begin
      detect_s5 <= loop_event & loop_detect;
      detect_s6 <= detect_s5 & ~reset_event;
      error_valid <= detect_s6 & ~reset_event;
    end
  end

  // Select the tracked lane by its one-hot code
  logic signed [8:0]  track_i;
  logic signed [8:0]  track_q;

  always_comb begin
    track_i = '0;
    track_q = '0;
    for (int lane = 0; lane < 8; lane++) begin
      track_i = track_i | (rot_i[lane] & {9{loop_lane[lane]}});
      track_q = track_q | (rot_q[lane] & {9{loop_lane[lane]}});
    end
  end

  // Detect the phase error
  // Both products and their difference form one sum of partial products, so
  // synthesis builds a single carry-save tree and one final adder for them.
  logic signed [14:0] error_value;

  always_ff @(posedge clk) begin
    error_value <= 15'(track_q * loop_ni) - 15'(track_i * loop_nq);
  end

  // Filter: proportional step and saturating integrator
  logic signed [14:0] proportional;
  logic signed [14:0] integral_step;
  logic signed [16:0] frequency_sum;
  logic signed [15:0] frequency_saturated;
  logic signed [15:0] frequency;
  logic signed [14:0] pending;

  assign proportional = error_value >>> loop_kp;
  assign integral_step = error_value >>> loop_ki;
  assign frequency_sum = 17'(frequency) + 17'(integral_step);
  assign frequency_saturated = (frequency_sum > 17'sd32767) ? 16'sh7fff : (frequency_sum < -17'sd32768) ? 16'sh8000 : frequency_sum[15:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frequency <= 16'sd0;
      pending <= 15'sd0;
    end else if (reset_event) begin
      frequency <= 16'sd0;
      pending <= 15'sd0;
    end else if (error_valid) begin
      frequency <= frequency_saturated;
      pending <= proportional;
    end else if (loop_event) begin
      pending <= 15'sd0;
    end
  end

  // Advance the NCO once per word and look up the next phasor
  logic [15:0]                   phase;
  logic [15:0]                   phase_next;
  logic signed [PHASOR_BITS-1:0] table_cos;
  logic signed [PHASOR_BITS-1:0] table_sin;

  assign phase_next = loop_reset ? 16'd0 : phase + frequency + 16'(pending);

  cir_phasor_table #(
    .PHASOR_BITS(PHASOR_BITS)
  ) u_table (
    .index     (phase_next[15:10]),
    .cos_value (table_cos),
    .sin_value (table_sin)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= 16'd0;
      phasor_cos <= PHASOR_BITS'((1 << (PHASOR_BITS - 1)) - 1);
      phasor_sin <= '0;
    end else if (loop_event) begin
      phase <= phase_next;
      phasor_cos <= table_cos;
      phasor_sin <= table_sin;
    end
  end

  assign loop_phase = phase;
  assign loop_freq = frequency;

endmodule
