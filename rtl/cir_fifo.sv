// Sample input FIFO
module cir_fifo (
  input  logic        adc_clk,
  input  logic        adc_rst_n,
  input  logic        adc_core_down,
  input  logic [15:0] smp_data,
  input  logic        smp_valid,

  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        rd_en,
  output logic        rd_empty,
  output logic        rd_valid,
  output logic [15:0] rd_word,
  output logic        rd_gap,
  output logic        rd_head_gap,
  output logic [7:0]  overflow_count,
  output logic [7:0]  dropped_count
);

  localparam int DEPTH = 16;

  function automatic logic [4:0] pointer_gray(input logic [4:0] value);
    pointer_gray = value ^ (value >> 1);
  endfunction

  function automatic logic [7:0] count_gray(input logic [7:0] value);
    count_gray = value ^ (value >> 1);
  endfunction

  function automatic logic [7:0] count_binary(input logic [7:0] gray);
    for (int i = 0; i < 8; i++) begin
      count_binary[i] = ^(gray >> i);
    end
  endfunction

  logic [16:0] entry [DEPTH];

  // Write side in adc_clk
  logic [15:0] sample_word;
  logic        sample_valid;

  logic [4:0]  write_binary;
  logic [4:0]  write_gray;
  logic [4:0]  read_gray_adc;
  logic        full;
  logic        write;
  logic        gap_pending;

  logic [7:0]  overflow_binary;
  logic [7:0]  overflow_gray;
  logic [7:0]  dropped_binary;
  logic [7:0]  dropped_gray;
  logic        core_down_seen;
  logic        dropped_full;
  logic        offered_down;

  // Read side in core_clk
  logic [4:0]  read_binary;
  logic [4:0]  read_gray;
  logic [4:0]  write_gray_core;
  logic [7:0]  overflow_gray_core;
  logic [7:0]  dropped_gray_core;

  // Capture the sample port
  always_ff @(posedge adc_clk) begin
    sample_word <= smp_data;
  end

  always_ff @(posedge adc_clk or negedge adc_rst_n) begin
    if (!adc_rst_n) begin
      sample_valid <= 1'b0;
    end else begin
      sample_valid <= smp_valid;
    end
  end

  // Synchronize the read pointer
  for (genvar i = 0; i < 5; i++) begin : g_read_sync
    cir_sync u_sync (
      .clk   (adc_clk),
      .rst_n (1'b1),
      .d     (read_gray[i]),
      .q     (read_gray_adc[i])
    );
  end

  // Decide write, drop or count
  assign full = write_gray == {~read_gray_adc[4:3], read_gray_adc[2:0]};
  assign write = sample_valid && !full && !adc_core_down;
  assign dropped_full = sample_valid && full && !adc_core_down;
  assign offered_down = sample_valid && adc_core_down;

  // Store the word with its gap flag
  always_ff @(posedge adc_clk) begin
    if (write) begin
      entry[write_binary[3:0]] <= {gap_pending, sample_word};
    end
  end

  // Advance the write pointer
  // The pointer has no reset because adc_rst_n must not move a pointer that
  // the core samples. It is cleared only while the core is held in reset.
  always_ff @(posedge adc_clk) begin
    if (adc_core_down) begin
      write_binary <= '0;
      write_gray <= '0;
    end else if (write) begin
      write_binary <= write_binary + 5'd1;
      write_gray <= pointer_gray(write_binary + 5'd1);
    end
  end

  // Flag the first word after any cycle without a write
  always_ff @(posedge adc_clk or negedge adc_rst_n) begin
    if (!adc_rst_n) begin
      gap_pending <= 1'b1;
    end else begin
      gap_pending <= !write;
    end
  end

  // Count words dropped at full
  always_ff @(posedge adc_clk) begin
    if (adc_core_down) begin
      overflow_binary <= '0;
      overflow_gray <= '0;
    end else if (dropped_full && overflow_binary != 8'hff) begin
      overflow_binary <= overflow_binary + 8'd1;
      overflow_gray <= count_gray(overflow_binary + 8'd1);
    end
  end

  // Detect the start of a core reset
  always_ff @(posedge adc_clk or negedge adc_rst_n) begin
    if (!adc_rst_n) begin
      core_down_seen <= 1'b0;
    end else begin
      core_down_seen <= adc_core_down;
    end
  end

  // Count words offered during a core reset
  // The count restarts when the core reset begins and stays readable after it.
  always_ff @(posedge adc_clk) begin
    if (adc_core_down && !core_down_seen) begin
      dropped_binary <= {7'd0, offered_down};
      dropped_gray <= {7'd0, offered_down};
    end else if (offered_down && dropped_binary != 8'hff) begin
      dropped_binary <= dropped_binary + 8'd1;
      dropped_gray <= count_gray(dropped_binary + 8'd1);
    end
  end

  // Synchronize the write pointer and the counters
  for (genvar i = 0; i < 5; i++) begin : g_write_sync
    cir_sync u_sync (
      .clk   (core_clk),
      .rst_n (core_rst_n),
      .d     (write_gray[i]),
      .q     (write_gray_core[i])
    );
  end

  for (genvar i = 0; i < 8; i++) begin : g_count_sync
    cir_sync u_overflow_sync (
      .clk   (core_clk),
      .rst_n (core_rst_n),
      .d     (overflow_gray[i]),
      .q     (overflow_gray_core[i])
    );

    cir_sync u_dropped_sync (
      .clk   (core_clk),
      .rst_n (core_rst_n),
      .d     (dropped_gray[i]),
      .q     (dropped_gray_core[i])
    );
  end

  // Compare the pointers
  assign rd_empty = read_gray == write_gray_core;

  // Gap flag of the word that the next read takes, 0 while the FIFO is empty
  assign rd_head_gap = ~rd_empty & entry[read_binary[3:0]][16];

  // Advance the read pointer
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      read_binary <= '0;
      read_gray <= '0;
    end else if (rd_en) begin
      read_binary <= read_binary + 5'd1;
      read_gray <= pointer_gray(read_binary + 5'd1);
    end
  end

  // Register the word read
  always_ff @(posedge core_clk) begin
    if (rd_en) begin
      rd_word <= entry[read_binary[3:0]][15:0];
      rd_gap <= entry[read_binary[3:0]][16];
    end
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      rd_valid <= 1'b0;
    end else begin
      rd_valid <= rd_en;
    end
  end

  // Convert the counters to binary
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      overflow_count <= '0;
      dropped_count <= '0;
    end else begin
      overflow_count <= count_binary(overflow_gray_core);
      dropped_count <= count_binary(dropped_gray_core);
    end
  end

endmodule
