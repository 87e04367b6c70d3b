// Register port and register file
module cir_regs (
  input  logic         reg_clk,
  input  logic         reg_rst_n,
  input  logic         reg_core_down,
  input  logic         cfg_req,
  input  logic         cfg_we,
  input  logic [7:0]   cfg_addr,
  input  logic [31:0]  cfg_wdata,
  output logic         cfg_ack,
  output logic [31:0]  cfg_rdata,

  input  logic         core_clk,
  input  logic         core_rst_n,
  output logic         start_pulse,
  output logic         stop_pulse,
  output logic [9:0]   symbols_m1,
  output logic [3:0]   loop_kp,
  output logic [3:0]   loop_ki,
  output logic         loop_en,
  output logic         trk_override,
  output logic [9:0]   trk_override_lag,
  output logic [126:0] code_nz,
  output logic [126:0] code_sgn,
  output logic [126:0] code_nz_east,
  output logic [126:0] code_sgn_east,

  input  logic         running,
  input  logic         image_done_event,
  input  logic         overrun_event,
  input  logic         stream_gap_event,
  input  logic         loop_slip_event,
  input  logic         held0,
  input  logic         held1,
  input  logic         image_sel,
  input  logic         ref_valid,
  input  logic [7:0]   overflow_count,
  input  logic [7:0]   dropped_count,
  input  logic [9:0]   peak_lag,
  input  logic [16:0]  peak_mag,
  input  logic [15:0]  loop_phase,
  input  logic [15:0]  loop_freq
);

  localparam logic [31:0] ID_VALUE = 32'h4349_5201;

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
  localparam logic [7:0] ADDR_LOOP_FREQ = 8'h0a;
  localparam logic [4:0] ADDR_CODE_ROW = 5'b0001_0;

  // Register port side in reg_clk
  logic        request;
  logic        held_write;
  logic [7:0]  held_address;
  logic [31:0] held_data;
  logic        ack_reg;
  logic        ack_seen;

  // Register file side in core_clk
  logic        request_core;
  logic        request_seen;
  logic        access;
  logic        write_access;
  logic        ack_core;
  logic [31:0] read_data;
  logic [31:0] read_value;
  logic        code_address;
  logic        code_write;
  logic        locked_address;
  logic        refused;
  logic        accepted;

  logic        image_done_status;
  logic        overrun_status;
  logic        stream_gap_status;
  logic        write_refused_status;
  logic        loop_slip_status;
  logic [4:0]  status_clear;
  logic [31:0] status_value;
  logic [31:0] code_value [8];
  logic [31:0] code_read;

  // Capture the request
  always_ff @(posedge reg_clk or negedge reg_rst_n) begin
    if (!reg_rst_n) begin
      request <= 1'b0;
    end else begin
      request <= cfg_req;
    end
  end

  // Hold the access for the core
  // These registers have no reset and load only when a transfer starts, so no
  // reset can change them while the core reads them.
  always_ff @(posedge reg_clk) begin
    if (cfg_req && !request) begin
      held_write <= cfg_we;
      held_address <= cfg_addr;
      held_data <= cfg_wdata;
    end
  end

  // Synchronize the acknowledge
  cir_sync u_ack_sync (
    .clk   (reg_clk),
    .rst_n (reg_rst_n),
    .d     (ack_core),
    .q     (ack_reg)
  );

  // Return the acknowledge and the read data
  always_ff @(posedge reg_clk or negedge reg_rst_n) begin
    if (!reg_rst_n) begin
      ack_seen <= 1'b0;
      cfg_ack <= 1'b0;
      cfg_rdata <= '0;
    end else begin
      ack_seen <= ack_reg;
      cfg_ack <= ack_reg && !reg_core_down;
      if (ack_reg && !ack_seen) begin
        cfg_rdata <= read_data;
      end
    end
  end

  // Synchronize the request
  cir_sync u_request_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (request),
    .q     (request_core)
  );

  // Capture the held access on the rising request
  // The access itself runs one cycle later from these registers, so that the
  // address decode and the read select are paths inside core_clk.
  logic        access_q;
  logic        core_write;
  logic [7:0]  core_address;
  logic [31:0] core_data;

  assign access = request_core && !request_seen;

  always_ff @(posedge core_clk) begin
    if (access) begin
      core_write <= held_write;
      core_address <= held_address;
      core_data <= held_data;
    end
  end

  // Perform the access and acknowledge it
  assign write_access = access_q && core_write;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      request_seen <= 1'b0;
      access_q <= 1'b0;
      ack_core <= 1'b0;
    end else begin
      request_seen <= request_core;
      access_q <= access;
      if (access_q) begin
        ack_core <= 1'b1;
      end else if (!request_core) begin
        ack_core <= 1'b0;
      end
    end
  end

  // Refuse configuration writes while running
  assign code_address = core_address[7:3] == ADDR_CODE_ROW;
  assign locked_address = core_address == ADDR_SYMBOLS
                       || core_address == ADDR_LOOP
                       || core_address == ADDR_TRACK
                       || code_address;
  assign refused = write_access && locked_address && running;
  assign accepted = write_access && !(locked_address && running);

  // Write the configuration
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      symbols_m1 <= 10'd7;
      loop_kp <= '0;
      loop_ki <= '0;
      loop_en <= 1'b0;
      trk_override_lag <= '0;
      trk_override <= 1'b0;
    end else if (accepted) begin
      if (core_address == ADDR_SYMBOLS) begin
        symbols_m1 <= core_data[9:0];
      end
      if (core_address == ADDR_LOOP) begin
        loop_kp <= core_data[3:0];
        loop_ki <= core_data[7:4];
        loop_en <= core_data[8];
      end
      if (core_address == ADDR_TRACK) begin
        trk_override_lag <= core_data[9:0];
        trk_override <= core_data[16];
      end
    end
  end

  // Write the code positions
  // The east lanes read a copy of their own, since one register cannot reach all eight
  // lanes across the die within a cycle. Both copies take every write in the same cycle.
  assign code_write = accepted && code_address;

  cir_code_store u_code_west (
    .clk      (core_clk),
    .rst_n    (core_rst_n),
    .write    (code_write),
    .row      (core_address[2:0]),
    .data     (core_data),
    .code_nz  (code_nz),
    .code_sgn (code_sgn)
  );

  cir_code_store u_code_east (
    .clk      (core_clk),
    .rst_n    (core_rst_n),
    .write    (code_write),
    .row      (core_address[2:0]),
    .data     (core_data),
    .code_nz  (code_nz_east),
    .code_sgn (code_sgn_east)
  );

  // Pulse start and stop
  // A write with both bits set gives a stop alone.
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      start_pulse <= 1'b0;
      stop_pulse <= 1'b0;
    end else begin
      start_pulse <= write_access && core_address == ADDR_CTRL && core_data[0] && !core_data[1];
      stop_pulse <= write_access && core_address == ADDR_CTRL && core_data[1];
    end
  end

  // Keep the sticky status bits
  // An event in the cycle of a clearing write leaves its bit set.
  assign status_clear = write_access && core_address == ADDR_STATUS ? core_data[5:1] : 5'd0;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      image_done_status <= 1'b0;
      overrun_status <= 1'b0;
      stream_gap_status <= 1'b0;
      write_refused_status <= 1'b0;
      loop_slip_status <= 1'b0;
    end else begin
      image_done_status <= (image_done_status && !status_clear[0]) || image_done_event;
      overrun_status <= (overrun_status && !status_clear[1]) || overrun_event;
      stream_gap_status <= (stream_gap_status && !status_clear[2]) || stream_gap_event;
      write_refused_status <= (write_refused_status && !status_clear[3]) || refused;
      loop_slip_status <= (loop_slip_status && !status_clear[4]) || loop_slip_event;
    end
  end

  // Assemble the read values
  assign status_value = {
    22'd0,
    ref_valid,
    image_sel,
    held1,
    held0,
    loop_slip_status,
    write_refused_status,
    stream_gap_status,
    overrun_status,
    image_done_status,
    running
  };

  always_comb begin
    for (int row = 0; row < 8; row++) begin
      code_value[row] = '0;
      for (int k = 0; k < 16; k++) begin
        if (16 * row + k < 127) begin
          code_value[row][2 * k] = code_nz[16 * row + k];
          code_value[row][2 * k + 1] = code_sgn[16 * row + k];
        end
      end
    end
  end

  // Select the register read
  assign code_read = code_value[core_address[2:0]];

  always_comb begin
    read_value = '0;
    if (code_address) begin
      read_value = code_read;
    end else begin
      case (core_address)
        ADDR_ID:         read_value = ID_VALUE;
        ADDR_STATUS:     read_value = status_value;
        ADDR_SYMBOLS:    read_value = {22'd0, symbols_m1};
        ADDR_LOOP:       read_value = {23'd0, loop_en, loop_ki, loop_kp};
        ADDR_TRACK:      read_value = {15'd0, trk_override, 6'd0, trk_override_lag};
        ADDR_FIFO:       read_value = {16'd0, dropped_count, overflow_count};
        ADDR_PEAK_LAG:   read_value = {22'd0, peak_lag};
        ADDR_PEAK_MAG:   read_value = {15'd0, peak_mag};
        ADDR_LOOP_PHASE: read_value = {16'd0, loop_phase};
        ADDR_LOOP_FREQ:  read_value = {16'd0, loop_freq};
        default:         read_value = '0;
      endcase
    end
  end

  // Hold the read data for the register port
  always_ff @(posedge core_clk) begin
    if (access_q) begin
      read_data <= read_value;
    end
  end

endmodule
