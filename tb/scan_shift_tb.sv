// Scan shift bench
`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int MARGIN = 64;
  localparam int RESET_CYCLES = 4;
  localparam realtime HALF_PERIOD = 25.0;

  logic              tester_clk;
  logic              rst_n;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;

  int          length [CHAINS];
  int          inverted [CHAINS];
  logic [31:0] lfsr [CHAINS];
  logic        history [CHAINS][$];
  int          checked [CHAINS];
  int          mismatches [CHAINS];
  int          longest;
  int          total;
  int          seed;
  int          failures;

  // Drive every clock from the tester clock, in phase
  cir dut (
    .core_clk       (tester_clk),
    .core_rst_n     (rst_n),
    .adc_clk        (tester_clk),
    .adc_rst_n      (rst_n),
    .reg_clk        (tester_clk),
    .reg_rst_n      (rst_n),
    .smp_data       (16'd0),
    .smp_valid      (1'b0),
    .rd_req_valid   (1'b0),
    .rd_req_ready   (),
    .rd_req_addr    (11'd0),
    .rd_rsp_valid   (),
    .rd_rsp_ready   (1'b0),
    .rd_rsp_data    (),
    .rd_img_done    (),
    .rd_img_sel     (),
    .rd_img_release (1'b0),
    .cfg_req        (1'b0),
    .cfg_we         (1'b0),
    .cfg_addr       (8'd0),
    .cfg_wdata      (32'd0),
    .cfg_ack        (),
    .cfg_rdata      (),
    .scan_mode      (1'b1),
    .scan_en        (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  initial begin
    tester_clk = 1'b0;
    forever #(HALF_PERIOD) tester_clk = ~tester_clk;
  end

  // Step a chain's pattern generator
  function automatic logic next_bit(int chain);
    logic out;
    out = lfsr[chain][0];
    lfsr[chain] = {1'b0, lfsr[chain][31:1]} ^ (out ? 32'hA3000000 : 32'h0);
    return out;
  endfunction

  // Read the chain lengths
  initial begin
    longest = 0;
    failures = 0;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain]) || length[chain] <= 0) begin
        $display("BENCH FAIL: no +length%0d", chain);
        $fatal(1, "missing chain length");
      end
      if (!$value$plusargs($sformatf("inverted%0d=%%d", chain), inverted[chain])) begin
        inverted[chain] = 0;
      end
      lfsr[chain] = 32'h1 + 32'h9E3779B9 * (seed * CHAINS + chain + 1);
      checked[chain] = 0;
      mismatches[chain] = 0;
      if (length[chain] > longest) begin
        longest = length[chain];
      end
    end
    // Shift a pattern of the longest chain's length plus a margin, and clock it all out
    total = 2 * longest + MARGIN;
    $display("shifting %0d bits through %0d chains of up to %0d flops", total, CHAINS, longest);
  end

  // Hold the resets for a few cycles, then shift from mid-cycle
  initial begin
    rst_n = 1'b0;
    scan_in = '0;
    #1;
    repeat (RESET_CYCLES) @(negedge tester_clk);
    rst_n = 1'b1;
    for (int cycle = 0; cycle <= total; cycle++) begin
      @(negedge tester_clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= length[chain]) begin
          if (scan_out[chain] !== (history[chain][cycle - length[chain]] ^ inverted[chain][0])) begin
            if (mismatches[chain] < 5) begin
              $display("chain %0d: cycle %0d, scan_out %b, expected bit %0d = %b", chain, cycle,
                       scan_out[chain], cycle - length[chain], history[chain][cycle - length[chain]]);
            end
            mismatches[chain]++;
          end
          checked[chain]++;
        end
        if (cycle < total) begin
          scan_in[chain] = next_bit(chain);
          history[chain].push_back(scan_in[chain]);
        end
      end
      if (cycle % 256 == 0) begin
        $display("cycle %0d of %0d", cycle, total);
      end
    end

    // Report each chain
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d: length %0d, %0d bits checked, %0d mismatches", chain, length[chain],
               checked[chain], mismatches[chain]);
      if (mismatches[chain] != 0 || checked[chain] < longest + MARGIN) begin
        failures++;
      end
    end
    if (failures != 0) begin
      $display("BENCH FAIL: %0d of %0d chains shifted wrongly", failures, CHAINS);
      $fatal(1, "scan shift failed");
    end
    $display("BENCH PASS: %0d chains shifted %0d bits each", CHAINS, total);
    $finish;
  end

  // Stop a run that hangs
  initial begin
    #(2.0 * HALF_PERIOD * 100000);
    $display("BENCH FAIL: watchdog");
    $fatal(1, "watchdog");
  end

endmodule
