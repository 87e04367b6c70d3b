// Lakeside-CIR top-level testbench
`timescale 1ns/1ps

module cir_tb;

  // Register map
  localparam logic [7:0] ADDR_ID         = 8'h00;
  localparam logic [7:0] ADDR_CTRL       = 8'h01;
  localparam logic [7:0] ADDR_STATUS     = 8'h02;
  localparam logic [7:0] ADDR_SYMBOLS    = 8'h03;
  localparam logic [7:0] ADDR_LOOP       = 8'h04;
  localparam logic [7:0] ADDR_TRACK      = 8'h05;
  localparam logic [7:0] ADDR_FIFO       = 8'h06;
  localparam logic [7:0] ADDR_PEAK_LAG   = 8'h07;
  localparam logic [7:0] ADDR_PEAK_MAG   = 8'h08;
  localparam logic [7:0] ADDR_LOOP_PHASE = 8'h09;
  localparam logic [7:0] ADDR_LOOP_FREQ  = 8'h0A;
  localparam logic [7:0] ADDR_CODE0      = 8'h10;
  localparam logic [7:0] ADDR_CODE7      = 8'h17;
  localparam logic [31:0] ID_VALUE       = 32'h4349_5201;

  // Status bits
  localparam int ST_RUNNING       = 0;
  localparam int ST_IMAGE_DONE    = 1;
  localparam int ST_OVERRUN       = 2;
  localparam int ST_STREAM_GAP    = 3;
  localparam int ST_WRITE_REFUSED = 4;
  localparam int ST_LOOP_SLIP     = 5;
  localparam int ST_HELD0         = 6;
  localparam int ST_HELD1         = 7;
  localparam int ST_IMAGE_SEL     = 8;
  localparam logic [31:0] STATUS_COMPARED = 32'h0000_022C;

  // Case and bench sizes
  localparam int LAGS         = 1016;
  localparam int STIM_DEPTH   = 1 << 21;
  localparam int EXPECT_DEPTH = 1 << 17;
  localparam int REGS_DEPTH   = 4096;
  localparam int META_DEPTH   = 64;
  localparam int MAX_IMAGES   = EXPECT_DEPTH / LAGS;
  localparam int MAX_SEGMENTS = 16;
  localparam int MAX_WINDOWS  = 16384;
  localparam logic [15:0] NONE = 16'hFFFF;
  localparam int FIFO_DEPTH   = 16;

  // Clock periods and minimum reset lengths
  localparam real ADC_PERIOD_NS     = 8.0128;
  localparam real REG_PERIOD_NS     = 26.0416;
  localparam real START_CORE_NS     = 8.4;
  localparam real SLOW_CORE_NS      = 10.0;
  localparam real FAST_CORE_NS      = 6.0;
  localparam real TIGHT_CORE_NS     = 7.9425;
  localparam real CORE_RESET_MIN_NS = 104.2;
  localparam real ADC_RESET_MIN_NS  = 32.1;
  localparam real REG_RESET_MIN_NS  = 104.2;

  // Clocks and resets
  logic core_clk = 1'b0;
  logic adc_clk  = 1'b0;
  logic reg_clk  = 1'b0;
  logic core_rst_n = 1'b0;
  logic reg_rst_n  = 1'b0;
  logic adc_rst_task_n = 1'b0;
  logic adc_rst_stim_n = 1'b1;
  wire  adc_rst_n = adc_rst_task_n & adc_rst_stim_n;

  // Port signals
  logic [15:0] smp_data = '0;
  logic        smp_valid = 1'b0;
  logic        rd_req_valid = 1'b0;
  logic        rd_req_ready = '0;
  logic [10:0] rd_req_addr = '0;
  logic        rd_rsp_valid = '0;
  logic        rd_rsp_ready = 1'b1;
  logic [31:0] rd_rsp_data = '0;
  logic        rd_img_done = '0;
  logic        rd_img_sel = '0;
  logic        rd_img_release = 1'b0;
  logic        cfg_req = 1'b0;
  logic        cfg_ack = '0;
  logic        cfg_we = 1'b0;
  logic [7:0]  cfg_addr = '0;
  logic [31:0] cfg_wdata = '0;
  logic [31:0] cfg_rdata = '0;
  logic        scan_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out = '0;

  cir dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .adc_clk        (adc_clk),
    .adc_rst_n      (adc_rst_n),
    .reg_clk        (reg_clk),
    .reg_rst_n      (reg_rst_n),
    .smp_data       (smp_data),
    .smp_valid      (smp_valid),
    .rd_req_valid   (rd_req_valid),
    .rd_req_ready   (rd_req_ready),
    .rd_req_addr    (rd_req_addr),
    .rd_rsp_valid   (rd_rsp_valid),
    .rd_rsp_ready   (rd_rsp_ready),
    .rd_rsp_data    (rd_rsp_data),
    .rd_img_done    (rd_img_done),
    .rd_img_sel     (rd_img_sel),
    .rd_img_release (rd_img_release),
    .cfg_req        (cfg_req),
    .cfg_ack        (cfg_ack),
    .cfg_we         (cfg_we),
    .cfg_addr       (cfg_addr),
    .cfg_wdata      (cfg_wdata),
    .cfg_rdata      (cfg_rdata),
    .scan_mode      (scan_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // Case data
  logic [19:0] stim_mem   [0:STIM_DEPTH-1];
  logic [31:0] expect_mem [0:EXPECT_DEPTH-1];
  logic [39:0] regs_mem   [0:REGS_DEPTH-1];
  logic [31:0] meta_mem   [0:META_DEPTH-1];

  // Stimulus player state
  bit  config_ready = 0;
  bit  stim_done = 0;
  int  stim_line = 0;
  int  marks_seen = 0;
  int  player_segment = 0;
  int  word_run = 0;
  int  inject_left = 0;
  int  adc_release_left = 0;
  bit  stim_in_reset = 0;

  string test_name;
  string case_dir;
  int    stim_lines = 0;
  int    regs_lines = 0;
  int    meta_images = 0;
  int    meta_segments = 0;
  int    seg_reg_first [0:MAX_SEGMENTS-1];
  int    seg_reg_count [0:MAX_SEGMENTS-1];
  int    seg_symbols   [0:MAX_SEGMENTS-1];
  int    reg_segments = 0;
  bit    scripted_release = 0;
  int    stim_adc_resets = 0;
  int    stim_refused = 0;
  int    stim_marks = 0;
  real   core_period_ns = 0.0;
  real   slow_core_ns = 0.0;
  real   normal_core_ns = 0.0;
  bit    setup_done = 0;
  bit    finished = 0;

  // Random numbers from a fixed seed
  logic [63:0] rng_state = '0;

  function automatic logic [31:0] rand32();
    rng_state = rng_state ^ (rng_state << 13);
    rng_state = rng_state ^ (rng_state >> 7);
    rng_state = rng_state ^ (rng_state << 17);
    return rng_state[31:0];
  endfunction

  function automatic int rand_range(int low, int high);
    logic [31:0] r;
    r = rand32();
    return low + int'(r % 32'(high - low + 1));
  endfunction

  function automatic real rand_real(real low, real high);
    logic [31:0] r;
    r = rand32();
    return low + (high - low) * (real'(r[23:0]) / 16777216.0);
  endfunction

  // Report and stop
  task automatic note(string text);
    if (!finished) $display("[%10.3f us] %s", $realtime / 1000.0, text);
  endtask

  task automatic fail(string why);
    if (!finished) begin
      finished = 1'b1;
      $display("[%10.3f us] BENCH FAIL %s: %s", $realtime / 1000.0, test_name, why);
      $finish;
    end
  endtask

  function automatic bit is_test(string name);
    return test_name == name;
  endfunction

  // Clock generators
  real core_phase_ns = 0.0;
  real adc_phase_ns = 0.0;
  real reg_phase_ns = 0.0;

  // Schedule every edge from an exact time, since a half period rounded to 1 ps would drift
  // Hold core_clk low while core_hold is set, then go on from the end of the hold
  bit core_hold = 0;
  bit core_stopped = 0;

  task automatic run_core_clock();
    real edge_time;
    edge_time = core_phase_ns;
    forever begin
      #(edge_time - $realtime);
      if (core_hold && !core_clk) begin
        core_stopped = 1'b1;
        wait (!core_hold);
        core_stopped = 1'b0;
        edge_time = $realtime + core_period_ns / 2.0;
      end else begin
        core_clk = !core_clk;
        edge_time = edge_time + core_period_ns / 2.0;
      end
    end
  endtask

  task automatic run_adc_clock();
    real edge_time;
    edge_time = adc_phase_ns;
    forever begin
      #(edge_time - $realtime);
      adc_clk = !adc_clk;
      edge_time = edge_time + ADC_PERIOD_NS / 2.0;
    end
  endtask

  task automatic run_reg_clock();
    real edge_time;
    edge_time = reg_phase_ns;
    forever begin
      #(edge_time - $realtime);
      reg_clk = !reg_clk;
      edge_time = edge_time + REG_PERIOD_NS / 2.0;
    end
  endtask

  longint core_cycle = 0;

  always @(posedge core_clk) core_cycle <= core_cycle + 1;

  // Load one case file
  task automatic open_check(string path);
    int fd;
    fd = $fopen(path, "r");
    if (fd == 0) fail($sformatf("cannot open %s", path));
    $fclose(fd);
  endtask

  task automatic load_case();
    int start;
    int symbols;

    case_dir = {"tests/cases/", test_name};
    open_check({case_dir, "/meta.hex"});
    open_check({case_dir, "/regs.hex"});
    open_check({case_dir, "/stim.hex"});
    open_check({case_dir, "/expect.hex"});
    for (int i = 0; i < META_DEPTH; i++) meta_mem[i] = '0;
    $readmemh({case_dir, "/meta.hex"}, meta_mem);
    stim_lines = int'(meta_mem[0]);
    regs_lines = int'(meta_mem[1]);
    meta_images = int'(meta_mem[2]);
    meta_segments = int'(meta_mem[3]);
    if (stim_lines <= 0 || stim_lines > STIM_DEPTH) fail($sformatf("meta stim lines %0d out of range", stim_lines));
    if (regs_lines < 0 || regs_lines > REGS_DEPTH) fail($sformatf("meta regs lines %0d out of range", regs_lines));
    if (meta_images < 0 || meta_images > MAX_IMAGES) fail($sformatf("meta images %0d out of range", meta_images));
    if (meta_segments < 1 || meta_segments > MAX_SEGMENTS) fail($sformatf("meta segments %0d out of range", meta_segments));
    $readmemh({case_dir, "/regs.hex"}, regs_mem, 0, regs_lines > 0 ? regs_lines - 1 : 0);
    $readmemh({case_dir, "/stim.hex"}, stim_mem, 0, stim_lines - 1);
    if (meta_images > 0) $readmemh({case_dir, "/expect.hex"}, expect_mem, 0, meta_images * LAGS - 1);

    // Split register writes into segments
    reg_segments = 0;
    start = 0;
    for (int i = 0; i < regs_lines; i++) begin
      if (regs_mem[i][39:32] == 8'hFF) begin
        if (reg_segments < MAX_SEGMENTS) begin
          seg_reg_first[reg_segments] = start;
          seg_reg_count[reg_segments] = i - start;
        end
        reg_segments++;
        start = i + 1;
      end
    end
    if (start < regs_lines && reg_segments < MAX_SEGMENTS) begin
      seg_reg_first[reg_segments] = start;
      seg_reg_count[reg_segments] = regs_lines - start;
      reg_segments++;
    end
    for (int s = reg_segments; s < MAX_SEGMENTS; s++) begin
      seg_reg_first[s] = 0;
      seg_reg_count[s] = 0;
    end

    // Scan the stimulus for scripted events
    scripted_release = 1'b0;
    stim_adc_resets = 0;
    stim_refused = 0;
    stim_marks = 0;
    for (int i = 0; i < stim_lines; i++) begin
      if (stim_mem[i][17]) scripted_release = 1'b1;
      if (stim_mem[i][18] && (i == 0 || !stim_mem[i-1][18])) stim_adc_resets++;
      if (stim_mem[i][19]) stim_marks++;
      if (i >= 2 && stim_mem[i][16] && !stim_mem[i][18] && (stim_mem[i-1][18] || stim_mem[i-2][18])) stim_refused++;
    end

    // Follow SYMBOLS through the segments
    symbols = 7;
    for (int s = 0; s < meta_segments; s++) begin
      if (s > 0 && core_reset_at_mark(s - 1)) symbols = 7;
      for (int i = 0; i < seg_reg_count[s]; i++) begin
        if (regs_mem[seg_reg_first[s] + i][39:32] == ADDR_SYMBOLS) symbols = int'(regs_mem[seg_reg_first[s] + i][9:0]);
      end
      seg_symbols[s] = symbols + 1;
    end
    if (int'(meta_mem[10]) != seg_symbols[meta_segments - 1] - 1 && int'(meta_mem[10]) != seg_symbols[meta_segments - 1]) begin
      fail($sformatf("meta SYMBOLS %0d disagrees with the register writes of the last segment (%0d)",
                     meta_mem[10], seg_symbols[meta_segments - 1] - 1));
    end

    note($sformatf("case %s: %0d stimulus lines, %0d register lines in %0d segments, %0d images, %0d marks, %0d adc resets",
                   case_dir, stim_lines, regs_lines, reg_segments, meta_images, stim_marks, stim_adc_resets));
    if (scripted_release) note("the case scripts the image releases");
    else note("the bench releases each image once its window is read");
  endtask

  function automatic bit core_reset_at_mark(int mark);
    return has_kind(mark_kind(mark), "core_reset") || has_kind(mark_kind(mark), "all_resets");
  endfunction

  function automatic bit meta_half(int image);
    logic [31:0] word;
    word = meta_mem[11 + image / 32];
    return word[image % 32];
  endfunction

  function automatic bit wrap_segment(int segment);
    logic [31:0] word;
    word = meta_mem[14];
    return segment < 32 && word[segment];
  endfunction

  function automatic bit tight_segment(int segment);
    logic [31:0] word;
    word = meta_mem[15];
    return segment < 32 && word[segment];
  endfunction

  function automatic int meta_segment_images(int segment);
    logic [31:0] word;
    word = (segment < 4) ? meta_mem[9] : meta_mem[13];
    return int'((word >> (8 * (segment % 4))) & 32'hFF);
  endfunction

  function automatic logic [31:0] expected_word(int image, int lag);
    if (lag >= LAGS) return 32'h0;
    return expect_mem[image * LAGS + lag];
  endfunction

  // Check that the case exercises the subject of its run
  task automatic check_case_subject();
    bit found;
    bit [3:0] saturated;

    if (is_test("gaps") && !meta_mem[8][ST_STREAM_GAP]) fail("case expects no STREAM_GAP, so it tests no gap");
    if (is_test("gaps") && stim_refused == 0) fail("case offers no word in the release of an adc reset");
    if (is_test("gaps") && !meta_mem[8][ST_LOOP_SLIP]) fail("case expects no LOOP_SLIP, so no burst ends at a tracked word");
    if (is_test("code_write") && (meta_segments < 4 || meta_mem[9][23:16] != 8'd0)) fail("case has no stopped segment without images");
    if (is_test("overflow") && meta_segments < 2) fail("case has no second segment");
    if (is_test("hold_overrun")) begin
      if (!scripted_release) fail("case scripts no release");
      if (!meta_mem[8][ST_OVERRUN]) fail("case expects no OVERRUN");
    end
    if (is_test("resets")) begin
      if (stim_marks < 1) fail("case has no segment mark for the core and register resets");
      if (stim_adc_resets < 1) fail("case has no adc reset in its stimulus");
    end
    if ((is_test("reset_min") || is_test("code_write")) && stim_marks < 1) fail("case has no segment mark");
    if (is_test("saturation")) begin
      saturated = '0;
      for (int i = 0; i < meta_images * LAGS; i++) begin
        if (expect_mem[i][15:0] == 16'h7FFF) saturated[0] = 1'b1;
        if (expect_mem[i][15:0] == 16'h8000) saturated[1] = 1'b1;
        if (expect_mem[i][31:16] == 16'h7FFF) saturated[2] = 1'b1;
        if (expect_mem[i][31:16] == 16'h8000) saturated[3] = 1'b1;
      end
      if (saturated != 4'b1111) fail($sformatf("case lacks saturated words (found I max, I min, Q max, Q min: %b)", saturated));
    end
    if (is_test("loop")) begin
      found = 1'b0;
      for (int i = 0; i < regs_lines; i++) begin
        if (regs_mem[i][39:32] == ADDR_LOOP && regs_mem[i][8]) found = 1'b1;
      end
      if (!found) fail("case never sets LOOP_EN");
      found = 1'b0;
      for (int i = 0; i < regs_lines; i++) begin
        if (regs_mem[i][39:32] == ADDR_TRACK && regs_mem[i][16] && regs_mem[i][9:0] < 10'd8) found = 1'b1;
      end
      if (!found) fail("case tracks no lag of the first row");
      if (meta_mem[14] == 0) fail("case has no segment with the path at the wrap from lag 1015 to lag 0");
      if (meta_mem[15] == 0) fail("case has no segment at the tight clock ratio");
      if (meta_mem[8][ST_LOOP_SLIP]) fail("case expects LOOP_SLIP, so it cannot show that the wrap leaves it clear");
    end
    if (meta_images == 0 && !is_test("regs")) fail("case expects no image");
  endtask

  // Register port master
  bit  reg_busy = 0;
  real core_rst_fall = 0.0;
  int  reg_access_count = 0;

  // Code hold state, kept by the code_hold check below
  bit          hold_running = 0;
  logic [31:0] hold_code  [0:7];
  bit          hold_known [0:7] = '{default: 1'b0};
  int          hold_checks = 0;

  function automatic bit is_code(logic [7:0] addr);
    return addr >= ADDR_CODE0 && addr <= ADDR_CODE7;
  endfunction

  task automatic reg_lock();
    while (reg_busy) @(negedge reg_clk);
    reg_busy = 1'b1;
  endtask

  task automatic reg_unlock();
    reg_busy = 1'b0;
  endtask

  // Four-phase access; with now set the request rises at once instead of at the next falling edge
  task automatic reg_access(input bit write, input logic [7:0] addr, input logic [31:0] data,
                            output logic [31:0] rdata, input bit now = 1'b0);
    int waited;
    logic [31:0] readback;

    // Read the code before a START and before a STOP, so that code_hold knows and checks it
    if (write && addr == ADDR_CTRL && (data[1] ? hold_running : data[0] && !hold_running)) begin
      for (int row = 0; row < 8; row++) reg_access(1'b0, ADDR_CODE0 + 8'(row), 32'h0, readback);
    end

    if (!now) @(negedge reg_clk);
    cfg_we = write;
    cfg_addr = addr;
    cfg_wdata = data;
    cfg_req = 1'b1;
    waited = 0;
    forever begin
      @(negedge reg_clk);
      if (cfg_ack) break;
      waited++;
      if (waited > 4000) fail($sformatf("no cfg_ack for access (write %0d) of address 0x%02x", write, addr));
    end
    rdata = cfg_rdata;
    cfg_req = 1'b0;
    waited = 0;
    forever begin
      @(negedge reg_clk);
      if (!cfg_ack) break;
      waited++;
      if (waited > 4000) fail($sformatf("cfg_ack stays high after address 0x%02x", addr));
    end
    reg_access_count++;

    // Read back a code write made while running, which must be refused
    if (write && is_code(addr) && hold_running) reg_access(1'b0, addr, 32'h0, readback);
  endtask

  task automatic reg_read(input logic [7:0] addr, output logic [31:0] rdata);
    reg_lock();
    reg_access(1'b0, addr, 32'h0, rdata);
    reg_unlock();
  endtask

  task automatic reg_write(input logic [7:0] addr, input logic [31:0] data);
    logic [31:0] unused;
    reg_lock();
    reg_access(1'b1, addr, data, unused);
    reg_unlock();
  endtask

  task automatic reg_expect(input logic [7:0] addr, input logic [31:0] mask, input logic [31:0] value, input string what);
    logic [31:0] rdata;
    reg_read(addr, rdata);
    if ((rdata & mask) !== (value & mask)) begin
      fail($sformatf("%s: address 0x%02x reads 0x%08x, expected 0x%08x (mask 0x%08x)", what, addr, rdata, value, mask));
    end
  endtask

  task automatic apply_segment_regs(int segment);
    if (segment >= reg_segments) begin
      note($sformatf("segment %0d has no register writes", segment));
      return;
    end
    for (int i = 0; i < seg_reg_count[segment]; i++) begin
      reg_write(regs_mem[seg_reg_first[segment] + i][39:32], regs_mem[seg_reg_first[segment] + i][31:0]);
    end
    note($sformatf("segment %0d: %0d register writes applied", segment, seg_reg_count[segment]));
  endtask

  // Readout master
  typedef struct packed {
    logic [10:0] addr;
    logic        check;
    logic [31:0] expected;
    logic [15:0] image;
    logic [15:0] window;
  } read_t;

  read_t rd_pending[$];
  read_t rd_outstanding[$];
  read_t rd_current;
  bit    request_taken = 0;
  longint requests_accepted = 0;
  longint requests_flushed = 0;
  longint responses_taken = 0;
  longint request_stalls = 0;
  longint win_first_cycle [0:MAX_WINDOWS-1];
  longint win_last_cycle  [0:MAX_WINDOWS-1];
  int     win_left        [0:MAX_WINDOWS-1];
  int     window_count = 0;
  int     image_checked   [0:MAX_IMAGES-1];
  int     mismatches = 0;
  string  first_mismatch;

  task automatic queue_read(int image, int half, int lag, bit check, int window);
    read_t entry;
    entry.addr = {1'(half), 10'(lag)};
    entry.check = check;
    entry.expected = (image >= 0) ? expected_word(image, lag) : 32'h0;
    entry.image = (image >= 0) ? 16'(image) : NONE;
    entry.window = (window >= 0) ? 16'(window) : NONE;
    if (window >= 0) win_left[window]++;
    rd_pending.push_back(entry);
  endtask

  function automatic int new_window();
    int w;
    w = window_count;
    window_count++;
    if (window_count >= MAX_WINDOWS) window_count = MAX_WINDOWS - 1;
    win_left[w] = 0;
    win_first_cycle[w] = -1;
    win_last_cycle[w] = -1;
    return w;
  endfunction

  task automatic wait_window(int w, real timeout_ns, string what);
    real start;
    start = $realtime;
    while (win_left[w] > 0) begin
      @(negedge core_clk);
      if ($realtime - start > timeout_ns) fail($sformatf("%s: %0d responses missing after %0.0f ns", what, win_left[w], timeout_ns));
    end
  endtask

  task automatic wait_readout_idle(real timeout_ns, string what);
    real start;
    start = $realtime;
    while (rd_pending.size() > 0 || rd_outstanding.size() > 0 || rd_req_valid) begin
      @(negedge core_clk);
      if ($realtime - start > timeout_ns) begin
        fail($sformatf("%s: readout not idle after %0.0f ns (%0d queued, %0d outstanding)",
                       what, timeout_ns, rd_pending.size(), rd_outstanding.size()));
      end
    end
  endtask

  task automatic flush_readout();
    requests_flushed += rd_outstanding.size();
    rd_pending.delete();
    rd_outstanding.delete();
    rd_req_valid = 1'b0;
    request_taken = 1'b0;
  endtask

  // Mark the reads of a released image as unchecked, since its half may be overwritten from now on
  task automatic uncheck_image(int image);
    for (int i = 0; i < rd_pending.size(); i++) begin
      if (rd_pending[i].image == 16'(image)) rd_pending[i].check = 1'b0;
    end
    for (int i = 0; i < rd_outstanding.size(); i++) begin
      if (rd_outstanding[i].image == 16'(image)) rd_outstanding[i].check = 1'b0;
    end
  endtask

  task automatic take_response(logic [31:0] data);
    read_t entry;
    string text;
    if (rd_outstanding.size() == 0) fail($sformatf("response 0x%08x without an outstanding request", data));
    entry = rd_outstanding.pop_front();
    responses_taken++;
    if (entry.window != NONE) begin
      win_left[entry.window]--;
      win_last_cycle[entry.window] = core_cycle;
    end
    if (entry.check) begin
      if (data !== entry.expected) begin
        text = $sformatf("image %0d half %0d lag %0d: expected 0x%08x, got 0x%08x",
                         entry.image == NONE ? -1 : int'(entry.image), entry.addr[10], entry.addr[9:0], entry.expected, data);
        note({"MISMATCH ", text});
        if (mismatches == 0) first_mismatch = text;
        mismatches++;
        if (mismatches >= 8) fail($sformatf("%0d mismatches, first %s", mismatches, first_mismatch));
      end else if (entry.image != NONE) begin
        image_checked[entry.image]++;
      end
    end
  endtask

  // Response ready pattern
  int  ready_left = 0;
  bit  ready_level = 0;
  bit  random_ready = 0;
  bit  long_stalls = 0;

  // End the stalls in time for the release, since a late release changes the images
  longint stall_end_cycle = 0;

  function automatic bit next_rsp_ready();
    if (long_stalls && core_cycle >= stall_end_cycle && !stim_done) return 1'b1;
    if (long_stalls) begin
      if (ready_left <= 0) begin
        ready_level = !ready_level;
        ready_left = ready_level ? rand_range(20, 150) : rand_range(100, 600);
      end
      ready_left--;
      return ready_level;
    end
    if (random_ready) return rand_range(0, 3) != 0;
    return 1'b1;
  endfunction

  // Image completion and holding
  int  images_done = 0;
  int  images_handled = 0;
  bit  done_sel        [0:MAX_IMAGES-1];
  real done_last_word  [0:MAX_IMAGES-1];
  int  done_segment    [0:MAX_IMAGES-1];
  int  seg_images      [0:MAX_SEGMENTS-1];
  int  held_q[$];
  int  release_requests = 0;
  int  release_issued = 0;
  real last_image_event = 0.0;
  bit  handler_busy = 0;

  real last_symbol_end_time = 0.0;
  int  last_symbol_end_seg = 0;

  task automatic record_done(bit sel);
    int i;
    i = images_done;
    if (i >= meta_images) fail($sformatf("image %0d completes, but the case expects %0d images", i, meta_images));
    done_sel[i] = sel;
    done_last_word[i] = last_symbol_end_time;
    done_segment[i] = last_symbol_end_seg;
    seg_images[last_symbol_end_seg]++;
    held_q.push_back(i);
    last_image_event = $realtime;
    images_done++;
  endtask

  task automatic model_release();
    int freed;
    last_image_event = $realtime;
    if (held_q.size() == 0) return;
    freed = held_q.pop_front();
    if (scripted_release) uncheck_image(freed);
  endtask

  // Core side: responses, requests, completion, releases and port checks
  bit          prev_rsp_valid = 0;
  bit          prev_rsp_taken = 0;
  logic [31:0] prev_rsp_data = '0;
  bit          prev_done = 0;
  bit          prev_release = 0;

  // Count the clock edges since each reset port fell, since a reset acts at the second rising edge
  int core_rst_edges = 0;
  int reg_rst_edges = 0;

  always @(posedge core_clk) begin
    if (!core_rst_n && core_rst_edges < 1000) core_rst_edges++;
  end

  always @(posedge reg_clk) begin
    if (!reg_rst_n && reg_rst_edges < 1000) reg_rst_edges++;
  end

  always @(negedge core_clk) begin : core_side
    if (!core_rst_n) begin
      if (core_rst_edges >= 2) begin
        if (rd_req_ready) fail("rd_req_ready high two core_clk edges into a core reset");
        if (rd_rsp_valid) fail("rd_rsp_valid high two core_clk edges into a core reset");
        if (rd_img_done) fail("rd_img_done high two core_clk edges into a core reset");
      end
      prev_rsp_valid = 1'b0;
      prev_done = 1'b0;
      rd_img_release = 1'b0;
      prev_release = 1'b0;
    end else if (setup_done) begin
      // Check response and completion rules
      if (prev_rsp_valid && !prev_rsp_taken) begin
        assert (rd_rsp_valid) else fail("rd_rsp_valid fell before the response was accepted");
        assert (rd_rsp_data === prev_rsp_data)
          else fail($sformatf("rd_rsp_data changed from 0x%08x to 0x%08x before it was accepted", prev_rsp_data, rd_rsp_data));
      end
      assert (!(prev_done && rd_img_done)) else fail("rd_img_done high for more than one cycle");

      // Take responses
      rd_rsp_ready = next_rsp_ready();
      if (rd_rsp_valid && rd_rsp_ready) take_response(rd_rsp_data);
      prev_rsp_valid = rd_rsp_valid;
      prev_rsp_taken = rd_rsp_valid && rd_rsp_ready;
      prev_rsp_data = rd_rsp_data;

      // Follow completions and releases
      if (rd_img_done) record_done(rd_img_sel);
      prev_done = rd_img_done;
      rd_img_release = 1'b0;
      if (!prev_release && release_issued < release_requests) begin
        rd_img_release = 1'b1;
        release_issued++;
        model_release();
      end
      prev_release = rd_img_release;

      // Present requests; valid and ready seen now hold until the next rising edge, which takes the beat
      if (request_taken) begin
        rd_req_valid = 1'b0;
        request_taken = 1'b0;
      end
      if (!rd_req_valid && rd_pending.size() > 0) begin
        rd_current = rd_pending.pop_front();
        rd_req_addr = rd_current.addr;
        rd_req_valid = 1'b1;
        if (rd_current.window != NONE && win_first_cycle[rd_current.window] < 0) win_first_cycle[rd_current.window] = core_cycle;
      end
      if (rd_req_valid && rd_req_ready) begin
        rd_outstanding.push_back(rd_current);
        requests_accepted++;
        request_taken = 1'b1;
      end else if (rd_req_valid) begin
        request_stalls++;
      end
    end else begin
      // Check the first outputs after the power-up reset, before any request or word
      assert (!rd_rsp_valid) else fail("rd_rsp_valid high after the power-up reset, with no request made");
      assert (!rd_img_done) else fail("rd_img_done high after the power-up reset, with no word offered");
    end
  end

  // Register side: port checks
  bit          prev_ack = 0;
  bit          prev_req = 0;
  logic [31:0] prev_rdata = '0;
  int          core_low_reg_cycles = 0;

  always @(negedge reg_clk) begin : reg_side
    if (!core_rst_n) core_low_reg_cycles++;
    else core_low_reg_cycles = 0;
    if (!reg_rst_n && reg_rst_edges >= 2 && cfg_ack) fail("cfg_ack high two reg_clk edges into a register port reset");
    if (core_low_reg_cycles > 3 && cfg_ack) fail("cfg_ack high three reg_clk cycles into a core reset");
    if (!setup_done && reg_rst_n && cfg_ack) fail("cfg_ack high after the power-up reset, with no request made");
    if (setup_done && reg_rst_n) begin
      assert (!(cfg_ack && !prev_ack && !prev_req)) else fail("cfg_ack rose without cfg_req");
      assert (!(cfg_ack && prev_ack && cfg_rdata !== prev_rdata))
        else fail($sformatf("cfg_rdata changed from 0x%08x to 0x%08x while cfg_ack was high", prev_rdata, cfg_rdata));
    end
    prev_ack = cfg_ack;
    prev_req = cfg_req;
    prev_rdata = cfg_rdata;
  end

  // Code hold check
  // The flow times the code registers to each lane's first sum-tree stage as a two-cycle path, which
  // holds only if no code bit changes while the block runs or in the two core_clk cycles before a
  // result that is used. This check counts the block as running from the request of a START to the
  // acknowledge of a STOP or to a core reset. It learns the code from the reads that precede every
  // START and fails when a code read during the run returns another value. The first accumulated
  // word follows the request of its START by far more than two cycles, so the run covers those too.
  bit          hold_req = 0;
  bit          hold_ack = 0;
  bit          hold_write = 0;
  logic [7:0]  hold_addr = '0;
  logic [31:0] hold_data = '0;

  always @(posedge reg_clk) begin : code_hold
    int row;

    // Take the access at the start of a transfer, as the block does
    if (cfg_req && !hold_req) begin
      hold_write = cfg_we;
      hold_addr = cfg_addr;
      hold_data = cfg_wdata;
      if (cfg_we && cfg_addr == ADDR_CTRL && cfg_wdata[0] && !cfg_wdata[1] && !hold_running) begin
        for (int r = 0; r < 8; r++) begin
          assert (hold_known[r]) else fail($sformatf("code hold: START with CODE%0d not read back since it last changed", r));
        end
        hold_running = 1'b1;
      end
    end

    // Judge the access when it is acknowledged
    if (cfg_ack && !hold_ack) begin
      if (hold_write && hold_addr == ADDR_CTRL && hold_data[1]) hold_running = 1'b0;
      if (is_code(hold_addr)) begin
        row = int'(hold_addr - ADDR_CODE0);
        if (hold_running && !hold_write) begin
          assert (cfg_rdata === hold_code[row])
            else fail($sformatf("code hold: CODE%0d reads 0x%08x while the block runs, but held 0x%08x at the START",
                                row, cfg_rdata, hold_code[row]));
          hold_checks++;
        end else if (!hold_write) begin
          hold_code[row] = cfg_rdata;
          hold_known[row] = 1'b1;
        end else if (!hold_running) begin
          hold_known[row] = 1'b0;
        end
      end
    end
    hold_req = cfg_req;
    hold_ack = cfg_ack;
  end

  // Forget the code at a core reset, and at a register port reset while stopped, which may repeat a write
  always @(negedge core_rst_n) begin
    hold_running = 1'b0;
    for (int r = 0; r < 8; r++) hold_known[r] = 1'b0;
  end

  always @(negedge reg_rst_n) begin
    if (!hold_running) begin
      for (int r = 0; r < 8; r++) hold_known[r] = 1'b0;
    end
  end

  // Stimulus player

  task automatic track_word(bit accepted);
    if (!accepted) begin
      word_run = 0;
      return;
    end
    if (word_run >= 252 && (word_run - 252) % 127 == 0) begin
      last_symbol_end_time = $realtime;
      last_symbol_end_seg = player_segment;
    end
    word_run++;
  endtask

  task automatic run_stimulus();
    logic [19:0] line;
    logic [31:0] r;
    forever begin
      @(negedge adc_clk);
      if (inject_left > 0) begin
        r = rand32();
        smp_data = r[15:0];
        smp_valid = 1'b1;
        adc_rst_stim_n = 1'b1;
        stim_in_reset = 1'b0;
        inject_left--;
        word_run = 0;
      end else if (stim_line >= stim_lines) begin
        smp_valid = 1'b0;
        adc_rst_stim_n = 1'b1;
        stim_in_reset = 1'b0;
        word_run = 0;
        stim_done = 1'b1;
      end else begin
        line = stim_mem[stim_line];

        // Stretch the idle run until the segment is configured
        if ((line[16] || line[17] || line[18]) && !config_ready) begin
          smp_valid = 1'b0;
          adc_rst_stim_n = 1'b1;
          stim_in_reset = 1'b0;
          word_run = 0;
        end else begin
          smp_data = line[15:0];
          smp_valid = line[16];
          adc_rst_stim_n = !line[18];
          if (line[17]) release_requests++;

          // Count the word at the first edge of an adc reset, which the reset has not reached yet,
          // but no later word of the reset and none in the two cycles of its release
          track_word(line[16] && !(line[18] && stim_in_reset) && adc_release_left == 0);
          stim_in_reset = line[18];
          if (line[18]) adc_release_left = 2;
          else if (adc_release_left > 0) adc_release_left--;
          if (line[19]) begin
            marks_seen++;
            player_segment++;
            config_ready = 1'b0;
            note($sformatf("segment mark %0d at stimulus line %0d", marks_seen, stim_line));
          end
          stim_line++;
          if (stim_line % 20000 == 0) note($sformatf("stimulus line %0d of %0d, %0d images", stim_line, stim_lines, images_done));
        end
      end
    end
  endtask

  // Resets
  int core_resets = 0;
  int reg_resets = 0;

  task automatic assert_core_reset();
    core_rst_n = 1'b0;
    core_rst_fall = $realtime;
    core_rst_edges = 0;
    flush_readout();
    held_q.delete();
    core_resets++;
  endtask

  task automatic assert_reg_reset();
    reg_rst_n = 1'b0;
    reg_rst_edges = 0;
    reg_resets++;
  endtask

  // Words offered during the last core reset
  // The sample side may start counting up to three adc_clk cycles into the reset,
  // so drop_low leaves those cycles out. drop_high also takes the three cycles
  // after the release, while the release passes the synchronizer into adc_clk.
  int  drop_low = 0;
  int  drop_high = 0;
  int  adc_up_edges = 0;
  int  expected_overflow = 0;
  real core_rst_rise = 0.0;
  int  fifo_checks = 0;

  always @(negedge core_rst_n) begin
    drop_low = 0;
    drop_high = 0;
    expected_overflow = 0;
  end

  always @(posedge core_rst_n) core_rst_rise = $realtime;

  always @(posedge adc_clk) begin : offered_words
    real since_fall;
    real since_rise;
    since_fall = $realtime - core_rst_fall;
    since_rise = $realtime - core_rst_rise;
    if (!adc_rst_n) adc_up_edges = 0;
    else if (adc_up_edges < 3) adc_up_edges++;

    // Skip words in an adc reset and in the two cycles after it, which are never counted
    if (smp_valid && adc_up_edges >= 3) begin
      if (!core_rst_n || (core_rst_rise > core_rst_fall && since_rise <= 3.0 * ADC_PERIOD_NS)) drop_high++;
      if (!core_rst_n && since_fall > 3.0 * ADC_PERIOD_NS) drop_low++;
    end
  end

  // Compare FIFO with the bench's count of dropped and offered words
  task automatic check_fifo(string what);
    logic [31:0] fifo;
    int low;
    int high;
    wait (core_rst_n);
    while ($realtime - core_rst_rise < 150.0) #(10.0);
    low = (drop_low > 255) ? 255 : drop_low;
    high = (drop_high > 255) ? 255 : drop_high;
    reg_read(ADDR_FIFO, fifo);
    if (fifo[31:16] !== 16'h0) fail($sformatf("%s: FIFO reads 0x%08x, with bits above 15 set", what, fifo));
    if (int'(fifo[7:0]) != expected_overflow) begin
      fail($sformatf("%s: FIFO reads 0x%08x, overflow count %0d, expected %0d", what, fifo, fifo[7:0], expected_overflow));
    end
    if (int'(fifo[15:8]) < low || int'(fifo[15:8]) > high) begin
      fail($sformatf("%s: FIFO reads 0x%08x, dropped count %0d, expected %0d to %0d words offered during the last core reset",
                     what, fifo, fifo[15:8], low, high));
    end
    fifo_checks++;
  endtask

  task automatic power_up();
    real length;
    real release_at [0:2];
    bit  released [0:2];
    int  first;
    length = CORE_RESET_MIN_NS + rand_real(50.0, 150.0);
    core_rst_fall = 0.0;
    #(length);

    // Release the three resets in the order of their random delays
    for (int i = 0; i < 3; i++) release_at[i] = $realtime + rand_real(0.0, 20.0);
    for (int n = 0; n < 3; n++) begin
      first = -1;
      for (int i = 0; i < 3; i++) begin
        if (!released[i] && (first < 0 || release_at[i] < release_at[first])) first = i;
      end
      #(release_at[first] - $realtime);
      released[first] = 1'b1;
      if (first == 0) core_rst_n = 1'b1;
      if (first == 1) adc_rst_task_n = 1'b1;
      if (first == 2) reg_rst_n = 1'b1;
    end
    repeat (8) @(negedge reg_clk);
    note($sformatf("power-up resets released after %0.1f ns", length));
  endtask

  // Wait until the images of a segment are handled
  task automatic wait_handler_idle(real timeout_ns);
    real start;
    start = $realtime;
    while (handler_busy || images_handled < images_done) begin
      @(negedge core_clk);
      if ($realtime - start > timeout_ns) fail("image handling does not finish");
    end
  endtask

  // Place a window over the first saturated word of an image
  function automatic int saturated_window(int image, int lags);
    logic [31:0] word;
    int start;
    for (int lag = 0; lag < LAGS; lag++) begin
      word = expected_word(image, lag);
      if (word[15:0] == 16'h7FFF || word[15:0] == 16'h8000 || word[31:16] == 16'h7FFF || word[31:16] == 16'h8000) begin
        start = lag - rand_range(0, lags - 1);
        if (start < 0) start = 0;
        if (start > LAGS - lags) start = LAGS - lags;
        return start;
      end
    end
    return rand_range(0, LAGS - lags);
  endfunction

  // Image handler: window check and release
  int  window_lags = 0;
  longint worst_window = 0;
  int  full_windows = 0;

  task automatic handle_images();
    int i;
    int half;
    int start;
    int w;
    int symbols;
    longint cycles;
    forever begin
      wait (images_handled < images_done);
      handler_busy = 1'b1;
      i = images_handled;
      half = done_sel[i];
      if (half != meta_half(i)) fail($sformatf("image %0d completes in half %0d, expected half %0d", i, half, meta_half(i)));
      symbols = seg_symbols[done_segment[i]];
      stall_end_cycle = core_cycle + longint'(symbols * 140 * 45 / 100);
      if (is_test("backpressure")) window_lags = 16;
      else if (tight_segment(done_segment[i])) window_lags = 0;
      else if (symbols >= 8) window_lags = 64;
      else window_lags = 7 * symbols;
      if (window_lags > 0) begin
        start = rand_range(0, LAGS - window_lags);
        if (is_test("saturation")) start = saturated_window(i, window_lags);

        // Read across the wrap from lag 1015 to lag 0 where the case puts the path there
        if (wrap_segment(done_segment[i])) start = LAGS - window_lags / 2 - 1;
        w = new_window();
        for (int lag = start; lag < start + window_lags; lag++) queue_read(i, half, lag % LAGS, 1'b1, w);
        if (is_test("backpressure")) begin
          for (int n = 0; n < window_lags; n++) queue_read(-1, 1 - half, rand_range(0, LAGS - 1), 1'b0, w);
        end
        wait_window(w, 200000.0, $sformatf("window of image %0d", i));
        cycles = win_last_cycle[w] - win_first_cycle[w] + 1;
        if (window_lags == 64 && !is_test("backpressure")) begin
          full_windows++;
          if (cycles > worst_window) worst_window = cycles;
        end
        note($sformatf("image %0d done in half %0d (segment %0d, %0d symbols): lags %0d to %0d checked in %0d cycles",
                       i, half, done_segment[i], symbols, start, (start + window_lags - 1) % LAGS, cycles));
      end else begin
        note($sformatf("image %0d done in half %0d (segment %0d, %0d symbols)", i, half, done_segment[i], symbols));
      end
      if (!scripted_release && i != meta_images - 1) release_requests++;
      images_handled++;
      handler_busy = 1'b0;
    end
  endtask

  // Reads of the held images while the stream runs
  bit held_reads_on = 0;

  task automatic read_held_images();
    int image;
    forever begin
      @(negedge core_clk);
      if (held_reads_on && held_q.size() > 0 && rd_pending.size() < 2 && core_rst_n) begin
        image = held_q[rand_range(0, held_q.size() - 1)];
        queue_read(image, done_sel[image], rand_range(0, LAGS - 1), 1'b1, -1);
      end
    end
  endtask

  // Status check against the bench's record of held images
  int held_checks = 0;

  task automatic check_held_status();
    logic [31:0] status;
    real read_start;
    bit held0;
    bit held1;
    read_start = $realtime;
    reg_read(ADDR_STATUS, status);
    if (last_image_event < read_start - 40.0) begin
      held0 = 1'b0;
      held1 = 1'b0;
      foreach (held_q[n]) begin
        if (done_sel[held_q[n]]) held1 = 1'b1;
        else held0 = 1'b1;
      end
      if (status[ST_HELD0] != held0 || status[ST_HELD1] != held1) begin
        fail($sformatf("STATUS 0x%08x shows HELD0 %0d HELD1 %0d, but images %p are held", status, status[ST_HELD0], status[ST_HELD1], held_q));
      end
      if (images_done > 0 && status[ST_IMAGE_SEL] != done_sel[images_done - 1]) begin
        fail($sformatf("STATUS 0x%08x shows IMAGE_SEL %0d, but the last image completed in half %0d", status, status[ST_IMAGE_SEL], done_sel[images_done - 1]));
      end
      held_checks++;
    end
  endtask

  task automatic poll_held_status();
    while (!stim_done) begin
      #(rand_real(300.0, 1500.0));
      if (config_ready && !stim_done) check_held_status();
    end
  endtask

  // LOOP_SLIP while the path lies at the wrap
  int slip_polls = 0;

  task automatic poll_loop_slip();
    logic [31:0] status;
    while (!stim_done) begin
      #(rand_real(2000.0, 6000.0));
      if (config_ready && !stim_done && wrap_segment(player_segment)) begin
        reg_read(ADDR_STATUS, status);
        if (status[ST_LOOP_SLIP]) fail($sformatf("LOOP_SLIP set in segment %0d, at the full input rate with the path at the wrap (STATUS 0x%08x)",
                                                 player_segment, status));
        slip_polls++;
      end
    end
    note($sformatf("loop: %0d STATUS reads in the segments at the wrap found LOOP_SLIP clear", slip_polls));
  endtask

  // Overflow count during the slowed segment
  int last_overflow = 0;
  int overflow_polls = 0;

  // Slow the core in two steps: the first drop must come after an image has started, so that it sets STREAM_GAP
  task automatic slow_core_clock();
    wait (word_run >= 400 || player_segment != 0);
    if (player_segment == 0) begin
      core_period_ns = slow_core_ns;
      note($sformatf("overflow: core_clk slowed from %0.1f to %0.1f ns after 400 words", START_CORE_NS, slow_core_ns));
    end
  endtask

  task automatic poll_overflow();
    logic [31:0] fifo;
    last_overflow = 0;
    while (player_segment == 0 && !stim_done) begin
      #(2000.0);
      if (player_segment != 0) break;
      reg_read(ADDR_FIFO, fifo);
      overflow_polls++;
      if (int'(fifo[7:0]) < last_overflow) fail($sformatf("overflow count falls from %0d to %0d", last_overflow, fifo[7:0]));
      if (last_overflow == 255 && fifo[7:0] != 8'd255) fail("overflow count leaves 255");
      if (int'(fifo[7:0]) != last_overflow) note($sformatf("overflow count %0d", fifo[7:0]));
      last_overflow = int'(fifo[7:0]);
    end
  endtask

  // Offer a burst to the FIFO while core_clk stands, so that the words beyond its depth drop at full
  task automatic overflow_burst(int drops);
    int previous;
    previous = expected_overflow;
    reg_lock();
    repeat (40) @(negedge core_clk);
    core_hold = 1'b1;
    wait (core_stopped);
    inject_left = FIFO_DEPTH + drops;
    wait (inject_left == 0);
    repeat (4) @(negedge adc_clk);
    core_hold = 1'b0;
    repeat (40) @(negedge core_clk);
    reg_unlock();
    expected_overflow = (previous + drops > 255) ? 255 : previous + drops;
    check_fifo($sformatf("FIFO after %0d words over the depth offered with core_clk stopped", drops));
  endtask

  // Reset the sample side with words in the FIFO and core_clk stopped. The pointers and the
  // overflow count must survive it, so that the burst after it drops exactly the words beyond the depth.
  task automatic adc_reset_in_fifo(int kept, int drops);
    int previous;
    previous = expected_overflow;
    reg_lock();
    repeat (40) @(negedge core_clk);
    core_hold = 1'b1;
    wait (core_stopped);
    inject_left = kept;
    wait (inject_left == 0);
    repeat (2) @(negedge adc_clk);
    adc_rst_task_n = 1'b0;
    #(ADC_RESET_MIN_NS);
    adc_rst_task_n = 1'b1;
    repeat (4) @(negedge adc_clk);
    inject_left = FIFO_DEPTH - kept + drops;
    wait (inject_left == 0);
    repeat (4) @(negedge adc_clk);
    core_hold = 1'b0;
    repeat (40) @(negedge core_clk);
    reg_unlock();
    expected_overflow = (previous + drops > 255) ? 255 : previous + drops;
    check_fifo($sformatf("FIFO after an adc reset with %0d words in it and %0d words over the depth offered after it", kept, drops));
    note($sformatf("overflow: an adc reset with %0d words in the FIFO keeps them and the overflow count %0d", kept, previous));
  endtask

  task automatic overflow_bursts();
    int drops [0:9];
    drops = '{1, 2, 3, 7, 13, 27, 53, 107, 100, 5};
    for (int i = 0; i < 10; i++) begin
      overflow_burst(drops[i]);
      if (i == 2) adc_reset_in_fifo(9, 4);
    end
    note($sformatf("overflow: %0d bursts into a stopped core leave exact overflow counts up to %0d", 10, expected_overflow));
  endtask

  // Refused writes while running
  task automatic refused_writes();
    logic [7:0]  addr [0:10];
    logic [31:0] mask [0:10];
    logic [31:0] old_value;
    logic [31:0] status;
    logic [31:0] after;
    addr[0] = ADDR_SYMBOLS;
    mask[0] = 32'h0000_03FF;
    addr[1] = ADDR_LOOP;
    mask[1] = 32'h0000_01FF;
    addr[2] = ADDR_TRACK;
    mask[2] = 32'h0001_03FF;
    for (int c = 0; c < 8; c++) begin
      addr[3 + c] = ADDR_CODE0 + 8'(c);
      mask[3 + c] = (c == 7) ? 32'h3FFF_FFFF : 32'hFFFF_FFFF;
    end
    reg_expect(ADDR_STATUS, 32'h1, 32'h1, "RUNNING before the refused writes");
    reg_write(ADDR_STATUS, 32'h1 << ST_WRITE_REFUSED);
    reg_expect(ADDR_STATUS, 32'h1 << ST_WRITE_REFUSED, 32'h0, "WRITE_REFUSED cleared");
    for (int n = 0; n < 11; n++) begin
      reg_read(addr[n], old_value);
      reg_write(addr[n], ~old_value & mask[n]);
      reg_read(ADDR_STATUS, status);
      if (!status[ST_WRITE_REFUSED]) fail($sformatf("write to 0x%02x while running does not set WRITE_REFUSED (STATUS 0x%08x)", addr[n], status));
      if (!status[ST_RUNNING]) fail("block stopped during the refused writes");
      reg_write(ADDR_STATUS, 32'h1 << ST_WRITE_REFUSED);
      reg_read(addr[n], after);
      if (after !== old_value) fail($sformatf("refused write changes 0x%02x from 0x%08x to 0x%08x", addr[n], old_value, after));
    end
    reg_expect(ADDR_STATUS, 32'h1 << ST_WRITE_REFUSED, 32'h0, "WRITE_REFUSED cleared after the refused writes");
    note("code_write: writes to SYMBOLS, LOOP, TRACK and CODE0 to CODE7 while running are refused and change nothing");

    // Write START while running, which the images compared with the model show to change nothing
    reg_write(ADDR_CTRL, 32'h1);
    reg_expect(ADDR_STATUS, 32'h1, 32'h1, "RUNNING after START while running");
    note("code_write: START written while running");
  endtask

  // Register checks from reset
  task automatic register_tests_from_reset();
    logic [7:0]  addr [0:10];
    logic [31:0] mask [0:10];
    logic [31:0] value [0:10];
    logic [31:0] rdata;
    logic [31:0] data;
    addr[0] = ADDR_SYMBOLS;
    mask[0] = 32'h0000_03FF;
    addr[1] = ADDR_LOOP;
    mask[1] = 32'h0000_01FF;
    addr[2] = ADDR_TRACK;
    mask[2] = 32'h0001_03FF;
    for (int c = 0; c < 8; c++) begin
      addr[3 + c] = ADDR_CODE0 + 8'(c);
      mask[3 + c] = (c == 7) ? 32'h3FFF_FFFF : 32'hFFFF_FFFF;
    end

    // Check the identity and reset values
    reg_expect(ADDR_ID, 32'hFFFF_FFFF, ID_VALUE, "ID");
    reg_expect(ADDR_CTRL, 32'hFFFF_FFFF, 32'h0, "CTRL after reset");
    reg_expect(ADDR_STATUS, 32'hFFFF_FFFF, 32'h0, "STATUS after reset");
    reg_expect(ADDR_SYMBOLS, 32'hFFFF_FFFF, 32'h7, "SYMBOLS after reset");
    reg_expect(ADDR_LOOP, 32'hFFFF_FFFF, 32'h0, "LOOP after reset");
    reg_expect(ADDR_TRACK, 32'hFFFF_FFFF, 32'h0, "TRACK after reset");
    reg_expect(ADDR_FIFO, 32'hFFFF_FFFF, 32'h0, "FIFO after reset");
    reg_expect(ADDR_PEAK_LAG, 32'hFFFF_FFFF, 32'h0, "PEAK_LAG after reset");
    reg_expect(ADDR_PEAK_MAG, 32'hFFFF_FFFF, 32'h0, "PEAK_MAG after reset");
    reg_expect(ADDR_LOOP_PHASE, 32'hFFFF_FFFF, 32'h0, "LOOP_PHASE after reset");
    reg_expect(ADDR_LOOP_FREQ, 32'hFFFF_FFFF, 32'h0, "LOOP_FREQ after reset");
    for (int c = 0; c < 8; c++) reg_expect(ADDR_CODE0 + 8'(c), 32'hFFFF_FFFF, 32'h0, "CODE after reset");
    note("regs: ID and reset values match");

    // Write and read back each read-write register
    for (int n = 0; n < 11; n++) begin
      reg_write(addr[n], 32'hFFFF_FFFF);
      reg_expect(addr[n], 32'hFFFF_FFFF, mask[n], "all ones");
      reg_write(addr[n], 32'h5A5A_5A5A);
      reg_expect(addr[n], 32'hFFFF_FFFF, 32'h5A5A_5A5A & mask[n], "0x5A5A5A5A");
      reg_write(addr[n], 32'hA5A5_A5A5);
      reg_expect(addr[n], 32'hFFFF_FFFF, 32'hA5A5_A5A5 & mask[n], "0xA5A5A5A5");
      reg_write(addr[n], 32'h0);
      reg_expect(addr[n], 32'hFFFF_FFFF, 32'h0, "zero");
    end

    // Give every register its own value and look for aliasing
    for (int n = 0; n < 11; n++) begin
      value[n] = rand32() & mask[n];
      reg_write(addr[n], value[n]);
    end
    for (int n = 0; n < 11; n++) reg_expect(addr[n], 32'hFFFF_FFFF, value[n], "distinct value");
    note("regs: read-write registers hold their fields");

    // Write every address outside the code registers with the complement of the code register
    // that its low three address bits select, so that a write reaching a code register changes it
    for (int c = 0; c < 8; c++) begin
      value[3 + c] = rand32() & mask[3 + c];
      reg_write(addr[3 + c], value[3 + c]);
    end
    for (int a = 0; a < 256; a++) begin
      if (a < 16 || a > 23) begin
        data = ~value[3 + a % 8];
        if (a == int'(ADDR_CTRL)) data = data & ~32'h3;
        reg_write(8'(a), data);
      end
    end
    for (int n = 0; n < 3; n++) value[n] = ~value[3 + int'(addr[n][2:0])] & mask[n];
    reg_expect(ADDR_ID, 32'hFFFF_FFFF, ID_VALUE, "ID after a write");
    reg_expect(ADDR_CTRL, 32'hFFFF_FFFF, 32'h0, "CTRL");
    reg_expect(ADDR_STATUS, 32'hFFFF_FFFF, 32'h0, "STATUS after a write");
    for (logic [7:0] a = ADDR_FIFO; a <= ADDR_LOOP_FREQ; a++) reg_expect(a, 32'hFFFF_FFFF, 32'h0, "read-only register after a write");
    for (int a = 0; a < 256; a++) begin
      if (!((a >= 0 && a <= 10) || (a >= 16 && a <= 23))) reg_expect(8'(a), 32'hFFFF_FFFF, 32'h0, "unmapped address");
    end
    for (int n = 0; n < 11; n++) reg_expect(addr[n], 32'hFFFF_FFFF, value[n], "register after writes to every other address");
    note("regs: read-only registers ignore writes, unmapped addresses read 0 and ignore writes, no other write reaches a code register");

    // Write the code registers with zeros in the fields of SYMBOLS, LOOP and TRACK, which hold ones
    for (int n = 0; n < 3; n++) begin
      value[n] = mask[n];
      reg_write(addr[n], value[n]);
    end
    for (int c = 0; c < 8; c++) begin
      value[3 + c] = rand32() & ~32'h0001_03FF & mask[3 + c];
      reg_write(addr[3 + c], value[3 + c]);
    end
    for (int n = 0; n < 11; n++) reg_expect(addr[n], 32'hFFFF_FFFF, value[n], "register after the code register writes");
    note("regs: code register writes reach no other register");

    // Restore the reset values
    reg_write(ADDR_SYMBOLS, 32'h7);
    for (int n = 1; n < 11; n++) reg_write(addr[n], 32'h0);
  endtask

  // Held access
  // An illegal master changes cfg_we, cfg_addr and cfg_wdata in every reg_clk cycle after it raises
  // cfg_req. The block must perform the access that it took at the start of the transfer.
  typedef struct packed {
    logic        write;
    logic [7:0]  addr;
    logic [31:0] data;
  } access_t;

  // Pick an access that leaves a trace different from the one under test: a write to a code or
  // configuration register, a START, other data for the same register, or a read of another address
  function automatic access_t other_access(access_t taken);
    access_t other;
    other.write = 1'b1;
    other.data = rand32() | 32'h1;
    case (rand_range(0, 5))
      0: other.addr = ADDR_CODE0 + 8'(rand_range(0, 7));
      1: begin
        other.addr = ADDR_SYMBOLS;
        other.data = 32'(rand_range(8, 1023));
      end
      2: other.addr = ADDR_LOOP;
      3: begin
        other.addr = ADDR_CTRL;
        other.data = 32'h1;
      end
      4: begin
        other.write = taken.write;
        other.addr = taken.write ? taken.addr : taken.addr + 8'd1;
        other.data = ~taken.data;
      end
      default: begin
        other.write = 1'b0;
        other.addr = 8'(rand_range(0, 255));
      end
    endcase
    if (other.write && other.addr == taken.addr && other.data == taken.data) other.data = ~taken.data;
    if (!other.write && other.addr == taken.addr) other.addr = taken.addr + 8'd1;
    return other;
  endfunction

  task automatic drive_access(access_t access);
    cfg_we = access.write;
    cfg_addr = access.addr;
    cfg_wdata = access.data;
  endtask

  function automatic access_t code_write_access(int row, logic [31:0] data);
    access_t access;
    access.write = 1'b1;
    access.addr = ADDR_CODE0 + 8'(row);
    access.data = data;
    return access;
  endfunction

  // Raise cfg_req with the access, change it in every cycle until cfg_ack and for some cycles after
  task automatic changing_transfer(access_t taken, int after_ack, output logic [31:0] rdata, output int changes);
    int waited;
    drive_access(taken);
    cfg_req = 1'b1;
    changes = 0;
    waited = 0;
    forever begin
      @(negedge reg_clk);
      if (cfg_ack) break;
      drive_access(other_access(taken));
      changes++;
      waited++;
      if (waited > 4000) fail($sformatf("held access: no cfg_ack for the access to 0x%02x", taken.addr));
    end
    rdata = cfg_rdata;
    repeat (after_ack) begin
      drive_access(other_access(taken));
      changes++;
      @(negedge reg_clk);
      if (!cfg_ack) fail("held access: cfg_ack fell while cfg_req stayed high");
    end
    cfg_req = 1'b0;
    waited = 0;
    while (cfg_ack) begin
      @(negedge reg_clk);
      waited++;
      if (waited > 4000) fail("held access: cfg_ack stays high after the transfer");
    end
    reg_access_count++;
  endtask

  // Compare the configuration registers with the values that only the taken accesses explain
  task automatic expect_configuration(logic [31:0] code [0:7], string what);
    reg_expect(ADDR_STATUS, 32'hFFFF_FFFF, 32'h0, {"STATUS after ", what});
    reg_expect(ADDR_SYMBOLS, 32'hFFFF_FFFF, 32'h7, {"SYMBOLS after ", what});
    reg_expect(ADDR_LOOP, 32'hFFFF_FFFF, 32'h0, {"LOOP after ", what});
    reg_expect(ADDR_TRACK, 32'hFFFF_FFFF, 32'h0, {"TRACK after ", what});
    for (int row = 0; row < 8; row++) reg_expect(ADDR_CODE0 + 8'(row), 32'hFFFF_FFFF, code[row], {"CODE after ", what});
  endtask

  task automatic held_access_tests();
    logic [31:0] code [0:7];
    logic [31:0] rdata;
    access_t     taken;
    access_t     later;
    real         length;
    int          changes;

    // Wait for a core reset: a write taken at the start of the transfer, changed in every cycle of the reset
    reg_lock();
    @(negedge core_clk);
    assert_core_reset();
    length = CORE_RESET_MIN_NS + rand_real(0.0, 150.0);
    fork
      begin
        #(length);
        core_rst_n = 1'b1;
      end
    join_none
    for (int row = 0; row < 8; row++) code[row] = 32'h0;
    taken = code_write_access(0, rand32() | 32'h1);
    @(negedge reg_clk);
    changing_transfer(taken, 3, rdata, changes);
    reg_unlock();
    code[0] = taken.data;
    expect_configuration(code, "a write held through a core reset");
    note($sformatf("held access: write of CODE0 taken in a %0.1f ns core reset, changed %0d times, is the only one performed",
                   length, changes));

    // Wait for a core reset: a read of ID, changed to other reads and writes
    reg_lock();
    @(negedge core_clk);
    assert_core_reset();
    length = CORE_RESET_MIN_NS + rand_real(0.0, 150.0);
    fork
      begin
        #(length);
        core_rst_n = 1'b1;
      end
    join_none
    code[0] = 32'h0;
    taken.write = 1'b0;
    taken.addr = ADDR_ID;
    taken.data = 32'h0;
    @(negedge reg_clk);
    changing_transfer(taken, 3, rdata, changes);
    reg_unlock();
    if (rdata !== ID_VALUE) fail($sformatf("held access: a read of ID changed during a core reset returns 0x%08x", rdata));
    expect_configuration(code, "a read held through a core reset");
    note($sformatf("held access: read of ID taken in a %0.1f ns core reset, changed %0d times, returns ID and writes nothing",
                   length, changes));

    // Change a write and a read in a transfer with no reset
    taken = code_write_access(2, rand32() | 32'h1);
    reg_lock();
    changing_transfer(taken, 4, rdata, changes);
    code[2] = taken.data;
    taken.write = 1'b0;
    changing_transfer(taken, 4, rdata, changes);
    reg_unlock();
    if (rdata !== code[2]) fail($sformatf("held access: a changed read of CODE2 returns 0x%08x, expected 0x%08x", rdata, code[2]));
    expect_configuration(code, "changed accesses without a reset");
    note("held access: a write and a read changed in every cycle up to and after cfg_ack perform the access taken at the start");

    // Keep cfg_req high after cfg_ack with another access, then reset the register port:
    // the reset ends the transfer and the access still requested starts a new one
    taken = code_write_access(3, rand32() | 32'h1);
    later = code_write_access(4, rand32() | 32'h1);
    reg_lock();
    drive_access(taken);
    cfg_req = 1'b1;
    while (!cfg_ack) @(negedge reg_clk);
    drive_access(later);
    repeat (4) begin
      @(negedge reg_clk);
      if (!cfg_ack) fail("held access: cfg_ack fell while cfg_req stayed high");
    end
    assert_reg_reset();
    length = REG_RESET_MIN_NS + rand_real(0.0, 100.0);
    #(length);
    @(negedge reg_clk);
    reg_rst_n = 1'b1;
    changes = 0;
    while (!cfg_ack) begin
      @(negedge reg_clk);
      changes++;
      if (changes > 4000) fail("held access: no cfg_ack after the register port reset");
    end
    cfg_req = 1'b0;
    while (cfg_ack) @(negedge reg_clk);
    reg_unlock();
    code[3] = taken.data;
    code[4] = later.data;
    expect_configuration(code, "a request held across a register port reset");
    note($sformatf("held access: a request held high across a %0.1f ns register port reset is performed again with the access present after it",
                   length));
    check_fifo("FIFO after the held access tests");
  endtask

  // Reset synchronizer bypass in scan_mode
  // Count the clock edges from a reset release to the port's first response. In scan_mode the
  // reset acts directly, so the count drops by the two synchronizer stages.
  task automatic core_release_edges(bit scan, output int edges);
    scan_mode = scan;
    @(negedge core_clk);
    assert_core_reset();
    #(CORE_RESET_MIN_NS);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    edges = 0;
    do begin
      @(negedge core_clk);
      edges++;
    end while (rd_req_ready !== 1'b1 && edges < 20);
    repeat (4) @(negedge core_clk);
    scan_mode = 1'b0;
  endtask

  task automatic reg_release_edges(bit scan, output int edges);
    scan_mode = scan;
    @(negedge reg_clk);
    assert_reg_reset();
    cfg_we = 1'b0;
    cfg_addr = ADDR_ID;
    cfg_req = 1'b1;
    #(REG_RESET_MIN_NS);
    @(negedge reg_clk);
    reg_rst_n = 1'b1;
    edges = 0;
    do begin
      @(negedge reg_clk);
      edges++;
    end while (cfg_ack !== 1'b1 && edges < 40);
    if (cfg_rdata !== ID_VALUE) fail($sformatf("ID read held across a register port reset returns 0x%08x", cfg_rdata));
    cfg_req = 1'b0;
    while (cfg_ack) @(negedge reg_clk);
    repeat (4) @(negedge reg_clk);
    scan_mode = 1'b0;
  endtask

  task automatic scan_mode_resets();
    int normal_edges;
    int scan_edges;
    reg_lock();
    core_release_edges(1'b0, normal_edges);
    core_release_edges(1'b1, scan_edges);
    if (normal_edges - scan_edges != 2) begin
      fail($sformatf("rd_req_ready rises %0d core_clk edges after core_rst_n, %0d in scan_mode: not two edges earlier",
                     normal_edges, scan_edges));
    end
    note($sformatf("regs: rd_req_ready rises %0d core_clk edges after core_rst_n, %0d in scan_mode", normal_edges, scan_edges));
    reg_release_edges(1'b0, normal_edges);
    reg_release_edges(1'b1, scan_edges);
    if (scan_edges >= normal_edges) begin
      fail($sformatf("a request held across reg_rst_n is acknowledged %0d reg_clk edges after it, %0d in scan_mode",
                     normal_edges, scan_edges));
    end
    note($sformatf("regs: a request held across reg_rst_n is acknowledged %0d reg_clk edges after it, %0d in scan_mode",
                   normal_edges, scan_edges));
    reg_unlock();
    check_fifo("FIFO after the scan_mode resets");
  endtask

  task automatic register_tests_running();
    logic [31:0] status;
    logic [31:0] symbols;
    int done_before;

    // Check IMAGE_DONE as a sticky bit
    if (meta_images == 0) fail("regs: case has no image to check the sticky bits against");
    wait (images_done >= 1);
    reg_read(ADDR_STATUS, status);
    if (!status[ST_RUNNING] || !status[ST_IMAGE_DONE]) fail($sformatf("STATUS 0x%08x after the first image lacks RUNNING or IMAGE_DONE", status));
    reg_write(ADDR_STATUS, 32'h0);
    reg_expect(ADDR_STATUS, 32'h1 << ST_IMAGE_DONE, 32'h1 << ST_IMAGE_DONE, "IMAGE_DONE after writing 0");
    done_before = images_done;
    reg_write(ADDR_STATUS, 32'h1 << ST_IMAGE_DONE);
    reg_read(ADDR_STATUS, status);
    if (images_done == done_before && status[ST_IMAGE_DONE]) fail($sformatf("IMAGE_DONE not cleared by writing 1 (STATUS 0x%08x)", status));
    if (images_done < meta_images) begin
      wait (images_done > done_before || marks_seen > 0 || stim_done);
      if (images_done > done_before) begin
        #(200.0);
        reg_expect(ADDR_STATUS, 32'h1 << ST_IMAGE_DONE, 32'h1 << ST_IMAGE_DONE, "IMAGE_DONE set again by the next image");
      end
    end

    // Check WRITE_REFUSED as a sticky bit
    reg_read(ADDR_SYMBOLS, symbols);
    reg_write(ADDR_SYMBOLS, ~symbols & 32'h3FF);
    reg_expect(ADDR_STATUS, 32'h1 << ST_WRITE_REFUSED, 32'h1 << ST_WRITE_REFUSED, "WRITE_REFUSED after a write while running");
    reg_expect(ADDR_SYMBOLS, 32'hFFFF_FFFF, symbols, "SYMBOLS after a refused write");
    reg_write(ADDR_STATUS, 32'h0);
    reg_expect(ADDR_STATUS, 32'h1 << ST_WRITE_REFUSED, 32'h1 << ST_WRITE_REFUSED, "WRITE_REFUSED after writing 0");
    reg_write(ADDR_STATUS, 32'h1 << ST_WRITE_REFUSED);
    reg_expect(ADDR_STATUS, 32'h1 << ST_WRITE_REFUSED, 32'h0, "WRITE_REFUSED after writing 1");
    reg_expect(ADDR_CTRL, 32'hFFFF_FFFF, 32'h0, "CTRL while running");
    reg_expect(ADDR_ID, 32'hFFFF_FFFF, ID_VALUE, "ID while running");
    note("regs: IMAGE_DONE and WRITE_REFUSED are sticky and clear on writing 1");
  endtask

  // Core and register resets in traffic
  task automatic queue_traffic(int count);
    int image;
    image = images_done - 1;
    for (int n = 0; n < count; n++) begin
      if (image >= 0) queue_read(image, done_sel[image], rand_range(0, LAGS - 1), 1'b1, -1);
      else queue_read(-1, 0, LAGS + rand_range(0, 7), 1'b1, -1);
    end
  endtask

  task automatic expect_first_read(string what);
    int w;
    int image;
    image = images_done - 1;
    w = new_window();
    if (image >= 0) queue_read(image, done_sel[image], rand_range(0, LAGS - 1), 1'b1, w);
    queue_read(-1, 0, LAGS + rand_range(0, 7), 1'b1, w);
    wait_window(w, 20000.0, what);
  endtask

  task automatic reset_in_traffic(bit core, real length);
    logic [31:0] rdata;
    bit read_done;
    string name;
    if (core) name = "core";
    else name = "register port";
    queue_traffic(24);
    read_done = 1'b0;
    fork
      begin
        reg_lock();
        reg_access(1'b0, ADDR_ID, 32'h0, rdata);
        reg_unlock();
        if (rdata !== ID_VALUE) fail($sformatf("ID read across a %s reset returns 0x%08x", name, rdata));
        read_done = 1'b1;
      end
    join_none
    #(rand_real(30.0, 150.0));
    note($sformatf("%s reset for %0.1f ns with %0d reads queued and a register read in flight",
                   name, length, rd_pending.size() + rd_outstanding.size()));
    if (core) assert_core_reset();
    else assert_reg_reset();
    #(length);
    if (core) core_rst_n = 1'b1;
    else reg_rst_n = 1'b1;
    wait (read_done);
    wait_readout_idle(50000.0, "reads after the reset");
  endtask

  task automatic reset_then_access(bit core, real length);
    logic [31:0] rdata;
    int w;
    int image;
    string name;
    if (core) name = "core";
    else name = "register port";
    reg_lock();
    @(negedge core_clk);
    if (core) assert_core_reset();
    else assert_reg_reset();
    #(length);

    // Present a register read and a readout request in the first cycle after the reset
    image = images_done - 1;
    w = new_window();
    if (core) begin
      core_rst_n = 1'b1;
      rd_current.addr = (image >= 0) ? {done_sel[image], 10'(rand_range(0, LAGS - 1))} : {1'b0, 10'(LAGS + rand_range(0, 7))};
      rd_current.check = 1'b1;
      rd_current.expected = (image >= 0) ? expected_word(image, int'(rd_current.addr[9:0])) : 32'h0;
      rd_current.image = (image >= 0) ? 16'(image) : NONE;
      rd_current.window = 16'(w);
      win_left[w] = 1;
      win_first_cycle[w] = core_cycle;
      rd_req_addr = rd_current.addr;
      rd_req_valid = 1'b1;
    end else begin
      reg_rst_n = 1'b1;
    end
    reg_access(1'b0, ADDR_ID, 32'h0, rdata, 1'b1);
    reg_unlock();
    if (rdata !== ID_VALUE) fail($sformatf("ID read in the first cycle after a %s reset returns 0x%08x", name, rdata));
    if (core) wait_window(w, 20000.0, "readout request in the first cycle after the core reset");
    else expect_first_read("readout after the register port reset");
    note($sformatf("%s reset for %0.1f ns: ID read and readout request in the first cycle after it are correct",
                   name, length));
  endtask

  // Offer words inside a core reset, clear of both reset edges by more than the synchronizer delay
  task automatic core_reset_with_words(int words);
    real length;
    @(negedge core_clk);
    assert_core_reset();
    #(5.0 * ADC_PERIOD_NS);
    inject_left = words;
    wait (inject_left == 0);
    #(rand_real(5.0, 6.0) * ADC_PERIOD_NS);
    length = $realtime - core_rst_fall;
    core_rst_n = 1'b1;
    repeat (8) @(negedge reg_clk);
    if (drop_low != words || drop_high != words) fail($sformatf("bench counts %0d to %0d words in a core reset that it offered %0d", drop_low, drop_high, words));
    check_fifo($sformatf("FIFO after %0d words offered inside a core reset", words));
    note($sformatf("core reset for %0.1f ns with %0d words offered inside it: FIFO counts them", length, words));
  endtask

  task automatic core_reset_disturbance();
    reset_in_traffic(1'b1, rand_real(CORE_RESET_MIN_NS + 5.0, 400.0));
    check_fifo("FIFO after a core reset in traffic");
    #(rand_real(200.0, 600.0));
    reset_then_access(1'b1, rand_real(CORE_RESET_MIN_NS + 5.0, 400.0));
    check_fifo("FIFO after a core reset with an access in its first cycle");
    core_reset_with_words(37);
    core_reset_with_words(300);
    reg_expect(ADDR_SYMBOLS, 32'hFFFF_FFFF, 32'h7, "SYMBOLS after a core reset");
    reg_expect(ADDR_STATUS, 32'hFFFF_FFFF, 32'h0, "STATUS after a core reset");
  endtask

  task automatic reg_reset_disturbance();
    logic [31:0] keep [0:3];
    reg_read(ADDR_SYMBOLS, keep[0]);
    reg_read(ADDR_LOOP, keep[1]);
    reg_read(ADDR_TRACK, keep[2]);
    reg_read(ADDR_CODE0, keep[3]);
    reset_in_traffic(1'b0, rand_real(REG_RESET_MIN_NS + 5.0, 400.0));
    #(rand_real(200.0, 600.0));
    reset_then_access(1'b0, rand_real(REG_RESET_MIN_NS + 5.0, 400.0));
    reg_expect(ADDR_SYMBOLS, 32'hFFFF_FFFF, keep[0], "SYMBOLS across a register port reset");
    reg_expect(ADDR_LOOP, 32'hFFFF_FFFF, keep[1], "LOOP across a register port reset");
    reg_expect(ADDR_TRACK, 32'hFFFF_FFFF, keep[2], "TRACK across a register port reset");
    reg_expect(ADDR_CODE0, 32'hFFFF_FFFF, keep[3], "CODE0 across a register port reset");
    check_fifo("FIFO across register port resets");
  endtask

  // Minimum-length resets swept across a register write and a sample burst
  localparam int KIND_CORE = 0;
  localparam int KIND_ALL  = 1;
  localparam int KIND_ADC  = 2;
  localparam int KIND_REG  = 3;

  function automatic string kind_name(int kind);
    case (kind)
      KIND_CORE: return "core";
      KIND_ALL:  return "all three";
      KIND_ADC:  return "adc";
      default:   return "register port";
    endcase
  endfunction

  task automatic min_resets(int kind);
    bit core;
    bit adc;
    bit regs;
    core = (kind == KIND_CORE || kind == KIND_ALL);
    adc = (kind == KIND_ADC || kind == KIND_ALL);
    regs = (kind == KIND_REG || kind == KIND_ALL);
    if (core) assert_core_reset();
    if (regs) assert_reg_reset();
    if (adc) adc_rst_task_n = 1'b0;
    fork
      if (core) begin #(CORE_RESET_MIN_NS); core_rst_n = 1'b1; end
      if (regs) begin #(REG_RESET_MIN_NS); reg_rst_n = 1'b1; end
      if (adc) begin #(ADC_RESET_MIN_NS); adc_rst_task_n = 1'b1; end
    join
  endtask

  task automatic min_reset_trial(int kind, int offset, bit stopped);
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] rdata;
    logic [31:0] unused;
    bit write_done;

    // Write the old value, then the new one with a reset at the offset
    if (stopped) begin
      old_value = 32'h5A5A_5A5A;
      new_value = 32'hA5A5_A5A5;
      reg_write(ADDR_CODE0, old_value);
      reg_expect(ADDR_CODE0, 32'hFFFF_FFFF, old_value, "CODE0 before a minimum reset trial");
    end else begin
      reg_read(ADDR_CODE0, old_value);
      new_value = ~old_value;
    end
    write_done = 1'b0;
    reg_lock();
    fork
      begin
        reg_access(1'b1, ADDR_CODE0, new_value, unused);
        write_done = 1'b1;
      end
    join_none
    wait (cfg_req);
    if (offset < 4) inject_left = 8;
    for (int c = 0; c < offset; c++) begin
      @(posedge core_clk);
      if (c == offset - 4) inject_left = 8;
    end
    #(rand_real(0.05, core_period_ns - 0.05));
    min_resets(kind);
    wait (write_done);
    reg_unlock();

    // Check for a mixed value and a working port
    reg_read(ADDR_CODE0, rdata);
    if (!stopped) begin
      if (rdata !== old_value) fail($sformatf("CODE0 holds 0x%08x after a refused write of 0x%08x over 0x%08x with a %s reset at offset %0d",
                                             rdata, new_value, old_value, kind_name(kind), offset));
    end else if (kind == KIND_CORE || kind == KIND_ALL) begin
      if (rdata !== new_value && rdata !== 32'h0) fail($sformatf("CODE0 holds 0x%08x after a %s reset at offset %0d", rdata, kind_name(kind), offset));
    end else begin
      if (rdata !== new_value) fail($sformatf("CODE0 holds 0x%08x after a %s reset at offset %0d", rdata, kind_name(kind), offset));
    end
    reg_expect(ADDR_ID, 32'hFFFF_FFFF, ID_VALUE, "ID after a minimum reset");
    expect_first_read("readout after a minimum reset");
    check_fifo($sformatf("FIFO after a %s reset at offset %0d", kind_name(kind), offset));
  endtask

  task automatic reset_min_sweep(int kind);
    logic [31:0] unused;
    logic [31:0] status;
    logic [31:0] keep;
    longint start;
    int span;
    bit stopped;

    // Stop the block with a first reset where the kind clears the core
    if (kind == KIND_CORE || kind == KIND_ALL) begin
      @(negedge core_clk);
      min_resets(kind);
      check_fifo($sformatf("FIFO after a first %s reset", kind_name(kind)));
    end
    reg_read(ADDR_STATUS, status);
    stopped = !status[ST_RUNNING];
    reg_read(ADDR_CODE0, keep);

    // Time one write across the crossing
    reg_lock();
    @(negedge reg_clk);
    start = core_cycle;
    reg_access(1'b1, ADDR_CODE0, keep, unused, 1'b1);
    span = int'(core_cycle - start) + 2;
    reg_unlock();
    if (stopped) note($sformatf("reset_min: %s resets, block stopped, a register write spans %0d core cycles", kind_name(kind), span));
    else note($sformatf("reset_min: %s resets, block running, a register write spans %0d core cycles", kind_name(kind), span));
    for (int offset = 0; offset <= span; offset++) min_reset_trial(kind, offset, stopped);
    if (stopped) reg_write(ADDR_CODE0, keep);
    reg_expect(ADDR_CODE0, 32'hFFFF_FFFF, keep, "CODE0 after the sweep");
    note($sformatf("reset_min: %s reset at minimum length at %0d offsets: no mixed value, ports work after each",
                   kind_name(kind), span + 1));
  endtask

  // Overflow segment end
  task automatic overflow_checks();
    logic [31:0] fifo;
    logic [31:0] status;
    reg_read(ADDR_FIFO, fifo);
    if (fifo[7:0] == 8'd0) fail("overflow count is 0 after the slowed segment");
    if (last_overflow == 255 && fifo[7:0] != 8'd255) fail("overflow count leaves 255");
    if (int'(fifo[7:0]) < last_overflow) fail("overflow count falls");
    reg_read(ADDR_STATUS, status);
    if (!status[ST_STREAM_GAP]) fail($sformatf("STREAM_GAP not set after the overflow segment (STATUS 0x%08x)", status));
    if (images_done != 0) fail($sformatf("%0d images complete while the FIFO overflows", images_done));
    note($sformatf("overflow: count %0d after %0d polls, STREAM_GAP set, no image; core_clk back to %0.4f ns",
                   fifo[7:0], overflow_polls, normal_core_ns));
    core_period_ns = normal_core_ns;
    repeat (4) @(negedge core_clk);
  endtask

  // Disturbance at each segment mark
  bit reg_tests_busy = 0;

  // Name the disturbance of each mark
  // The case files do not name it, so keep this table in step with the runs of the case generator.
  function automatic string mark_kind(int mark);
    if (is_test("resets")) begin
      if (mark == 0 && stim_marks == 1) return "core_reset+reg_reset";
      if (mark == 0) return "core_reset";
      if (mark == 1) return "reg_reset";
    end
    if (is_test("reset_min")) begin
      if (stim_marks == 3) begin
        case (mark)
          0: return "core_reset";
          1: return "reg_reset+adc_reset";
          2: return "all_resets";
          default: return "none";
        endcase
      end
      if (mark == 0) return "core_reset+adc_reset+reg_reset+all_resets";
    end
    if (is_test("overflow") && mark == 0) return "core_reset";
    if ((is_test("code_write") || is_test("first_image") || is_test("loop") || is_test("backpressure")) && mark == 0) return "stop";
    if (is_test("loop") && mark <= 3) return "stop";
    if (is_test("code_write") && mark == 1) return "stop";
    return "none";
  endfunction

  function automatic bit has_kind(string kinds, string kind);
    int n;
    n = kind.len();
    for (int i = 0; i + n <= kinds.len(); i++) begin
      if (kinds.substr(i, i + n - 1) == kind) return 1'b1;
    end
    return 1'b0;
  endfunction

  task automatic run_disturbances();
    logic [31:0] status;
    string kinds;
    for (int s = 1; s < meta_segments; s++) begin
      wait (marks_seen >= s);
      held_reads_on = 1'b0;
      wait (!reg_tests_busy);
      #(1000.0);
      wait_handler_idle(200000.0);
      wait_readout_idle(200000.0, "reads before the segment mark");
      kinds = mark_kind(s - 1);
      note($sformatf("segment mark %0d: %s", s, kinds));
      if (is_test("overflow") && s == 1) overflow_checks();
      if (is_test("resets")) begin
        if (has_kind(kinds, "core_reset")) core_reset_disturbance();
        if (has_kind(kinds, "reg_reset")) reg_reset_disturbance();
      end else if (is_test("reset_min")) begin
        if (has_kind(kinds, "core_reset")) reset_min_sweep(KIND_CORE);
        if (has_kind(kinds, "all_resets")) reset_min_sweep(KIND_ALL);
        if (has_kind(kinds, "adc_reset")) reset_min_sweep(KIND_ADC);
        if (has_kind(kinds, "reg_reset")) reset_min_sweep(KIND_REG);
      end else begin
        if (has_kind(kinds, "core_reset")) begin
          @(negedge core_clk);
          assert_core_reset();
          #(rand_real(CORE_RESET_MIN_NS + 5.0, 300.0));
          core_rst_n = 1'b1;
          repeat (8) @(negedge reg_clk);
          check_fifo("FIFO after the core reset at the segment mark");
          if (is_test("overflow")) overflow_bursts();
        end
        if (has_kind(kinds, "stop")) begin
          reg_write(ADDR_CTRL, 32'h2);
          reg_read(ADDR_STATUS, status);
          if (status[ST_RUNNING]) fail($sformatf("STOP leaves RUNNING set (STATUS 0x%08x)", status));
          note("STOP at the segment mark clears RUNNING");
        end

        // Run the core faster than nominal while it tracks a lag of the first row
        // At the nominal clock ratio an idle read cycle comes only every tenth word, so a
        // single pause cycle would already keep the reads after the tracked word consecutive.
        if (is_test("loop") && s == 1) begin
          core_period_ns = FAST_CORE_NS;
          note($sformatf("loop: core_clk at %0.1f ns from here, so that the reads after a tracked word depend on both pause cycles", FAST_CORE_NS));
        end

        // Run the segments at the wrap at the nominal clock ratio, where the full input rate leaves
        // an idle read cycle only about every tenth word
        if (is_test("loop") && wrap_segment(s) && core_period_ns != normal_core_ns) begin
          core_period_ns = normal_core_ns;
          note($sformatf("loop: core_clk back at %0.4f ns for the path at the wrap", normal_core_ns));
        end

        // Give the core 256.25 cycles for the 254 words of an image of two symbols, a quarter cycle more
        // than the words and the pause before the one tracked word that updates the loop. A pause
        // before any other word then piles up words in the FIFO until it drops one. The readout gets
        // almost no idle cycle, so the images of this segment are released unread.
        if (tight_segment(s)) begin
          core_period_ns = TIGHT_CORE_NS;
          note($sformatf("core_clk at %0.4f ns, 256.25 cycles for 254 words", TIGHT_CORE_NS));
        end
      end
      apply_segment_regs(s);
      if (is_test("code_write")) check_segment_readback(s);
      held_reads_on = is_test("hold_overrun");
      config_ready = 1'b1;
    end
  endtask

  // Read back the fields a stopped block accepted
  task automatic check_segment_readback(int segment);
    logic [7:0]  addr;
    logic [31:0] data;
    logic [31:0] mask;
    for (int i = 0; i < seg_reg_count[segment]; i++) begin
      addr = regs_mem[seg_reg_first[segment] + i][39:32];
      data = regs_mem[seg_reg_first[segment] + i][31:0];
      mask = 32'h0;
      if (addr == ADDR_SYMBOLS) mask = 32'h3FF;
      if (addr == ADDR_LOOP) mask = 32'h1FF;
      if (addr == ADDR_TRACK) mask = 32'h103FF;
      if (addr >= ADDR_CODE0 && addr < ADDR_CODE7) mask = 32'hFFFF_FFFF;
      if (addr == ADDR_CODE7) mask = 32'h3FFF_FFFF;
      if (mask != 0 && !later_write(segment, i, addr)) reg_expect(addr, 32'hFFFF_FFFF, data & mask, "register written while stopped");
    end
    note($sformatf("code_write: the writes of segment %0d while stopped read back", segment));
  endtask

  function automatic bit later_write(int segment, int index, logic [7:0] addr);
    for (int i = index + 1; i < seg_reg_count[segment]; i++) begin
      if (regs_mem[seg_reg_first[segment] + i][39:32] == addr) return 1'b1;
    end
    return 1'b0;
  endfunction

  // Final checks
  task automatic final_checks();
    int last;
    int w;
    logic [31:0] rdata;
    int symbols;
    real first_time;
    real last_time;
    real samples;
    int matched;

    if (images_done != meta_images) fail($sformatf("%0d images complete, the case expects %0d", images_done, meta_images));
    for (int s = 0; s < meta_segments && s < 8; s++) begin
      if (seg_images[s] != meta_segment_images(s)) begin
        fail($sformatf("segment %0d completes %0d images, the case expects %0d", s, seg_images[s], meta_segment_images(s)));
      end
    end

    // Read every lag of the last image
    last = meta_images - 1;
    if (last >= 0) begin
      w = new_window();
      for (int lag = 0; lag < 1024; lag++) queue_read(last, done_sel[last], lag, 1'b1, w);
      wait_window(w, 2000000.0, "full read of the last image");
      note($sformatf("image %0d: all 1024 lags read in %0d cycles", last, win_last_cycle[w] - win_first_cycle[w] + 1));
    end
    if (mismatches > 0) fail($sformatf("%0d mismatches, first %s", mismatches, first_mismatch));

    // Compare the final registers
    reg_expect(ADDR_PEAK_LAG, 32'h3FF, meta_mem[4], "PEAK_LAG");
    reg_expect(ADDR_PEAK_MAG, 32'h1FFFF, meta_mem[5], "PEAK_MAG");
    reg_expect(ADDR_LOOP_PHASE, 32'hFFFF, meta_mem[6], "LOOP_PHASE");
    reg_expect(ADDR_LOOP_FREQ, 32'hFFFF, meta_mem[7], "LOOP_FREQ");
    reg_expect(ADDR_STATUS, STATUS_COMPARED, meta_mem[8], "STATUS");
    check_fifo("FIFO at the end of the run");
    if (hold_running) begin
      for (int row = 0; row < 8; row++) reg_read(ADDR_CODE0 + 8'(row), rdata);
    end
    if (hold_checks == 0) fail("code hold: no code register was read while the block ran");
    note($sformatf("code hold: %0d reads of the code registers while running returned the code held at the START", hold_checks));
    reg_read(ADDR_FIFO, rdata);
    note($sformatf("final registers match: PEAK_LAG %0d, PEAK_MAG %0d, LOOP_PHASE 0x%04x, LOOP_FREQ 0x%04x, STATUS bits 0x%03x; FIFO 0x%04x",
                   meta_mem[4], meta_mem[5], meta_mem[6], meta_mem[7], meta_mem[8] & STATUS_COMPARED, rdata[15:0]));
    note($sformatf("%0d requests (%0d cleared by core resets), %0d responses, %0d request stalls, %0d register accesses, %0d core and %0d register port resets",
                   requests_accepted, requests_flushed, responses_taken, request_stalls, reg_access_count, core_resets, reg_resets));
    note($sformatf("%0d FIFO reads matched the words dropped at full and offered during core resets", fifo_checks));
    if (requests_accepted - requests_flushed != responses_taken) fail("requests and responses differ in number");
    if (is_test("backpressure") && request_stalls == 0) fail("backpressure never filled the request queue");
    if (is_test("loop") && slip_polls == 0) fail("no STATUS read checked LOOP_SLIP with the path at the wrap");
`ifdef CIR_TB_WHITE_BOX
    note($sformatf("white box: %0d pauses, %0d tracked words that update the loop, %0d of them in the four reads after another",
                   pauses_seen, detects_seen, detects_in_window));
`endif
    if (is_test("hold_overrun")) begin
      if (held_checks == 0) fail("no STATUS read checked the held images");
      note($sformatf("hold_overrun: %0d STATUS reads matched the held images and the last half", held_checks));
    end

    // Report throughput over whole matched images
    if (is_test("workload")) begin
      matched = 0;
      samples = 0.0;
      for (int i = 0; i < meta_images; i++) begin
        if (image_checked[i] > 0) begin
          symbols = seg_symbols[done_segment[i]];
          last_time = done_last_word[i];
          if (matched == 0) first_time = done_last_word[i] - real'(symbols * 127 - 1) * ADC_PERIOD_NS;
          samples += real'(LAGS * symbols);
          matched++;
        end
      end
      if (matched == 0) fail("no image matched");
      $display("FIGURE msps %0.2f", samples / (last_time - first_time + ADC_PERIOD_NS) * 1000.0);
      if (full_windows == 0) fail("no 64-lag window was timed");
      $display("FIGURE window_cycles %0d", worst_window);
      note($sformatf("%0d matched images, %0d timed windows", matched, full_windows));
    end
  endtask

  // Watchdog
  task automatic watchdog();
    real limit;
    limit = real'(stim_lines) * ADC_PERIOD_NS * 3.0 + 3000000.0;
    #(limit);
    fail($sformatf("watchdog after %0.0f us at stimulus line %0d, %0d images", limit / 1000.0, stim_line, images_done));
  endtask

  // White-box check of the read pause
  // This is the bench's only look inside the block. The sign-off bench must not reach inside the
  // design, so the check is compiled only with CIR_TB_WHITE_BOX defined. With a word in the FIFO,
  // a cycle without a read is a pause. A pause lasts at most two cycles, the word read after it
  // must be a tracked word that updates the loop, and no pause falls in the four reads after
  // such a word. A tracked word outside those four reads must follow a full pause.
`ifdef CIR_TB_WHITE_BOX
  int     pause_cycles = 0;
  bit     paused_read = 0;
  bit     read_in_window = 0;
  bit     read_after_full_pause = 0;
  longint pauses_seen = 0;
  longint detects_seen = 0;
  longint detects_in_window = 0;

  always @(negedge core_clk) begin : pause_rule
    if (!dut.u_control.rst_n || !setup_done) begin
      pause_cycles = 0;
      paused_read = 1'b0;
      read_in_window = 1'b0;
      read_after_full_pause = 1'b0;
    end else begin
      // Judge the word read in the last cycle, now in S0
      if (dut.u_control.rd_valid) begin
        if (paused_read) begin
          assert (dut.u_control.word_detect)
            else fail("white box: a pause precedes a word that does not update the loop");
        end
        if (dut.u_control.word_detect) begin
          detects_seen++;
          if (read_in_window) detects_in_window++;
          else begin
            assert (read_after_full_pause)
              else fail("white box: a tracked word that updates the loop is read without a two-cycle pause before it");
          end
        end
        paused_read = 1'b0;
      end

      // Follow the read enable in this cycle
      if (!dut.u_control.rd_empty && !dut.u_control.rd_en) begin
        assert (!dut.u_control.word_detect && dut.u_control.slip_left == 3'd0)
          else fail("white box: a pause falls in the four reads after a tracked word that updates the loop");
        pause_cycles++;
        assert (pause_cycles <= 2) else fail($sformatf("white box: a pause of %0d cycles", pause_cycles));
      end else if (dut.u_control.rd_en) begin
        paused_read = pause_cycles > 0;
        read_after_full_pause = pause_cycles == 2;
        read_in_window = dut.u_control.word_detect || dut.u_control.slip_left != 3'd0;
        if (pause_cycles > 0) pauses_seen++;
        pause_cycles = 0;
      end
    end
  end
`endif

  // Main sequence
  initial begin : main
    int seed;
    finished = 1'b0;
    core_cycle = 0;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("period_ns=%f", normal_core_ns)) normal_core_ns = 7.2859;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 17;
      for (int i = 0; i < test_name.len(); i++) seed = seed * 31 + int'(test_name[i]);
    end
    rng_state = {32'h9E37_79B9, 32'(seed)} ^ 64'h5DEE_CE66_D1CE_4E5B;
    void'(rand32());
    if (!$value$plusargs("slow_ns=%f", slow_core_ns)) slow_core_ns = SLOW_CORE_NS;
    core_period_ns = is_test("overflow") ? START_CORE_NS : normal_core_ns;
    core_phase_ns = rand_real(0.0, core_period_ns);
    adc_phase_ns = rand_real(0.0, ADC_PERIOD_NS);
    reg_phase_ns = rand_real(0.0, REG_PERIOD_NS);
    $display("cir_tb: test %s, seed %0d, core_clk %0.4f ns, phases %0.3f / %0.3f / %0.3f ns",
             test_name, seed, core_period_ns, core_phase_ns, adc_phase_ns, reg_phase_ns);
    if ($test$plusargs("verilator+rand+reset+2")) note("random start: every register and memory holds a random value until reset acts");
    for (int i = 0; i < MAX_IMAGES; i++) image_checked[i] = 0;
    for (int i = 0; i < MAX_SEGMENTS; i++) seg_images[i] = 0;
    load_case();
    check_case_subject();

    // Choose the readout pattern of the run
    random_ready = is_test("gaps") || is_test("loop") || is_test("saturation") || is_test("hold_overrun");
    long_stalls = is_test("backpressure");
    ready_level = 1'b1;
    held_reads_on = is_test("hold_overrun");

    fork
      run_core_clock();
      run_adc_clock();
      run_reg_clock();
      watchdog();
    join_none
    power_up();
    if (rd_img_sel !== 1'b0) fail("rd_img_sel high after the power-up reset");
    setup_done = 1'b1;

    fork
      run_stimulus();
      handle_images();
      read_held_images();
    join_none
    reg_expect(ADDR_STATUS, 32'hFFFF_FFFF, 32'h0, "STATUS after the power-up reset");
    check_fifo("FIFO after power-up");
    note("power-up: no rd_rsp_valid, rd_img_done or cfg_ack before a request, rd_img_sel and STATUS 0");
    if (is_test("regs")) begin
      scan_mode_resets();
      register_tests_from_reset();
      held_access_tests();
    end
    apply_segment_regs(0);
    config_ready = 1'b1;
    fork
      run_disturbances();
    join_none
    if (is_test("overflow")) fork poll_overflow(); slow_core_clock(); join_none
    if (is_test("hold_overrun")) fork poll_held_status(); join_none
    if (is_test("loop")) fork poll_loop_slip(); join_none
    reg_tests_busy = is_test("code_write") || is_test("regs");
    if (is_test("code_write")) begin
      wait (images_done >= 1 || marks_seen > 0 || stim_done);
      if (images_done == 0) fail("no image in segment 0 to run the refused writes against");
      refused_writes();
    end
    if (is_test("regs")) register_tests_running();
    reg_tests_busy = 1'b0;

    // Drain the stream
    wait (stim_done);
    note($sformatf("stimulus finished after %0d lines, %0d images", stim_line, images_done));
    held_reads_on = 1'b0;
    #(3000.0);
    wait_handler_idle(500000.0);
    wait_readout_idle(500000.0, "reads at the end of the stream");
    final_checks();
    if (!finished) begin
      finished = 1'b1;
      $display("%s: %0d images, %0d responses checked against the model", test_name, images_done, responses_taken);
      $display("BENCH PASS");
      $finish;
    end
  end

endmodule
