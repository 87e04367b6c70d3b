// Lakeside-CIR accumulator
module cir #(
  parameter int PHASOR_BITS = 4
) (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        adc_clk,
  input  logic        adc_rst_n,
  input  logic        reg_clk,
  input  logic        reg_rst_n,

  input  logic [15:0] smp_data,
  input  logic        smp_valid,

  input  logic        rd_req_valid,
  output logic        rd_req_ready,
  input  logic [10:0] rd_req_addr,
  output logic        rd_rsp_valid,
  input  logic        rd_rsp_ready,
  output logic [31:0] rd_rsp_data,
  output logic        rd_img_done,
  output logic        rd_img_sel,
  input  logic        rd_img_release,

  input  logic        cfg_req,
  input  logic        cfg_we,
  input  logic [7:0]  cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_ack,
  output logic [31:0] cfg_rdata,

  input  logic        scan_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // Synchronize each domain's reset
  logic core_reset_n;
  logic adc_reset_n;
  logic reg_reset_n;

  cir_reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_in_n  (core_rst_n),
    .scan_mode (scan_mode),
    .rst_out_n (core_reset_n)
  );

  cir_reset_sync u_adc_reset (
    .clk       (adc_clk),
    .rst_in_n  (adc_rst_n),
    .scan_mode (scan_mode),
    .rst_out_n (adc_reset_n)
  );

  cir_reset_sync u_reg_reset (
    .clk       (reg_clk),
    .rst_in_n  (reg_rst_n),
    .scan_mode (scan_mode),
    .rst_out_n (reg_reset_n)
  );

  // Tell the sample and register sides that the core is in reset
  logic adc_core_up;
  logic reg_core_up;
  logic adc_core_down;
  logic reg_core_down;

  cir_sync u_adc_core_sync (
    .clk   (adc_clk),
    .rst_n (1'b1),
    .d     (core_rst_n),
    .q     (adc_core_up)
  );

  cir_sync u_reg_core_sync (
    .clk   (reg_clk),
    .rst_n (1'b1),
    .d     (core_rst_n),
    .q     (reg_core_up)
  );

  assign adc_core_down = ~adc_core_up;
  assign reg_core_down = ~reg_core_up;

  // Input FIFO
  logic        rd_en;
  logic        rd_empty;
  logic        rd_valid;
  logic [15:0] rd_word;
  logic        rd_gap;
  logic        rd_head_gap;
  logic [7:0]  overflow_count;
  logic [7:0]  dropped_count;

  cir_fifo u_fifo (
    .adc_clk        (adc_clk),
    .adc_rst_n      (adc_reset_n),
    .adc_core_down  (adc_core_down),
    .smp_data       (smp_data),
    .smp_valid      (smp_valid),
    .core_clk       (core_clk),
    .core_rst_n     (core_reset_n),
    .rd_en          (rd_en),
    .rd_empty       (rd_empty),
    .rd_valid       (rd_valid),
    .rd_word        (rd_word),
    .rd_gap         (rd_gap),
    .rd_head_gap    (rd_head_gap),
    .overflow_count (overflow_count),
    .dropped_count  (dropped_count)
  );

  // Register port and register file
  logic         start_pulse;
  logic         stop_pulse;
  logic [9:0]   symbols_m1;
  logic [3:0]   loop_kp;
  logic [3:0]   loop_ki;
  logic         loop_en;
  logic         trk_override;
  logic [9:0]   trk_override_lag;
  logic [126:0] code_nz;
  logic [126:0] code_sgn;
  logic [126:0] code_nz_east;
  logic [126:0] code_sgn_east;
  logic         running;
  logic         image_done_event;
  logic         overrun_event;
  logic         stream_gap_event;
  logic         loop_slip_event;
  logic         held0;
  logic         held1;
  logic         image_sel;
  logic         ref_valid;
  logic [9:0]   peak_lag;
  logic [16:0]  peak_mag;
  logic [15:0]  loop_phase;
  logic [15:0]  loop_freq;

  cir_regs u_regs (
    .reg_clk          (reg_clk),
    .reg_rst_n        (reg_reset_n),
    .reg_core_down    (reg_core_down),
    .cfg_req          (cfg_req),
    .cfg_we           (cfg_we),
    .cfg_addr         (cfg_addr),
    .cfg_wdata        (cfg_wdata),
    .cfg_ack          (cfg_ack),
    .cfg_rdata        (cfg_rdata),
    .core_clk         (core_clk),
    .core_rst_n       (core_reset_n),
    .start_pulse      (start_pulse),
    .stop_pulse       (stop_pulse),
    .symbols_m1       (symbols_m1),
    .loop_kp          (loop_kp),
    .loop_ki          (loop_ki),
    .loop_en          (loop_en),
    .trk_override     (trk_override),
    .trk_override_lag (trk_override_lag),
    .code_nz          (code_nz),
    .code_sgn         (code_sgn),
    .code_nz_east     (code_nz_east),
    .code_sgn_east    (code_sgn_east),
    .running          (running),
    .image_done_event (image_done_event),
    .overrun_event    (overrun_event),
    .stream_gap_event (stream_gap_event),
    .loop_slip_event  (loop_slip_event),
    .held0            (held0),
    .held1            (held1),
    .image_sel        (image_sel),
    .ref_valid        (ref_valid),
    .overflow_count   (overflow_count),
    .dropped_count    (dropped_count),
    .peak_lag         (peak_lag),
    .peak_mag         (peak_mag),
    .loop_phase       (loop_phase),
    .loop_freq        (loop_freq)
  );

  // Core control
  logic        s1_valid;
  logic [15:0] s1_sample;
  logic        s1_acc;
  logic        s1_first;
  logic        s1_half;
  logic [6:0]  s1_m;
  logic        s1_loop_reset;
  logic        loop_event;
  logic        loop_reset;
  logic        loop_detect;
  logic        slot_free;
  logic        wr_next_valid;
  logic [7:0]  wr_next_addr;
  logic [6:0]  track_m;
  logic        ref_load;
  logic        loop_ref_load;

  cir_control u_control (
    .clk              (core_clk),
    .rst_n            (core_reset_n),
    .rd_empty         (rd_empty),
    .rd_en            (rd_en),
    .rd_valid         (rd_valid),
    .rd_word          (rd_word),
    .rd_gap           (rd_gap),
    .rd_head_gap      (rd_head_gap),
    .start_pulse      (start_pulse),
    .stop_pulse       (stop_pulse),
    .symbols_m1       (symbols_m1),
    .loop_en          (loop_en),
    .running          (running),
    .image_done_event (image_done_event),
    .overrun_event    (overrun_event),
    .stream_gap_event (stream_gap_event),
    .loop_slip_event  (loop_slip_event),
    .held0            (held0),
    .held1            (held1),
    .image_sel        (image_sel),
    .ref_valid        (ref_valid),
    .peak_m           (peak_lag[9:3]),
    .track_m          (track_m),
    .ref_load         (ref_load),
    .loop_ref_load    (loop_ref_load),
    .s1_valid         (s1_valid),
    .s1_sample        (s1_sample),
    .s1_acc           (s1_acc),
    .s1_first         (s1_first),
    .s1_half          (s1_half),
    .s1_m             (s1_m),
    .s1_loop_reset    (s1_loop_reset),
    .loop_event       (loop_event),
    .loop_reset       (loop_reset),
    .loop_detect      (loop_detect),
    .slot_free        (slot_free),
    .wr_next_valid    (wr_next_valid),
    .wr_next_addr     (wr_next_addr),
    .rd_img_done      (rd_img_done),
    .rd_img_sel       (rd_img_sel),
    .rd_img_release   (rd_img_release)
  );

  // Correlation lanes, each with its bank
  logic signed [PHASOR_BITS-1:0] phasor_cos;
  logic signed [PHASOR_BITS-1:0] phasor_sin;
  logic [7:0][8:0]               rot_i;
  logic [7:0][8:0]               rot_q;
  logic [7:0]                    pk_valid;
  logic [7:0][16:0]              pk_mag;
  logic [7:0][6:0]               pk_m;
  logic [7:0][15:0]              pk_i;
  logic [7:0][15:0]              pk_q;
  logic [7:0]                    rdo_rd;
  logic [7:0]                    rdo_addr;
  logic [255:0]                  lane_data;

  for (genvar j = 0; j < 8; j++) begin : g_lane
    cir_lane #(
      .PHASOR_BITS(PHASOR_BITS)
    ) u_lane (
      .clk            (core_clk),
      .rst_n          (core_reset_n),
      .scan_en        (scan_en),
      .s1_valid       (s1_valid),
      .s1_sample      (s1_sample[2*j +: 2]),
      .s1_acc         (s1_acc),
      .s1_first       (s1_first),
      .s1_half        (s1_half),
      .s1_m           (s1_m),
      .s1_loop_reset  (s1_loop_reset),
      .code_nz        (j < 4 ? code_nz : code_nz_east),
      .code_sgn       (j < 4 ? code_sgn : code_sgn_east),
      .phasor_cos     (phasor_cos),
      .phasor_sin     (phasor_sin),
      .rot_i          (rot_i[j]),
      .rot_q          (rot_q[j]),
      .trk_override   (trk_override),
      .trk_override_m (trk_override_lag[9:3]),
      .pk_valid       (pk_valid[j]),
      .pk_mag         (pk_mag[j]),
      .pk_m           (pk_m[j]),
      .pk_i           (pk_i[j]),
      .pk_q           (pk_q[j]),
      .rdo_rd         (rdo_rd[j]),
      .rdo_addr       (rdo_addr),
      .rdo_data       (lane_data[32*j +: 32])
    );
  end

  // Cross-lane peak select and reference copies
  logic [7:0]        loop_lane;
  logic signed [4:0] loop_ni;
  logic signed [4:0] loop_nq;

  cir_peak_select u_peak_select (
    .clk               (core_clk),
    .rst_n             (core_reset_n),
    .pk_valid          (pk_valid),
    .pk_mag            (pk_mag),
    .pk_m              (pk_m),
    .pk_i              (pk_i),
    .pk_q              (pk_q),
    .trk_override      (trk_override),
    .trk_override_lane (trk_override_lag[2:0]),
    .ref_load          (ref_load),
    .loop_ref_load     (loop_ref_load),
    .peak_lag          (peak_lag),
    .peak_mag          (peak_mag),
    .track_m           (track_m),
    .loop_lane         (loop_lane),
    .loop_ni           (loop_ni),
    .loop_nq           (loop_nq)
  );

  // Carrier loop
  cir_loop #(
    .PHASOR_BITS(PHASOR_BITS)
  ) u_loop (
    .clk         (core_clk),
    .rst_n       (core_reset_n),
    .loop_event  (loop_event),
    .loop_reset  (loop_reset),
    .loop_detect (loop_detect),
    .loop_kp     (loop_kp),
    .loop_ki     (loop_ki),
    .loop_lane   (loop_lane),
    .loop_ni     (loop_ni),
    .loop_nq     (loop_nq),
    .rot_i       (rot_i),
    .rot_q       (rot_q),
    .phasor_cos  (phasor_cos),
    .phasor_sin  (phasor_sin),
    .loop_phase  (loop_phase),
    .loop_freq   (loop_freq)
  );

  // Readout port
  cir_readout u_readout (
    .clk           (core_clk),
    .rst_n         (core_reset_n),
    .scan_en       (scan_en),
    .rd_req_valid  (rd_req_valid),
    .rd_req_ready  (rd_req_ready),
    .rd_req_addr   (rd_req_addr),
    .rd_rsp_valid  (rd_rsp_valid),
    .rd_rsp_ready  (rd_rsp_ready),
    .rd_rsp_data   (rd_rsp_data),
    .slot_free     (slot_free),
    .wr_next_valid (wr_next_valid),
    .wr_next_addr  (wr_next_addr),
    .rdo_rd        (rdo_rd),
    .rdo_addr      (rdo_addr),
    .lane_data     (lane_data)
  );

  // Leave the scan outputs low until the chains are stitched
  assign scan_out = 8'd0;

endmodule
