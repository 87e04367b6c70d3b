// Readout port
module cir_readout (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         rd_req_valid,
  output logic         rd_req_ready,
  input  logic [10:0]  rd_req_addr,
  output logic         rd_rsp_valid,
  input  logic         rd_rsp_ready,
  output logic [31:0]  rd_rsp_data,

  input  logic         slot_free,
  input  logic         wr_next_valid,
  input  logic [7:0]   wr_next_addr,

  output logic [7:0]   rdo_rd,
  output logic [7:0]   rdo_addr,
  input  logic [255:0] lane_data
);

  localparam int REQUEST_DEPTH = 4;
  localparam int RESPONSE_DEPTH = 4;

  // Request capture
  logic        request_valid;
  logic [10:0] request_address;
  logic        request_offered;
  logic        request_beat;

  // Request queue, entry 0 at the head
  logic [10:0] request_queue [REQUEST_DEPTH];
  logic [2:0]  request_count;
  logic [2:0]  request_count_next;
  logic [2:0]  push_index;

  // Issue
  logic [10:0] head;
  logic        head_valid;
  logic        head_zero;
  logic        collision;
  logic [2:0]  credits_used;
  logic        credit_free;
  logic        issue;
  logic        issue_read;

  // Fixed-latency return path
  logic [3:1]  return_valid;
  logic [3:1]  return_zero;
  logic [2:0]  return_lane [3:1];
  logic        select_valid;
  logic [31:0] select_data;

  // Response queue
  logic [31:0] response_queue [RESPONSE_DEPTH];
  logic [1:0]  response_write;
  logic [1:0]  response_read;
  logic [2:0]  response_count;
  logic        response_pop;
  logic [31:0] response_head;

  // Response skid buffer
  logic        skid_valid;
  logic [31:0] skid_data;
  logic        port_free;
  logic        port_clk;

  // Capture the request port
  always_ff @(posedge clk) begin
    request_address <= rd_req_addr;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
      request_offered <= 1'b0;
    end else begin
      request_valid <= rd_req_valid;
      request_offered <= rd_req_ready;
    end
  end

  assign request_beat = request_valid && request_offered;

  // Select the head request
  assign head = request_queue[0];
  assign head_valid = request_count != 3'd0;
  assign head_zero = head[9:3] == 7'h7f;
  assign collision = wr_next_valid && wr_next_addr == {head[10], head[9:3]};
  assign credit_free = credits_used != 3'(RESPONSE_DEPTH);

  // Issue one request per cycle
  // Lags 1016 to 1023 need no bank and no free slot, but they take a credit and
  // pass the return path so that responses stay in order.
  assign issue = head_valid && credit_free && (head_zero || (slot_free && !collision));
  assign issue_read = issue && !head_zero;

  assign rdo_addr = {head[10], head[9:3]};

  assign rdo_rd = issue_read ? 8'd1 << head[2:0] : 8'd0;

  // Queue the captured requests
  assign push_index = issue ? request_count - 3'd1 : request_count;
  assign request_count_next = request_count + 3'(request_beat) - 3'(issue);

  always_ff @(posedge clk) begin
    for (int i = 0; i < REQUEST_DEPTH; i++) begin
      if (request_beat && push_index == 3'(i)) begin
        request_queue[i] <= request_address;
      end else if (issue && i < REQUEST_DEPTH - 1) begin
        request_queue[i] <= request_queue[i + 1];
      end
    end
  end

  // Offer a request only if the queue can take it
  // The ready output is registered, so a place is kept for the request that
  // may already be in the capture register.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_count <= '0;
      rd_req_ready <= 1'b0;
    end else begin
      request_count <= request_count_next;
      rd_req_ready <= request_count_next + 3'(rd_req_ready) < 3'(REQUEST_DEPTH);
    end
  end

  // Count the credits in use
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      credits_used <= '0;
    end else begin
      credits_used <= credits_used + 3'(issue) - 3'(response_pop);
    end
  end

  // Follow each issue to the read data
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      return_valid <= '0;
      select_valid <= 1'b0;
    end else begin
      return_valid <= {return_valid[2:1], issue};
      select_valid <= return_valid[3];
    end
  end

  always_ff @(posedge clk) begin
    return_zero[1] <= head_zero;
    return_lane[1] <= head[2:0];
    for (int s = 2; s <= 3; s++) begin
      return_zero[s] <= return_zero[s - 1];
      return_lane[s] <= return_lane[s - 1];
    end
  end

  // Select the lane three cycles after the issue
  always_ff @(posedge clk) begin
    if (return_zero[3]) begin
      select_data <= '0;
    end else begin
      select_data <= lane_data[32 * return_lane[3] +: 32];
    end
  end

  // Queue the responses
  assign response_pop = response_count != 3'd0 && !skid_valid;
  assign response_head = response_queue[response_read];

  always_ff @(posedge clk) begin
    if (select_valid) begin
      response_queue[response_write] <= select_data;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      response_write <= '0;
      response_read <= '0;
      response_count <= '0;
    end else begin
      response_write <= response_write + 2'(select_valid);
      response_read <= response_read + 2'(response_pop);
      response_count <= response_count + 3'(select_valid) - 3'(response_pop);
    end
  end

  // Drive the response port
  // Only the port registers and the skid flag depend on rd_rsp_ready, so the
  // queue sees a registered ready. The port registers load through a clock
  // gate enabled by port_free: rd_rsp_ready then reaches one gate enable and
  // the skid flag, not the enables of 33 registers, which keeps its path
  // inside the readout input budget.
  assign port_free = !rd_rsp_valid || rd_rsp_ready;

  cir_clock_gate u_port_gate (
    .clk         (clk),
    .enable      (port_free),
    .test_enable (scan_en),
    .gclk        (port_clk)
  );

  always_ff @(posedge port_clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_rsp_valid <= 1'b0;
    end else begin
      rd_rsp_valid <= skid_valid || response_pop;
    end
  end

  always_ff @(posedge port_clk) begin
    rd_rsp_data <= skid_valid ? skid_data : response_head;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      skid_valid <= 1'b0;
    end else if (port_free) begin
      skid_valid <= 1'b0;
    end else begin
      skid_valid <= skid_valid || response_pop;
    end
  end

  always_ff @(posedge clk) begin
    if (response_pop) begin
      skid_data <= response_head;
    end
  end

endmodule
