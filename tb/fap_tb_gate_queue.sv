`timescale 1ns/1ps
// Gate watch of the queue manager, whose state includes per-queue register arrays.
module fap_tb_gate_queue
  import fap_pkg::*;
#(
  parameter int SCALAR_BITS = 1
) (
  input logic                   clk,
  input logic                   rst_n,
  input logic                   clock_on,
  input logic [SCALAR_BITS-1:0] scalars,
  input logic [9:0]             requests,
  input logic [9:0]             head_first [8],
  input logic [9:0]             head_last [8],
  input logic [5:0]             head_words [8],
  input logic [10:0]            head_order [8],
  input logic [31:0]            head_stamp [8],
  input logic [9:0]             head_second [8],
  input logic [19:0]            head_since [8],
  input logic [9:0]             next_first [8],
  input logic [9:0]             next_last [8],
  input logic [5:0]             next_words [8],
  input logic [10:0]            next_order [8],
  input logic [26:0]            next_stamp [8],
  input logic [9:0]             next_second [8],
  input logic [6:0]             ring_wr_ptr [8],
  input logic [6:0]             ring_rd_ptr [8],
  input logic [10:0]            occupancy [8],
  input fap_word_t              head_buffer [16],
  input fap_word_t              spare_buffer [16]    // second bank, next midhaul frames
);

  localparam int QUEUE_BITS  = 10 + 10 + 6 + 11 + 32 + 10 + 20 + 10 + 10 + 6 + 11 + 27 + 10 + 7 + 7 + 11;
  localparam int BUFFER_BASE = SCALAR_BITS + 8 * QUEUE_BITS;
  localparam int WIDTH       = BUFFER_BASE + 32 * $bits(fap_word_t);

  logic [WIDTH-1:0] state;

  always_comb begin
    state = '0;
    state[SCALAR_BITS-1:0] = scalars;
    for (int q = 0; q < 8; q++)
      state[SCALAR_BITS + q * QUEUE_BITS +: QUEUE_BITS] = {
        head_first[q], head_last[q], head_words[q], head_order[q], head_stamp[q], head_second[q], head_since[q],
        next_first[q], next_last[q], next_words[q], next_order[q], next_stamp[q], next_second[q], ring_wr_ptr[q],
        ring_rd_ptr[q], occupancy[q]};
    for (int w = 0; w < 16; w++) begin
      state[BUFFER_BASE + w * $bits(fap_word_t) +: $bits(fap_word_t)]        = head_buffer[w];
      state[BUFFER_BASE + (16 + w) * $bits(fap_word_t) +: $bits(fap_word_t)] = spare_buffer[w];
    end
  end

  fap_tb_gate_check #(.WIDTH(WIDTH), .REQUESTS(10), .UNIT("queue")) u_check (
    .clk, .rst_n, .clock_on, .state, .requests
  );

endmodule
