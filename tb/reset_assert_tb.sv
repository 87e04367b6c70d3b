// Sample-side reset assertion bench
`timescale 1ns/1ps

module reset_assert_tb;

  localparam real CORE_PERIOD_NS = 7.2859;
  localparam real ADC_PERIOD_NS = 8.0128;
  localparam real ADC_INPUT_DELAY_NS = 3.606;
  localparam real CORE_RESET_MIN_NS = 104.2;
  localparam real ADC_RESET_MIN_NS = 32.05;

  // A port change this close to an edge may be taken at that edge or the next
  localparam real SYNC_WINDOW_NS = 1.0;

  localparam int MAX_WORDS = 1 << 18;
  localparam int MAX_ZONES = 8192;

  // Ports of the sample side
  logic        core_clk = 1'b0;
  logic        adc_clk = 1'b0;
  logic        core_rst_n = 1'b0;
  logic        adc_rst_n = 1'b0;
  logic        scan_mode = 1'b0;
  logic [15:0] smp_data = 16'h0000;
  logic        smp_valid = 1'b1;
  logic        read_pause = 1'b0;

  wire         rd_en;
  wire         rd_empty;
  wire         rd_valid;
  wire [15:0]  rd_word;
  wire         rd_gap;
  wire         rd_head_gap;
  wire [7:0]   overflow_count;
  wire [7:0]   dropped_count;

  cir_sample_side dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .adc_clk        (adc_clk),
    .adc_rst_n      (adc_rst_n),
    .smp_data       (smp_data),
    .smp_valid      (smp_valid),
    .scan_mode      (scan_mode),
    .rd_en          (rd_en),
    .rd_empty       (rd_empty),
    .rd_valid       (rd_valid),
    .rd_word        (rd_word),
    .rd_gap         (rd_gap),
    .rd_head_gap    (rd_head_gap),
    .overflow_count (overflow_count),
    .dropped_count  (dropped_count)
  );

  // Read every word as it arrives, as the core does outside a pause
  assign rd_en = ~rd_empty & ~read_pause;

  // Probes and window checkers that the driver writes from the netlist
  `include "reset_assert_netlist.vh"

  // Load the cell delays
  string sdf_file;
  int    step_ps = 20;

  initial begin
    if (!$value$plusargs("sdf=%s", sdf_file)) begin
      $display("RESET_ASSERT FAIL no +sdf= file given");
      $finish;
    end
    void'($value$plusargs("step_ps=%d", step_ps));
    $sdf_annotate(sdf_file, dut);
  end

  // Run the two clocks at unrelated phases
  initial begin
    #(1.9);
    forever #(CORE_PERIOD_NS / 2.0) core_clk = ~core_clk;
  end

  initial begin
    #(0.7);
    forever #(ADC_PERIOD_NS / 2.0) adc_clk = ~adc_clk;
  end

  // Report
  int  print_limit = 40;
  int  errors = 0;
  int  violations = 0;
  int  sweep_violations = 0;
  bit  timing_checking = 0;

  task automatic fail(input string why);
    if (errors < print_limit) begin
      $display("[%9.3f us] RESET_ASSERT FAIL %s", $realtime / 1000.0, why);
      $fflush();
    end
    errors++;
  endtask

  task automatic note(input string text);
    $display("[%9.3f us] %s", $realtime / 1000.0, text);
    $fflush();
  endtask

  // Offer a new word in every adc_clk cycle, numbered in order
  int      offered = 0;
  realtime capture_at [0:MAX_WORDS-1];
  realtime adc_edge = 0.0;
  realtime adc_period = ADC_PERIOD_NS;

  always @(posedge adc_clk) begin
    if ($realtime > adc_edge && adc_edge > 0.0) adc_period = $realtime - adc_edge;
    adc_edge = $realtime;
    capture_at[offered % MAX_WORDS] = $realtime;
    #(ADC_INPUT_DELAY_NS);
    offered = offered + 1;
    smp_data = offered[15:0];
  end

  // Zones around each reset in which words may be lost, and within them the words that must not arrive
  realtime zone_start [0:MAX_ZONES-1];
  realtime zone_end [0:MAX_ZONES-1];
  realtime drop_start [0:MAX_ZONES-1];
  realtime drop_end [0:MAX_ZONES-1];
  int      zone_runs [0:MAX_ZONES-1];
  string   zone_name [0:MAX_ZONES-1];
  int      zones = 0;

  function automatic int zone_of(input real at);
    zone_of = -1;
    for (int z = zones - 1; z >= 0 && zone_of < 0; z--) begin
      if (at > zone_start[z] && at <= zone_end[z]) zone_of = z;
    end
  endfunction

  task automatic open_zone(input real start, input string name);
    zone_start[zones] = start;
    zone_end[zones] = 1.0e12;
    drop_start[zones] = 0.0;
    drop_end[zones] = 0.0;
    zone_runs[zones] = 0;
    zone_name[zones] = name;
    zones++;
  endtask

  task automatic close_zone(input real finish);
    zone_end[zones - 1] = finish;
  endtask

  function automatic int drop_zone_of(input real at);
    drop_zone_of = -1;
    for (int z = zones - 1; z >= 0 && drop_zone_of < 0; z--) begin
      if (at > drop_start[z] && at < drop_end[z]) drop_zone_of = z;
    end
  endfunction

  // Check every word that the read side delivers
  bit stream_checking = 0;
  int last_seq = -1;
  int delivered = 0;

  always @(posedge core_clk) begin
    if (stream_checking) begin
      if ((^{rd_valid, rd_empty}) === 1'bx) fail($sformatf("rd_valid %b rd_empty %b unknown", rd_valid, rd_empty));
      if ((^{overflow_count, dropped_count}) === 1'bx) begin
        fail($sformatf("counters unknown: overflow %b dropped %b", overflow_count, dropped_count));
      end
      if (rd_valid === 1'b1) begin
        if ((^{rd_word, rd_gap}) === 1'bx) fail($sformatf("word %h gap %b unknown", rd_word, rd_gap));
        else take_word(rd_word, rd_gap);
      end
    end
  end

  task automatic take_word(input logic [15:0] word, input logic gap);
    int seq;
    int z;
    bit skipped;
    seq = offered - int'(offered[15:0] - word);
    if (seq <= last_seq) begin
      fail($sformatf("word %0d delivered after word %0d: repeated, stale or out of order", seq, last_seq));
      return;
    end
    skipped = last_seq >= 0 && seq != last_seq + 1;

    // No word offered while adc_rst_n holds the sample side may arrive
    z = drop_zone_of(capture_at[seq % MAX_WORDS]);
    if (z >= 0) begin
      fail($sformatf("%s: word %0d, captured at %0.3f ns while the sample side was in reset, was delivered",
                     zone_name[z], seq, capture_at[seq % MAX_WORDS]));
    end

    // Every word lost must lie in one reset's zone
    if (skipped) begin
      z = zone_of(capture_at[(last_seq + 1) % MAX_WORDS]);
      if (z >= 0) zone_runs[z]++;
      for (int lost = last_seq + 1; lost < seq; lost++) begin
        if (zone_of(capture_at[lost % MAX_WORDS]) < 0) begin
          fail($sformatf("word %0d, captured at %0.3f ns, was lost outside every reset", lost,
                         capture_at[lost % MAX_WORDS]));
        end
      end
    end

    // Flag the first word after a loss, and only that one
    if (last_seq >= 0 && gap !== skipped) begin
      fail($sformatf("word %0d has gap flag %b after word %0d", seq, gap, last_seq));
    end
    last_seq = seq;
    delivered++;
  endtask

  // A core reset also discards the words that the read side has not yet taken
  function automatic real core_zone_start(input real core_fall);
    core_zone_start = core_fall - 6.0 * adc_period;
    if (last_seq >= 0 && last_seq + 1 < offered && capture_at[(last_seq + 1) % MAX_WORDS] <= core_zone_start) begin
      core_zone_start = capture_at[(last_seq + 1) % MAX_WORDS] - 0.001;
    end
  endfunction

  // Assert adc_rst_n a given time before the next adc_clk edge, for its minimum length
  // Call it at an adc_clk edge.
  realtime fall_at;
  realtime rise_at;

  task automatic adc_reset_before_next_edge(input real lead);
    realtime target;
    target = $realtime + adc_period;
    #(target - lead - $realtime);
    adc_rst_n = 1'b0;
    fall_at = $realtime;
    #(ADC_RESET_MIN_NS);
    adc_rst_n = 1'b1;
    rise_at = $realtime;
  endtask

  // Set the words of one adc_rst_n pulse: those captured up to the first edge after the fall
  // arrive, those from the next edge to the second edge after the rise are dropped
  task automatic adc_reset_zone(input real first_edge, input string name);
    real first_early;
    real first_late;
    real release_edge;
    real release_early;
    real release_late;
    real half;
    half = adc_period / 2.0;
    first_early = fall_at > first_edge - adc_period + SYNC_WINDOW_NS ? first_edge : first_edge - adc_period;
    first_late = fall_at < first_edge - SYNC_WINDOW_NS ? first_edge : first_edge + adc_period;
    release_edge = first_edge;
    while (release_edge < rise_at) release_edge = release_edge + adc_period;
    release_early = rise_at > release_edge - adc_period + SYNC_WINDOW_NS ? release_edge : release_edge - adc_period;
    release_late = rise_at < release_edge - SYNC_WINDOW_NS ? release_edge : release_edge + adc_period;
    open_zone(first_early + half, name);
    close_zone(release_late + adc_period + half);
    drop_start[zones - 1] = first_late + half;
    drop_end[zones - 1] = release_early + adc_period + half;
  endtask

  // Wait for the edge at which the write index steps to a value
  task automatic wait_for_index(input logic [3:0] index);
    int cycles;
    cycles = 0;
    do begin
      @(posedge adc_clk);
      cycles++;
    end while (write_index !== index - 4'd1 && cycles < 64);
    if (cycles >= 64) fail($sformatf("write index did not reach %0d, it reads %b", index, write_index));
  endtask

  // Count resets
  int episodes = 0;
  int violating_episodes = 0;
  int sweep_violating = 0;
  int sweep_limit = 10;

  // Start a sweep from a core reset, so that it does not inherit the state of an earlier sweep
  // A sweep stops after a few resets with timing violations.
  task automatic start_sweep(input string text);
    note(text);
    core_reset("core reset before the sweep");
    sweep_violating = 0;
    sweep_violations = 0;
  endtask

  task automatic end_sweep();
    if (sweep_violating >= sweep_limit) note($sformatf("sweep stopped after %0d resets with timing violations", sweep_limit));
  endtask

  // Close one reset once the stream has resumed, so that the next one discards no word of it
  task automatic episode_done(input string name, input int violations_before);
    int cycles;

    // Wait until the read side delivers a word captured after the reset's zone
    cycles = 0;
    while ((last_seq < 0 || capture_at[last_seq % MAX_WORDS] <= zone_end[zones - 1]) && cycles < 64) begin
      @(posedge core_clk);
      cycles++;
    end
    if (cycles >= 64) fail($sformatf("%s: no word delivered after the reset", name));
    episodes++;
    if (violations > violations_before) begin
      note($sformatf("%s: %0d timing violations", name, violations - violations_before));
      violating_episodes++;
      sweep_violating++;
    end
    if (episodes % 200 == 0) begin
      note($sformatf("%0d resets done, %0d with timing violations, %0d words delivered", episodes,
                     violating_episodes, delivered));
    end
  endtask

  // Scenario 1: adc_rst_n alone, in traffic, around the write index step from index to index + 1
  task automatic sweep_step(input logic [3:0] index, input int spacing);
    int falls;
    int previous;
    string name;
    falls = int'(adc_period * 1000.0) / spacing;
    start_sweep($sformatf("adc_rst_n in traffic around the write index step %0d to %0d: %0d falls %0d ps apart",
                   index, 4'(index + 4'd1), falls, spacing));
    for (int fall = 1; fall <= falls && sweep_violating < sweep_limit; fall++) begin
      previous = violations;
      name = $sformatf("step %0d to %0d, fall %0.3f ns before the edge", index, 4'(index + 4'd1), fall * spacing / 1000.0);
      wait_for_index(index);
      adc_reset_before_next_edge(fall * spacing / 1000.0);
      adc_reset_zone(fall_at + fall * spacing / 1000.0, name);
      episode_done(name, previous);
      if (violations > previous) core_reset("core reset to recover from the violation");
    end
    end_sweep();
  endtask

  // Scenario 2: adc_rst_n while core_rst_n holds the sample side dropping and counting words
  task automatic sweep_core_down(input int spacing);
    int falls;
    int previous;
    string name;
    falls = int'(adc_period * 1000.0) / spacing;
    start_sweep($sformatf("adc_rst_n during core_rst_n, while words are counted as dropped: %0d falls %0d ps apart",
                   falls, spacing));
    for (int fall = 1; fall <= falls && sweep_violating < sweep_limit; fall++) begin
      realtime core_fall;
      previous = violations;
      name = $sformatf("core reset, fall %0.3f ns before the edge", fall * spacing / 1000.0);
      @(posedge adc_clk);
      #(2.0);
      core_rst_n = 1'b0;
      core_fall = $realtime;
      open_zone(core_zone_start(core_fall), name);
      repeat (5) @(posedge adc_clk);
      adc_reset_before_next_edge(fall * spacing / 1000.0);
      #(core_fall + CORE_RESET_MIN_NS - $realtime);
      @(posedge adc_clk);
      #(2.5);
      core_rst_n = 1'b1;
      close_zone($realtime + 4.0 * adc_period + 0.1);
      episode_done(name, previous);
      if (violations > previous) core_reset("core reset to recover from the violation");
    end
    end_sweep();
  endtask

  // Scenario 3: adc_rst_n while the FIFO is full and words are counted as overflow
  // The overflow count saturates, so a core reset clears it every 16 falls.
  task automatic sweep_full(input int spacing);
    int falls;
    int previous;
    string name;
    falls = int'(adc_period * 1000.0) / spacing;
    start_sweep($sformatf("adc_rst_n with the FIFO full, while words are counted as overflow: %0d falls %0d ps apart",
                   falls, spacing));
    for (int fall = 1; fall <= falls && sweep_violating < sweep_limit; fall++) begin
      if (fall % 16 == 1) core_reset("core reset to clear the overflow count");
      previous = violations;
      name = $sformatf("FIFO full, fall %0.3f ns before the edge", fall * spacing / 1000.0);
      @(posedge core_clk);
      #(1.0);
      read_pause = 1'b1;
      open_zone($realtime - adc_period, name);
      repeat (20) @(posedge adc_clk);
      adc_reset_before_next_edge(fall * spacing / 1000.0);
      repeat (2) @(posedge adc_clk);
      @(posedge core_clk);
      #(1.0);
      read_pause = 1'b0;
      close_zone($realtime + 5.0 * adc_period + 0.1);
      episode_done(name, previous);
      if (violations > previous) core_reset("core reset to recover from the violation");
    end
    end_sweep();
  endtask

  task automatic core_reset(input string name);
    int previous;
    realtime core_fall;
    previous = violations;
    @(posedge adc_clk);
    #(2.0);
    core_rst_n = 1'b0;
    core_fall = $realtime;
    open_zone(core_zone_start(core_fall), name);
    #(CORE_RESET_MIN_NS);
    core_rst_n = 1'b1;
    close_zone($realtime + 4.0 * adc_period + 0.1);
    episode_done(name, previous);
  endtask

  // Main sequence
  initial begin
    int settle;
    note($sformatf("power-up: all resets low, %0d adc_clk and %0d core_clk flip-flops under window checks",
                   ADC_FLOPS_CHECKED, CORE_FLOPS_CHECKED));
    note($sformatf("synchronizer first stages exempt from the checks: %0d", FIRST_STAGES));
    #(CORE_RESET_MIN_NS);
    adc_rst_n = 1'b1;
    core_rst_n = 1'b1;
    open_zone(0.0, "power-up");
    close_zone($realtime + 4.0 * ADC_PERIOD_NS + 0.1);
    repeat (8) @(posedge adc_clk);
    timing_checking = 1'b1;
    stream_checking = 1'b1;
    note("resets released: checking setup, hold, recovery and removal windows and the word stream");

    // Sweep the step from 7 to 8 finest, where every bit of the write index changes
    sweep_step(4'd7, step_ps);
    sweep_step(4'd15, 2 * step_ps);
    sweep_step(4'd3, 2 * step_ps);
    sweep_step(4'd0, 2 * step_ps);
    sweep_core_down(2 * step_ps);
    sweep_full(2 * step_ps);

    // Drain, then check that every word up to here arrived
    settle = offered;
    repeat (16) @(posedge adc_clk);
    if (last_seq < settle - 4) fail($sformatf("only words up to %0d delivered of %0d offered", last_seq, settle));
    for (int z = 1; z < zones; z++) begin
      if (zone_runs[z] != 1) fail($sformatf("%s: %0d runs of lost words, expected 1", zone_name[z], zone_runs[z]));
    end
    note($sformatf("%0d resets, %0d of them with timing violations, %0d words offered, %0d delivered",
                   episodes, violating_episodes, offered, delivered));
    report_closest();
    note($sformatf("%0d timing violations, %0d failures", violations, errors));
    if (errors == 0 && violations == 0) $display("RESET_ASSERT PASS");
    else $display("RESET_ASSERT FAIL with %0d timing violations and %0d failures", violations, errors);
    $finish;
  end

endmodule

// Setup, hold, recovery and removal windows of one flip-flop
// A violation makes the flip-flop unknown through its notifier, as a timing check would.
module reset_assert_window #(
  parameter NAME = "",
  parameter DOMAIN = "",
  parameter real SETUP = 0.0,
  parameter real HOLD = 0.0,
  parameter real RECOVERY = 0.0,
  parameter real REMOVAL = 0.0
) (
  input wire clk,
  input wire d,
  input wire q,
  input wire reset_n
);

  realtime d_at = -1.0e9;
  realtime edge_at = -1.0e9;
  realtime release_at = -1.0e9;
  reg      notify = 1'b0;
  real     closest = 1.0e9;

  task automatic report(input string kind, input string pin, input real change, input real clock_edge);
    if (reset_assert_tb.timing_checking) begin
      if (reset_assert_tb.sweep_violations < reset_assert_tb.print_limit) begin
        $display("[%9.3f us] RESET_ASSERT VIOLATION %0s %0s %0s pin %0s changed at %0.3f ns, edge at %0.3f ns, window -%0.3f +%0.3f ns",
                 $realtime / 1000.0, kind, DOMAIN, NAME, pin, change, clock_edge,
                 kind == "setup" || kind == "hold" ? SETUP : RECOVERY,
                 kind == "setup" || kind == "hold" ? HOLD : REMOVAL);
      end
      reset_assert_tb.violations = reset_assert_tb.violations + 1;
      reset_assert_tb.sweep_violations = reset_assert_tb.sweep_violations + 1;
      notify = ~notify;
    end
  endtask

  // Check the data pin once the edge has passed
  always @(d) begin
    d_at = $realtime;
    if (reset_assert_tb.timing_checking && reset_n === 1'b1 && d_at - edge_at - HOLD >= 0.0 && d_at - edge_at - HOLD < closest) begin
      closest = d_at - edge_at - HOLD;
    end
    if (reset_n === 1'b1 && HOLD > 0.0 && $realtime - edge_at <= HOLD) report("hold", "D", d_at, edge_at);
  end

  // Check the reset release, which matters only when it changes the state
  always @(posedge reset_n) begin
    release_at = $realtime;
    if (REMOVAL > 0.0 && $realtime - edge_at <= REMOVAL && d !== q) report("removal", "RESET_B", release_at, edge_at);
  end

  // Keep the least distance between a data change and the window, for the summary
  always @(posedge clk) begin
    if (reset_assert_tb.timing_checking && reset_n === 1'b1 && d_at > edge_at) begin
      if ($realtime - d_at - SETUP >= 0.0 && $realtime - d_at - SETUP < closest) closest = $realtime - d_at - SETUP;
    end
    edge_at = $realtime;
    if (reset_n === 1'b1 && d_at > edge_at - SETUP && d_at < edge_at + HOLD) report("setup", "D", d_at, edge_at);
    if (release_at > edge_at - RECOVERY && release_at < edge_at + REMOVAL && d !== q) begin
      report("recovery", "RESET_B", release_at, edge_at);
    end
  end

endmodule
