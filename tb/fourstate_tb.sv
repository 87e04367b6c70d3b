// Four-state reset bench
`timescale 1ns/1ps

module fourstate_tb;

  localparam real CORE_PERIOD_NS = 7.2859;
  localparam real ADC_PERIOD_NS = 8.0128;
  localparam real REG_PERIOD_NS = 26.0416;
  localparam real CORE_RESET_MIN_NS = 104.2;
  localparam real ADC_RESET_MIN_NS = 32.05;
  localparam real REG_RESET_MIN_NS = 104.2;

  localparam logic [7:0] ADDR_ID = 8'h00;
  localparam logic [7:0] ADDR_CTRL = 8'h01;
  localparam logic [7:0] ADDR_STATUS = 8'h02;
  localparam logic [7:0] ADDR_SYMBOLS = 8'h03;
  localparam logic [7:0] ADDR_LOOP = 8'h04;
  localparam logic [7:0] ADDR_TRACK = 8'h05;
  localparam logic [7:0] ADDR_FIFO = 8'h06;
  localparam logic [7:0] ADDR_PEAK_LAG = 8'h07;
  localparam logic [7:0] ADDR_PEAK_MAG = 8'h08;
  localparam logic [7:0] ADDR_LOOP_PHASE = 8'h09;
  localparam logic [7:0] ADDR_LOOP_FREQ = 8'h0A;
  localparam logic [7:0] ADDR_CODE0 = 8'h10;
  localparam logic [31:0] ID_VALUE = 32'h4349_5201;

  // One path whose carrier turns once in 4096 words
  localparam int PATH_LAG = 165;
  localparam logic [15:0] CARRIER_STEP = 16'd16;

  // Clocks and resets, driven from time zero
  logic core_clk = 1'b0;
  logic adc_clk = 1'b0;
  logic reg_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic adc_rst_n = 1'b0;
  logic reg_rst_n = 1'b0;

  // Every other input, driven from time zero
  logic [15:0] smp_data = 16'h0000;
  logic        smp_valid = 1'b0;
  logic        rd_req_valid = 1'b0;
  logic [10:0] rd_req_addr = 11'd0;
  logic        rd_rsp_ready = 1'b1;
  logic        rd_img_release = 1'b0;
  logic        cfg_req = 1'b0;
  logic        cfg_we = 1'b0;
  logic [7:0]  cfg_addr = 8'h00;
  logic [31:0] cfg_wdata = 32'h0;
  logic        scan_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [7:0]  scan_in = 8'h00;

  wire        rd_req_ready;
  wire        rd_rsp_valid;
  wire [31:0] rd_rsp_data;
  wire        rd_img_done;
  wire        rd_img_sel;
  wire        cfg_ack;
  wire [31:0] cfg_rdata;
  wire [7:0]  scan_out;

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
    .cfg_we         (cfg_we),
    .cfg_addr       (cfg_addr),
    .cfg_wdata      (cfg_wdata),
    .cfg_ack        (cfg_ack),
    .cfg_rdata      (cfg_rdata),
    .scan_mode      (scan_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // Run the three clocks at unrelated phases
  initial begin
    #(1.9);
    forever #(CORE_PERIOD_NS / 2.0) core_clk = ~core_clk;
  end

  initial begin
    #(0.7);
    forever #(ADC_PERIOD_NS / 2.0) adc_clk = ~adc_clk;
  end

  initial begin
    #(5.3);
    forever #(REG_PERIOD_NS / 2.0) reg_clk = ~reg_clk;
  end

  // Report and stop
  int  errors = 0;
  bit  finished = 0;

  task automatic fail(input string why);
    $display("[%9.3f us] FOURSTATE FAIL %s", $realtime / 1000.0, why);
    errors++;
    if (errors >= 10) begin
      $display("FOURSTATE FAIL after %0d errors", errors);
      $finish;
    end
  endtask

  task automatic note(input string text);
    $display("[%9.3f us] %s", $realtime / 1000.0, text);
  endtask

  // Check control outputs in the middle of every cycle once the reset of their domain is first released
  // rd_rsp_data and cfg_rdata are data qualified by rd_rsp_valid and cfg_ack, so they are checked
  // only while qualified.
  bit core_checking = 0;
  bit reg_checking = 0;
  int core_samples = 0;
  int reg_samples = 0;
  bit check_response_data = 0;

  always @(negedge core_clk) begin
    if (core_checking) begin
      core_samples++;
      if ((^{rd_req_ready, rd_rsp_valid, rd_img_done, rd_img_sel}) === 1'bx) begin
        fail($sformatf("core_clk outputs unknown: rd_req_ready %b rd_rsp_valid %b rd_img_done %b rd_img_sel %b",
                       rd_req_ready, rd_rsp_valid, rd_img_done, rd_img_sel));
      end
      if ((^scan_out) === 1'bx) fail($sformatf("scan_out unknown: %b", scan_out));
      if (check_response_data && rd_rsp_valid === 1'b1 && (^rd_rsp_data) === 1'bx) begin
        fail($sformatf("rd_rsp_data unknown while rd_rsp_valid is high: %h", rd_rsp_data));
      end
    end
  end

  always @(negedge reg_clk) begin
    if (reg_checking) begin
      reg_samples++;
      if ((^cfg_ack) === 1'bx) fail($sformatf("cfg_ack unknown: %b", cfg_ack));
      if (cfg_ack === 1'b1 && (^cfg_rdata) === 1'bx) fail($sformatf("cfg_rdata unknown while cfg_ack is high: %h", cfg_rdata));
    end
  end

  always @(posedge core_rst_n) if (!core_checking) begin
    core_checking = 1'b1;
    note("core_rst_n released: checking rd_req_ready, rd_rsp_valid, rd_img_done, rd_img_sel and scan_out in every core_clk cycle");
  end

  always @(posedge reg_rst_n) if (!reg_checking) begin
    reg_checking = 1'b1;
    note("reg_rst_n released: checking cfg_ack in every reg_clk cycle");
  end

  // Register port master
  bit reg_busy = 0;

  task automatic reg_access(input bit write, input logic [7:0] addr, input logic [31:0] data, output logic [31:0] rdata);
    int waited;
    while (reg_busy) @(negedge reg_clk);
    reg_busy = 1'b1;
    @(negedge reg_clk);
    cfg_we = write;
    cfg_addr = addr;
    cfg_wdata = data;
    cfg_req = 1'b1;
    waited = 0;
    do begin
      @(negedge reg_clk);
      waited++;
      if (waited > 200) begin
        fail($sformatf("no cfg_ack for address 0x%02h", addr));
        $finish;
      end
    end while (cfg_ack !== 1'b1);
    rdata = cfg_rdata;
    cfg_req = 1'b0;
    waited = 0;
    do begin
      @(negedge reg_clk);
      waited++;
      if (waited > 200) begin
        fail($sformatf("cfg_ack stays high after address 0x%02h", addr));
        $finish;
      end
    end while (cfg_ack !== 1'b0);
    reg_busy = 1'b0;
  endtask

  task automatic reg_write(input logic [7:0] addr, input logic [31:0] data);
    logic [31:0] unused;
    reg_access(1'b1, addr, data, unused);
  endtask

  task automatic reg_read_known(input logic [7:0] addr, input string name);
    logic [31:0] rdata;
    reg_access(1'b0, addr, 32'h0, rdata);
    if ((^rdata) === 1'bx) fail($sformatf("%s reads %h", name, rdata));
    else note($sformatf("%s reads 0x%08h", name, rdata));
  endtask

  // Code: a 127-chip m-sequence, every position nonzero
  logic [126:0] chip_sign;

  task automatic make_code();
    logic [6:0] state;
    state = 7'h5B;
    for (int p = 0; p < 127; p++) begin
      chip_sign[p] = state[0];
      state = {state[5:0], state[6] ^ state[5]};
    end
  endtask

  task automatic configure(input logic [9:0] symbols_m1);
    logic [31:0] value;
    for (int row = 0; row < 8; row++) begin
      value = 32'h0;
      for (int k = 0; k < 16; k++) begin
        if (16 * row + k < 127) begin
          value[2 * k] = 1'b1;
          value[2 * k + 1] = chip_sign[16 * row + k];
        end
      end
      reg_write(ADDR_CODE0 + 8'(row), value);
    end
    reg_write(ADDR_SYMBOLS, 32'(symbols_m1));
    reg_write(ADDR_LOOP, (32'h1 << 8) | (32'h5 << 4) | 32'h2);
    reg_write(ADDR_TRACK, 32'h0);
    reg_write(ADDR_CTRL, 32'h1);
  endtask

  // Sample stream of the path
  bit streaming = 0;
  int word_count = 0;
  logic [15:0] carrier = 16'h2000;

  function automatic logic chip_at(int sample, int lag);
    int position;
    position = ((sample - lag + 1016 * 64) / 8) % 127;
    return chip_sign[position];
  endfunction

  always @(negedge adc_clk) begin
    logic [15:0] word;
    if (streaming) begin
      for (int j = 0; j < 8; j++) begin
        word[2 * j] = chip_at(8 * word_count + j, PATH_LAG) ^ (carrier[15] ^ carrier[14]);
        word[2 * j + 1] = chip_at(8 * word_count + j, PATH_LAG) ^ carrier[15];
      end
      smp_data = word;
      smp_valid = 1'b1;
      word_count++;
      carrier = carrier + CARRIER_STEP;
    end else begin
      smp_valid = 1'b0;
    end
  end

  // Readout master
  int images_done = 0;
  bit last_sel = 0;

  always @(negedge core_clk) begin
    if (rd_img_done === 1'b1) begin
      images_done++;
      last_sel = rd_img_sel;
      note($sformatf("image %0d done in half %0d", images_done, rd_img_sel));
    end
  end

  int responses = 0;
  int response_stall = 0;

  // Drive rd_rsp_ready in a fixed pattern; the next rising edge takes a response if both are high now
  always @(negedge core_clk) begin
    response_stall = (response_stall + 7) % 11;
    rd_rsp_ready = (response_stall > 3);
    if (rd_rsp_valid === 1'b1 && rd_rsp_ready) responses++;
  end

  task automatic read_window(input bit half, input int first, input int count);
    int issued;
    int start;
    int waited;
    start = responses;
    issued = 0;
    // Present a request at a falling edge; the next rising edge takes it if rd_req_ready is high now
    while (issued < count) begin
      @(negedge core_clk);
      rd_req_valid = 1'b1;
      rd_req_addr = {half, 10'(first + issued)};
      if (rd_req_ready === 1'b1) issued++;
    end
    @(negedge core_clk);
    rd_req_valid = 1'b0;
    waited = 0;
    while (responses - start < count) begin
      @(negedge core_clk);
      waited++;
      if (waited > 5000) begin
        fail($sformatf("%0d of %0d responses after 5000 cycles", responses - start, count));
        $finish;
      end
    end
    note($sformatf("read lags %0d to %0d of half %0d: %0d responses", first, first + count - 1, half, count));
  endtask

  task automatic release_image();
    @(negedge core_clk);
    rd_img_release = 1'b1;
    @(negedge core_clk);
    rd_img_release = 1'b0;
  endtask

  task automatic wait_image(input real timeout_ns);
    real start;
    int count;
    start = $realtime;
    count = images_done + 1;
    while (images_done < count) begin
      @(negedge core_clk);
      if ($realtime - start > timeout_ns) begin
        fail($sformatf("image %0d not done after %0.0f ns", count, timeout_ns));
        $finish;
      end
    end
  endtask

  task automatic read_registers();
    reg_read_known(ADDR_ID, "ID");
    reg_read_known(ADDR_STATUS, "STATUS");
    reg_read_known(ADDR_FIFO, "FIFO");
    reg_read_known(ADDR_PEAK_LAG, "PEAK_LAG");
    reg_read_known(ADDR_PEAK_MAG, "PEAK_MAG");
    reg_read_known(ADDR_LOOP_PHASE, "LOOP_PHASE");
    reg_read_known(ADDR_LOOP_FREQ, "LOOP_FREQ");
  endtask

  // Main sequence
  bit half;

  initial begin
    make_code();
    note("power-up: all inputs driven, every register unknown, all three resets low");

    // Release each power-up reset at its minimum length
    fork
      begin #(ADC_RESET_MIN_NS); adc_rst_n = 1'b1; end
      begin #(CORE_RESET_MIN_NS); core_rst_n = 1'b1; end
      begin #(REG_RESET_MIN_NS + 0.9); reg_rst_n = 1'b1; end
    join
    note("power-up resets released at their minimum lengths (adc 32.05 ns, core 104.2 ns, reg 104.2 ns)");
    repeat (4) @(negedge reg_clk);

    // Accumulate the first image from unwritten banks with the loop on
    reg_read_known(ADDR_ID, "ID");
    configure(10'd2);
    note("configured: 3 symbols per image, loop on, START written");
    streaming = 1'b1;
    wait_image(10000.0);
    half = last_sel;
    check_response_data = 1'b1;
    read_window(half, 140, 48);
    read_window(half, 1012, 12);
    release_image();
    read_registers();
    wait_image(5000.0);
    release_image();
    read_registers();

    // Reset the sample side alone in mid-stream
    @(negedge adc_clk);
    adc_rst_n = 1'b0;
    #(ADC_RESET_MIN_NS);
    adc_rst_n = 1'b1;
    note("adc_rst_n pulsed for 32.05 ns in mid-stream");
    repeat (20) @(negedge core_clk);

    // Reset the register port alone with a read in flight
    fork
      reg_read_known(ADDR_LOOP_FREQ, "LOOP_FREQ across a reg_rst_n pulse");
      begin
        repeat (2) @(negedge reg_clk);
        reg_rst_n = 1'b0;
        #(REG_RESET_MIN_NS);
        reg_rst_n = 1'b1;
        note("reg_rst_n pulsed for 104.2 ns with a register read in flight");
      end
    join

    // Reset the core alone with reads queued
    check_response_data = 1'b0;
    fork
      begin
        @(negedge core_clk);
        rd_req_valid = 1'b1;
        rd_req_addr = 11'd300;
        repeat (6) @(negedge core_clk);
        rd_req_valid = 1'b0;
      end
      begin
        repeat (3) @(negedge core_clk);
        #(1.0);
        core_rst_n = 1'b0;
        #(CORE_RESET_MIN_NS);
        core_rst_n = 1'b1;
        note("core_rst_n pulsed for 104.2 ns with reads queued");
      end
    join
    repeat (8) @(negedge reg_clk);

    // Run once more from the core reset, after which the banks hold old images
    configure(10'd1);
    note("configured again after the core reset: 2 symbols per image");
    wait_image(8000.0);
    half = last_sel;
    check_response_data = 1'b1;
    read_window(half, 600, 16);
    release_image();
    read_registers();
    streaming = 1'b0;
    repeat (20) @(negedge core_clk);

    note($sformatf("%0d core_clk and %0d reg_clk cycles checked, %0d words streamed, %0d images, %0d responses",
                   core_samples, reg_samples, word_count, images_done, responses));
    if (core_samples == 0 || reg_samples == 0) fail("no cycle was checked");
    if (errors == 0) $display("FOURSTATE PASS");
    else $display("FOURSTATE FAIL with %0d errors", errors);
    $finish;
  end

  // Watchdog
  initial begin
    #(40000.0);
    fail("watchdog after 40 us");
    $finish;
  end

endmodule
