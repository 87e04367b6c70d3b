// Cross-lane peak select
module cir_peak_select (
  input  logic                    clk,
  input  logic                    rst_n,

  input  logic [7:0]              pk_valid,
  input  logic [7:0][16:0]        pk_mag,
  input  logic [7:0][6:0]         pk_m,
  input  logic [7:0][15:0]        pk_i,
  input  logic [7:0][15:0]        pk_q,
  input  logic                    trk_override,
  input  logic [2:0]              trk_override_lane,

  input  logic                    ref_load,
  input  logic                    loop_ref_load,

  output logic [9:0]              peak_lag,
  output logic [16:0]             peak_mag,
  output logic [6:0]              track_m,
  output logic [7:0]              loop_lane,
  output logic signed [4:0]       loop_ni,
  output logic signed [4:0]       loop_nq
);

  // Pair winners, first stage
  logic [3:0]        pair_valid;
  logic [3:0][16:0]  pair_mag;
  logic [3:0][9:0]   pair_lag;
  logic [3:0][15:0]  pair_i;
  logic [3:0][15:0]  pair_q;

  // Compare lanes 2i and 2i+1, the lower lag winning ties
  for (genvar i = 0; i < 4; i++) begin : g_pair
    logic odd_better;
    logic pick_odd;

    assign odd_better = {pk_mag[2*i+1], ~pk_m[2*i+1]} > {pk_mag[2*i], ~pk_m[2*i]};
    assign pick_odd = trk_override ? trk_override_lane[0] : pk_valid[2*i+1] & (~pk_valid[2*i] | odd_better);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        pair_valid[i] <= 1'b0;
      end else begin
        pair_valid[i] <= pk_valid[2*i] | pk_valid[2*i+1];
      end
    end

    always_ff @(posedge clk) begin
      pair_mag[i] <= pick_odd ? pk_mag[2*i+1] : pk_mag[2*i];
      pair_lag[i] <= {pick_odd ? pk_m[2*i+1] : pk_m[2*i], 2'(i), pick_odd};
      pair_i[i] <= pick_odd ? pk_i[2*i+1] : pk_i[2*i];
      pair_q[i] <= pick_odd ? pk_q[2*i+1] : pk_q[2*i];
    end
  end

  // Compare every two pair winners at once and pick the one that beats all three
  logic [3:0][26:0] pair_key;
  logic [3:0][3:0]  beats;
  logic [3:0]       pick;
  logic             winner_valid;
  logic [16:0]      winner_mag;
  logic [9:0]       winner_lag;
  logic [15:0]      winner_i_next;
  logic [15:0]      winner_q_next;

  for (genvar c = 0; c < 4; c++) begin : g_key
    assign pair_key[c] = {pair_mag[c], ~pair_lag[c]};
  end

  for (genvar c = 0; c < 4; c++) begin : g_beats
    for (genvar d = 0; d < 4; d++) begin : g_other
      if (c == d) begin : g_self
        assign beats[c][d] = 1'b1;
      end else if (c < d) begin : g_compare
        assign beats[c][d] = ~pair_valid[d] | (pair_valid[c] & (pair_key[c] > pair_key[d]));
      end else begin : g_mirror
        assign beats[c][d] = ~pair_valid[d] | (pair_valid[c] & ~(pair_key[d] > pair_key[c]));
      end
    end
    assign pick[c] = trk_override ? (trk_override_lane[2:1] == 2'(c)) : pair_valid[c] & (&beats[c]);
  end

  assign winner_valid = |pair_valid;

  // Select the winner by its one-hot pick
  always_comb begin
    winner_mag = '0;
    winner_lag = '0;
    winner_i_next = '0;
    winner_q_next = '0;
    for (int c = 0; c < 4; c++) begin
      winner_mag = winner_mag | (pair_mag[c] & {17{pick[c]}});
      winner_lag = winner_lag | (pair_lag[c] & {10{pick[c]}});
      winner_i_next = winner_i_next | (pair_i[c] & {16{pick[c]}});
      winner_q_next = winner_q_next | (pair_q[c] & {16{pick[c]}});
    end
  end

  // Hold the winner of the last accumulated symbol
  logic signed [15:0] winner_i;
  logic signed [15:0] winner_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      peak_lag <= 10'd0;
      peak_mag <= 17'd0;
      winner_i <= 16'sd0;
      winner_q <= 16'sd0;
    end else if (winner_valid) begin
      peak_lag <= winner_lag;
      peak_mag <= winner_mag;
      winner_i <= winner_i_next;
      winner_q <= winner_q_next;
    end
  end

  // Normalize the winner to five bits
  logic [15:0]        magnitude_i;
  logic [15:0]        magnitude_q;
  logic [15:0]        magnitude_either;
  logic [3:0]         shift;
  logic signed [4:0]  scaled_i;
  logic signed [4:0]  scaled_q;

  assign magnitude_i = winner_i[15] ? 16'(-winner_i) : winner_i;
  assign magnitude_q = winner_q[15] ? 16'(-winner_q) : winner_q;
  assign magnitude_either = magnitude_i | magnitude_q;

  // Shift by the bit length less four, found from the top set bit
  always_comb begin
    shift = 4'd0;
    for (int bit_index = 4; bit_index < 16; bit_index++) begin
      if (magnitude_either[bit_index]) begin
        shift = 4'(bit_index - 3);
      end
    end
  end

  assign scaled_i = 5'(winner_i >>> shift);
  assign scaled_q = 5'(winner_q >>> shift);

  // Load the read-time copy at the boundary
  logic [9:0]        track_lag;
  logic signed [4:0] track_ni;
  logic signed [4:0] track_nq;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      track_lag <= 10'd0;
      track_ni <= 5'sd0;
      track_nq <= 5'sd0;
    end else if (ref_load) begin
      track_lag <= peak_lag;
      track_ni <= scaled_i;
      track_nq <= scaled_q;
    end
  end

  assign track_m = track_lag[9:3];

  // Load the loop copy when the boundary word reaches S6
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      loop_lane <= 8'd1;
      loop_ni <= 5'sd0;
      loop_nq <= 5'sd0;
    end else if (loop_ref_load) begin
      loop_lane <= 8'd1 << track_lag[2:0];
      loop_ni <= track_ni;
      loop_nq <= track_nq;
    end
  end

endmodule
