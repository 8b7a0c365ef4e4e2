// Port list of the SRAM macro that fap_mem_sdp takes with FAP_SILICON; the PDK supplies its model.
module fap_sram_sdp #(
  parameter int DEPTH = 512,
  parameter int WIDTH = 288
) (
  input  logic                     wr_clk,
  input  logic                     wr_en,
  input  logic [$clog2(DEPTH)-1:0] wr_addr,
  input  logic [WIDTH-1:0]         wr_data,
  input  logic                     rd_clk,
  input  logic                     rd_en,
  input  logic [$clog2(DEPTH)-1:0] rd_addr,
  output logic [WIDTH-1:0]         rd_data
);
endmodule
