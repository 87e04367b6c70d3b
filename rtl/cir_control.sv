// Core control
module cir_control (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        rd_empty,
  output logic        rd_en,
  input  logic        rd_valid,
  input  logic [15:0] rd_word,
  input  logic        rd_gap,
  input  logic        rd_head_gap,

  input  logic        start_pulse,
  input  logic        stop_pulse,
  input  logic [9:0]  symbols_m1,
  input  logic        loop_en,

  output logic        running,
  output logic        image_done_event,
  output logic        overrun_event,
  output logic        stream_gap_event,
  output logic        loop_slip_event,
  output logic        held0,
  output logic        held1,
  output logic        image_sel,
  output logic        ref_valid,

  input  logic [6:0]  peak_m,
  input  logic [6:0]  track_m,
  output logic        ref_load,
  output logic        loop_ref_load,

  output logic        s1_valid,
  output logic [15:0] s1_sample,
  output logic        s1_acc,
  output logic        s1_first,
  output logic        s1_half,
  output logic [6:0]  s1_m,
  output logic        s1_loop_reset,

  output logic        loop_event,
  output logic        loop_reset,
  output logic        loop_detect,

  output logic        slot_free,
  output logic        wr_next_valid,
  output logic [7:0]  wr_next_addr,

  output logic        rd_img_done,
  output logic        rd_img_sel,
  input  logic        rd_img_release
);

  // Word position and run state
  logic       window_full;
  logic [6:0] position;
  logic       start_pending;
  logic       started;

  // Image state
  logic       image_active;
  logic       image_half;
  logic       next_half;
  logic [9:0] symbol_index;
  logic       symbol_first;
  logic [1:0] held;
  logic       older_half;
  logic       release_seen;

  // Symbol history and reference
  logic       symbol_acc;
  logic       previous_acc;

  // Read pause and slip check
  logic       track_next;
  logic       track_after_next;
  logic [1:0] pause_count;
  logic [2:0] slip_left;

  // Pipeline copy, S1 to S7
  logic       s1_detect;
  logic       s1_last;
  logic       s1_ref_load;
  logic       s2_valid;
  logic       s2_acc;
  logic       s2_half;
  logic [6:0] s2_m;
  logic       s2_loop_reset;
  logic       s2_detect;
  logic       s2_last;
  logic       s2_ref_load;
  logic       s3_valid;
  logic       s3_acc;
  logic       s3_half;
  logic [6:0] s3_m;
  logic       s3_loop_reset;
  logic       s3_detect;
  logic       s3_last;
  logic       s3_ref_load;
  logic       s4_acc;
  logic       s4_half;
  logic [6:0] s4_m;
  logic       s4_last;
  logic       s4_ref_load;
  logic       s5_acc;
  logic       s5_half;
  logic [6:0] s5_m;
  logic       s5_last;
  logic       s6_half;
  logic [6:0] s6_m;
  logic       s6_last;
  logic       s7_half;
  logic       s7_last;

  // Apply START and STOP to the word in S0
  logic start_now;
  logic running_next;
  logic pending_word;
  logic started_word;
  logic image_word;
  logic symbol_acc_word;
  logic previous_acc_word;
  logic ref_valid_word;

  assign start_now = start_pulse & ~stop_pulse & ~running;
  assign running_next = (running | start_now) & ~stop_pulse;
  assign pending_word = (start_pending | start_now) & ~stop_pulse;
  assign started_word = started & ~stop_pulse;
  assign image_word = image_active & ~stop_pulse;
  assign symbol_acc_word = symbol_acc & ~stop_pulse;
  assign previous_acc_word = previous_acc & ~stop_pulse;
  assign ref_valid_word = ref_valid & ~stop_pulse;

  // Count words from the last gap
  logic       fill_done;
  logic       wrap;
  logic       word_gap;
  logic       word_full;
  logic [6:0] word_position;
  logic       boundary;
  logic       last_position;

  assign fill_done = ~window_full & (position == 7'd125);
  assign wrap = window_full & (position == 7'd126);
  assign word_gap = rd_valid & rd_gap;
  assign word_full = ~rd_gap & (window_full | fill_done);
  assign word_position = (rd_gap | fill_done | wrap) ? 7'd0 : position + 7'd1;
  assign boundary = rd_valid & ~rd_gap & (fill_done | wrap);
  assign last_position = rd_valid & ~rd_gap & window_full & (position == 7'd125);

  // Start an image at a boundary, or skip the symbol when the next half is held
  logic take_start;
  logic free_boundary;
  logic next_held;
  logic image_start;
  logic overrun;

  assign take_start = boundary & pending_word;
  assign free_boundary = boundary & (started_word | pending_word) & ~image_word;
  assign next_held = next_half ? held[1] : held[0];
  assign image_start = free_boundary & ~next_held;
  assign overrun = free_boundary & next_held;

  // Classify the word
  logic word_acc;
  logic word_first;
  logic word_half;
  logic image_last;
  logic word_reset;

  assign word_acc = rd_valid & word_full & (image_word | image_start);
  assign word_first = boundary ? image_start : symbol_first;
  assign word_half = image_start ? next_half : image_half;
  assign image_last = word_acc & last_position & (symbol_index == symbols_m1);
  assign word_reset = rd_valid & (rd_gap | ~started_word);

  // Load the reference of two symbols back at the boundary
  logic       boundary_ref;
  logic [6:0] track_m_word;
  logic       ref_valid_boundary;
  logic       word_detect;

  assign boundary_ref = boundary & previous_acc_word;
  assign track_m_word = boundary_ref ? peak_m : track_m;
  assign ref_valid_boundary = boundary ? previous_acc_word : ref_valid_word;
  assign word_detect = word_acc & ~word_first & ref_valid_boundary & loop_en & (word_position == track_m_word);

  // Compute the state after this cycle
  logic       window_full_next;
  logic [6:0] position_next;
  logic       image_active_next;
  logic [9:0] symbol_index_next;
  logic       symbol_first_next;
  logic       symbol_acc_next;
  logic       previous_acc_next;
  logic       ref_valid_next;

  assign window_full_next = rd_valid ? word_full : window_full;
  assign position_next = rd_valid ? word_position : position;
  assign image_active_next = ((image_word & ~word_gap) | image_start) & ~image_last;
  assign symbol_index_next = image_start ? 10'd0 : (boundary & image_word) ? symbol_index + 10'd1 : symbol_index;
  assign symbol_first_next = boundary ? image_start : symbol_first;
  assign symbol_acc_next = word_gap ? 1'b0 : boundary ? word_acc : symbol_acc_word;
  assign previous_acc_next = word_gap ? 1'b0 : boundary ? symbol_acc_word : previous_acc_word;
  assign ref_valid_next = word_gap ? 1'b0 : ref_valid_boundary;

  // Register the run and image state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_full <= 1'b0;
      position <= 7'd0;
      running <= 1'b0;
      start_pending <= 1'b0;
      started <= 1'b0;
      image_active <= 1'b0;
      image_half <= 1'b0;
      next_half <= 1'b0;
      symbol_index <= 10'd0;
      symbol_first <= 1'b0;
      symbol_acc <= 1'b0;
      previous_acc <= 1'b0;
      ref_valid <= 1'b0;
    end else begin
      window_full <= window_full_next;
      position <= position_next;
      running <= running_next;
      start_pending <= pending_word & ~take_start;
      started <= started_word | take_start;
      image_active <= image_active_next;
      if (image_start) begin
        image_half <= next_half;
      end
      if (image_last) begin
        next_half <= ~image_half;
      end
      symbol_index <= symbol_index_next;
      symbol_first <= symbol_first_next;
      symbol_acc <= symbol_acc_next;
      previous_acc <= previous_acc_next;
      ref_valid <= ref_valid_next;
    end
  end

  assign ref_load = boundary_ref;

  // Predict whether the next two words update the loop
  logic [6:0] track_m_crossed;
  logic       same_ok;
  logic       crossed_ok;
  logic       cross_next;
  logic       cross_after_next;
  logic [6:0] position_after_next;
  logic       track_next_next;
  logic       track_after_next_next;

  assign track_m_crossed = previous_acc_next ? peak_m : track_m_word;
  assign same_ok = loop_en & window_full_next & image_active_next & ~symbol_first_next & ref_valid_next;
  assign crossed_ok = loop_en & window_full_next & image_active_next & previous_acc_next;
  assign cross_next = position_next == 7'd126;
  assign cross_after_next = position_next >= 7'd125;
  assign position_after_next = (position_next == 7'd125) ? 7'd0 : (position_next == 7'd126) ? 7'd1 : position_next + 7'd2;
  assign track_next_next = cross_next ? crossed_ok & (track_m_crossed == 7'd0) : same_ok & (track_m_word == position_next + 7'd1);
  // The m = 0 word after an image's last word (m = 126) starts a new image or is skipped
  logic last_word_next;

  assign last_word_next = (position_next == 7'd125) & (symbol_index_next == symbols_m1);
  assign track_after_next_next = cross_after_next ? crossed_ok & ~last_word_next & (track_m_crossed == position_after_next) : same_ok & (track_m_word == position_after_next);

  // Pause two cycles with a word visible before reading a tracked word, but not before
  // a word that carries a gap flag, not when STOP ends the image, and not during the four
  // reads after a tracked word, which must stay back to back
  logic pause_request;
  logic pause_hold;
  logic reads_after_track;

  assign reads_after_track = word_detect | (slip_left != 3'd0);
  assign pause_request = (rd_valid ? ~rd_gap & track_after_next : track_next) & ~rd_head_gap & ~stop_pulse & ~reads_after_track;
  assign pause_hold = pause_request & (pause_count != 2'd2);
  assign rd_en = ~rd_empty & ~pause_hold;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      track_next <= 1'b0;
      track_after_next <= 1'b0;
      pause_count <= 2'd0;
    end else begin
      track_next <= track_next_next;
      track_after_next <= track_after_next_next;
      if (pause_request & ~rd_en) begin
        pause_count <= pause_count + {1'b0, ~rd_empty};
      end else begin
        pause_count <= 2'd0;
      end
    end
  end

  // Check that the four reads after a tracked word are back to back
  logic slip_check;
  logic slip;

  assign slip_check = word_detect | (slip_left != 3'd0);
  assign slip = slip_check & ~rd_en;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slip_left <= 3'd0;
    end else if (slip) begin
      slip_left <= 3'd0;
    end else if (word_detect) begin
      slip_left <= 3'd3;
    end else if (slip_left != 3'd0) begin
      slip_left <= slip_left - 3'd1;
    end
  end

  // Drive the word bundle to the lanes
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
      s1_acc <= 1'b0;
      s1_loop_reset <= 1'b0;
      s1_detect <= 1'b0;
      s1_last <= 1'b0;
      s1_ref_load <= 1'b0;
    end else begin
      s1_valid <= rd_valid;
      s1_acc <= word_acc;
      s1_loop_reset <= word_reset;
      s1_detect <= word_detect;
      s1_last <= image_last;
      s1_ref_load <= boundary_ref;
    end
  end

  always_ff @(posedge clk) begin
    s1_sample <= rd_word;
    s1_first <= word_first;
    s1_half <= word_half;
    s1_m <= word_position;
  end

  // Follow the words from S2 to S7
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
      s2_acc <= 1'b0;
      s2_loop_reset <= 1'b0;
      s2_detect <= 1'b0;
      s2_last <= 1'b0;
      s2_ref_load <= 1'b0;
      s3_valid <= 1'b0;
      s3_acc <= 1'b0;
      s3_loop_reset <= 1'b0;
      s3_detect <= 1'b0;
      s3_last <= 1'b0;
      s3_ref_load <= 1'b0;
      loop_event <= 1'b0;
      s4_acc <= 1'b0;
      loop_reset <= 1'b0;
      loop_detect <= 1'b0;
      s4_last <= 1'b0;
      s4_ref_load <= 1'b0;
      s5_acc <= 1'b0;
      s5_last <= 1'b0;
      loop_ref_load <= 1'b0;
      wr_next_valid <= 1'b0;
      s6_last <= 1'b0;
      s7_last <= 1'b0;
    end else begin
      s2_valid <= s1_valid;
      s2_acc <= s1_acc;
      s2_loop_reset <= s1_loop_reset;
      s2_detect <= s1_detect;
      s2_last <= s1_last;
      s2_ref_load <= s1_ref_load;
      s3_valid <= s2_valid;
      s3_acc <= s2_acc;
      s3_loop_reset <= s2_loop_reset;
      s3_detect <= s2_detect;
      s3_last <= s2_last;
      s3_ref_load <= s2_ref_load;
      loop_event <= s3_valid;
      s4_acc <= s3_acc;
      loop_reset <= s3_loop_reset;
      loop_detect <= s3_detect;
      s4_last <= s3_last;
      s4_ref_load <= s3_ref_load;
      s5_acc <= s4_acc;
      s5_last <= s4_last;
      loop_ref_load <= s4_ref_load;
      wr_next_valid <= s5_acc;
      s6_last <= s5_last;
      s7_last <= s6_last;
    end
  end

  always_ff @(posedge clk) begin
    s2_half <= s1_half;
    s2_m <= s1_m;
    s3_half <= s2_half;
    s3_m <= s2_m;
    s4_half <= s3_half;
    s4_m <= s3_m;
    s5_half <= s4_half;
    s5_m <= s4_m;
    s6_half <= s5_half;
    s6_m <= s5_m;
    s7_half <= s6_half;
  end

  // Leave the read port to the readout when S3 holds no accumulated word
  assign slot_free = ~s3_acc;
  assign wr_next_addr = {s6_half, s6_m};

  // Complete the image once its last write is in the bank
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_img_done <= 1'b0;
      rd_img_sel <= 1'b0;
    end else begin
      rd_img_done <= s7_last;
      if (s7_last) begin
        rd_img_sel <= s7_half;
      end
    end
  end

  // Free the older held image on release, hold the completed one
  logic [1:0] release_mask;
  logic [1:0] done_mask;
  logic [1:0] held_next;

  assign release_mask = ~release_seen ? 2'b00 : (held == 2'b11) ? (older_half ? 2'b10 : 2'b01) : held;
  assign done_mask = ~rd_img_done ? 2'b00 : rd_img_sel ? 2'b10 : 2'b01;
  assign held_next = (held & ~release_mask) | done_mask;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      release_seen <= 1'b0;
      held <= 2'b00;
      older_half <= 1'b0;
    end else begin
      release_seen <= rd_img_release;
      held <= held_next;
      if (held_next != 2'b11) begin
        older_half <= held_next[1];
      end else if (rd_img_done) begin
        older_half <= ~rd_img_sel;
      end
    end
  end

  // Report status events
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      overrun_event <= 1'b0;
      stream_gap_event <= 1'b0;
      loop_slip_event <= 1'b0;
    end else begin
      overrun_event <= overrun;
      stream_gap_event <= word_gap & image_word;
      loop_slip_event <= slip;
    end
  end

  assign image_done_event = rd_img_done;
  assign held0 = held[0];
  assign held1 = held[1];
  assign image_sel = rd_img_sel;

endmodule
