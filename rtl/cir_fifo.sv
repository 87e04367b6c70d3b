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
  output logic [7:0]  overflow_count,
  output logic [7:0]  dropped_count
);
endmodule
