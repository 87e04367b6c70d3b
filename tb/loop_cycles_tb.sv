// Carrier loop latency bench
`timescale 1ns/1ps

module loop_cycles_tb;

  localparam real CORE_PERIOD_NS = 7.2859;
  localparam real ADC_PERIOD_NS = 8.0128;
  localparam real REG_PERIOD_NS = 26.0416;

  localparam logic [7:0] ADDR_CTRL = 8'h01;
  localparam logic [7:0] ADDR_SYMBOLS = 8'h03;
  localparam logic [7:0] ADDR_LOOP = 8'h04;
  localparam logic [7:0] ADDR_TRACK = 8'h05;
  localparam logic [7:0] ADDR_LOOP_FREQ = 8'h0A;
  localparam logic [7:0] ADDR_CODE0 = 8'h10;

  // Tracked lag 331 is row 41 of lane 3; the hierarchical names below follow the lane
  localparam int TRACK_LAG = 331;
  localparam logic [6:0] TRACK_ROW = 7'(TRACK_LAG / 8);

  // The symbol of the image whose tracked word is forced; symbols 2 and 3 detect a zero error first
  localparam int FORCE_SYMBOL = 4;
  localparam int REQUIRED_CYCLES = 6;

  logic core_clk = 1'b0;
  logic adc_clk = 1'b0;
  logic reg_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic adc_rst_n = 1'b0;
  logic reg_rst_n = 1'b0;

  logic [15:0] smp_data = 16'h0000;
  logic        smp_valid = 1'b0;
  logic        cfg_req = 1'b0;
  logic        cfg_we = 1'b0;
  logic [7:0]  cfg_addr = 8'h00;
  logic [31:0] cfg_wdata = 32'h0;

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
    .rd_req_valid   (1'b0),
    .rd_req_ready   (rd_req_ready),
    .rd_req_addr    (11'd0),
    .rd_rsp_valid   (rd_rsp_valid),
    .rd_rsp_ready   (1'b1),
    .rd_rsp_data    (rd_rsp_data),
    .rd_img_done    (rd_img_done),
    .rd_img_sel     (rd_img_sel),
    .rd_img_release (1'b0),
    .cfg_req        (cfg_req),
    .cfg_we         (cfg_we),
    .cfg_addr       (cfg_addr),
    .cfg_wdata      (cfg_wdata),
    .cfg_ack        (cfg_ack),
    .cfg_rdata      (cfg_rdata),
    .scan_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        (8'h00),
    .scan_out       (scan_out)
  );

  // Probes: the tracked lane's correlator output and bank address, and every distribution register
  wire       tracked_read = dut.\g_lane[3].u_lane .read_en;
  wire [7:0] tracked_address = dut.\g_lane[3].u_lane .read_addr;
  wire [7:0][3:0] dist_cos = {dut.\g_lane[7].u_lane .u_rotator.dist_cos, dut.\g_lane[6].u_lane .u_rotator.dist_cos,
                              dut.\g_lane[5].u_lane .u_rotator.dist_cos, dut.\g_lane[4].u_lane .u_rotator.dist_cos,
                              dut.\g_lane[3].u_lane .u_rotator.dist_cos, dut.\g_lane[2].u_lane .u_rotator.dist_cos,
                              dut.\g_lane[1].u_lane .u_rotator.dist_cos, dut.\g_lane[0].u_lane .u_rotator.dist_cos};
  wire [7:0][3:0] dist_sin = {dut.\g_lane[7].u_lane .u_rotator.dist_sin, dut.\g_lane[6].u_lane .u_rotator.dist_sin,
                              dut.\g_lane[5].u_lane .u_rotator.dist_sin, dut.\g_lane[4].u_lane .u_rotator.dist_sin,
                              dut.\g_lane[3].u_lane .u_rotator.dist_sin, dut.\g_lane[2].u_lane .u_rotator.dist_sin,
                              dut.\g_lane[1].u_lane .u_rotator.dist_sin, dut.\g_lane[0].u_lane .u_rotator.dist_sin};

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

  task automatic note(input string text);
    $display("[%9.3f us] %s", $realtime / 1000.0, text);
  endtask

  task automatic stop_fail(input string why);
    $display("[%9.3f us] LOOP FAIL %s", $realtime / 1000.0, why);
    $finish;
  endtask

  // Register port master
  task automatic reg_access(input bit write, input logic [7:0] addr, input logic [31:0] data, output logic [31:0] rdata);
    int waited;
    @(negedge reg_clk);
    cfg_we = write;
    cfg_addr = addr;
    cfg_wdata = data;
    cfg_req = 1'b1;
    waited = 0;
    do begin
      @(negedge reg_clk);
      if (++waited > 200) stop_fail($sformatf("no cfg_ack for address 0x%02h", addr));
    end while (cfg_ack !== 1'b1);
    rdata = cfg_rdata;
    cfg_req = 1'b0;
    do @(negedge reg_clk); while (cfg_ack !== 1'b0);
  endtask

  task automatic reg_write(input logic [7:0] addr, input logic [31:0] data);
    logic [31:0] unused;
    reg_access(1'b1, addr, data, unused);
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

  // Stream one clean path at the tracked lag with equal I and Q
  // Equal I and Q keep every detected error at exactly zero until the forced word.
  bit streaming = 0;
  int word_count = 0;

  always @(negedge adc_clk) begin
    logic [15:0] word;
    int position;
    if (streaming) begin
      for (int j = 0; j < 8; j++) begin
        position = ((8 * word_count + j - TRACK_LAG + 1016 * 64) / 8) % 127;
        word[2 * j] = chip_sign[position];
        word[2 * j + 1] = chip_sign[position];
      end
      smp_data = word;
      smp_valid = 1'b1;
      word_count++;
    end else begin
      smp_valid = 1'b0;
    end
  end

  // Count core_clk edges and watch the distribution registers
  int edge_count = 0;
  int force_edge = -1;
  int symbol_seen = -1;
  bit [7:0] changed;
  int change_edge [8];
  bit moved_early = 0;

  always @(posedge core_clk) edge_count++;

  // Sample between edges: a register seen here was loaded at the last rising edge
  always @(negedge core_clk) begin
    if (core_rst_n && tracked_read === 1'b1 && tracked_address[6:0] === TRACK_ROW) begin
      symbol_seen++;
      note($sformatf("tracked word of symbol %0d in the lane 3 correlator output at edge %0d", symbol_seen, edge_count));
      if (symbol_seen == FORCE_SYMBOL) begin
        force_edge = edge_count;

        // Force a correlator output at right angles to the reference for one cycle
        force dut.\g_lane[3].u_lane .u_sum_tree.sum_i = 8'sd0;
        force dut.\g_lane[3].u_lane .u_sum_tree.sum_q = 8'sd127;
        note($sformatf("forced (0, 127) into the tracked correlator output loaded at edge %0d", force_edge));
        @(negedge core_clk);
        release dut.\g_lane[3].u_lane .u_sum_tree.sum_i;
        release dut.\g_lane[3].u_lane .u_sum_tree.sum_q;
      end
    end
  end

  always @(negedge core_clk) begin
    if (core_rst_n && streaming) begin
      for (int lane = 0; lane < 8; lane++) begin
        if (!changed[lane] && (dist_cos[lane] !== 4'sd7 || dist_sin[lane] !== 4'sd0)) begin
          if (force_edge < 0) moved_early = 1'b1;
          changed[lane] = 1'b1;
          change_edge[lane] = edge_count;
          note($sformatf("lane %0d distribution register loads (%0d, %0d) at edge %0d", lane,
                         $signed(dist_cos[lane]), $signed(dist_sin[lane]), edge_count));
        end
      end
    end
  end

  // Main sequence
  initial begin
    logic [31:0] freq;
    int cycles;
    make_code();
    changed = '0;
    fork
      begin #(32.05); adc_rst_n = 1'b1; end
      begin #(104.2); core_rst_n = 1'b1; end
      begin #(105.1); reg_rst_n = 1'b1; end
    join
    repeat (4) @(negedge reg_clk);
    note("resets released");

    // Load the code, 8 symbols per image, KP = KI = 0, the loop on and lag 331 tracked
    for (int row = 0; row < 8; row++) begin
      logic [31:0] value;
      value = 32'h0;
      for (int k = 0; k < 16; k++) begin
        if (16 * row + k < 127) begin
          value[2 * k] = 1'b1;
          value[2 * k + 1] = chip_sign[16 * row + k];
        end
      end
      reg_write(ADDR_CODE0 + 8'(row), value);
    end
    reg_write(ADDR_SYMBOLS, 32'd7);
    reg_write(ADDR_LOOP, 32'h100);
    reg_write(ADDR_TRACK, (32'h1 << 16) | 32'(TRACK_LAG));
    reg_write(ADDR_CTRL, 32'h1);
    note($sformatf("started: loop on with KP = KI = 0, lag %0d tracked; streaming at the full input rate", TRACK_LAG));
    streaming = 1'b1;

    // Wait for the forced word and the cycles after it
    wait (force_edge >= 0);
    repeat (20) @(negedge core_clk);
    streaming = 1'b0;

    if (moved_early) stop_fail("a distribution register moved before the forced word, so the count is void");
    if (changed != 8'hFF) stop_fail($sformatf("distribution registers of lanes %b never loaded a new phasor", ~changed));
    cycles = change_edge[0] - force_edge;
    for (int lane = 1; lane < 8; lane++) begin
      if (change_edge[lane] != change_edge[0]) stop_fail($sformatf("lane %0d loads its phasor at edge %0d, lane 0 at edge %0d",
                                                                   lane, change_edge[lane], change_edge[0]));
    end
    reg_access(1'b0, ADDR_LOOP_FREQ, 32'h0, freq);
    note($sformatf("LOOP_FREQ reads 0x%04h after the forced detection", freq[15:0]));
    $display("LOOP_CYCLES %0d", cycles);
    if (cycles != REQUIRED_CYCLES) stop_fail($sformatf("correlator output to distribution registers takes %0d cycles, not %0d",
                                                       cycles, REQUIRED_CYCLES));
    $display("LOOP PASS");
    $finish;
  end

  initial begin
    #(30000.0);
    stop_fail("watchdog after 30 us");
  end

endmodule
