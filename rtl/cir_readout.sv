// Readout port
module cir_readout (
  input  logic         clk,
  input  logic         rst_n,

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
endmodule
