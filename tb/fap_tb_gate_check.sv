`timescale 1ns/1ps
// Gated unit watch: state flops hold and memories stay idle in every cycle with the clock gate closed.
module fap_tb_gate_check #(
  parameter int    WIDTH    = 1,
  parameter int    REQUESTS = 1,
  parameter string UNIT     = "",
  parameter int    INDEX    = -1
) (
  input logic                clk,
  input logic                rst_n,
  input logic                clock_on,
  input logic [WIDTH-1:0]    state,
  input logic [REQUESTS-1:0] requests       // memory enables before the gate
);
  import fap_tb_pkg::*;

  string      board = "";
  string      label;
  logic [WIDTH-1:0] last_state;
  bit         last_valid = 1'b0;
  bit         last_on = 1'b1;
  bit         seen_closed = 1'b0;
  bit         seen_reopened = 1'b0;
  longint     cycles = 0;
  longint     closed_cycles = 0;

  // BOARD FROM THE INSTANCE PATH
  initial begin
    string path;
    path  = $sformatf("%m");
    label = INDEX >= 0 ? $sformatf("%s%0d", UNIT, INDEX) : UNIT;
    for (int i = 0; i + 10 <= path.len(); i++) begin
      if (path.substr(i, i + 9) == "g_board[0]") board = "a";
      if (path.substr(i, i + 9) == "g_board[1]") board = "b";
      if (INDEX < 0 && path.substr(i, i + 8) == "g_client[") label = {UNIT, path.substr(i + 9, i + 9)};
    end
  end

  // CHECKS
  always @(posedge clk) begin
    if (rst_n !== 1'b1) begin
      last_valid <= 1'b0;
    end else begin
      if (last_valid && !last_on && state !== last_state)
        fail($sformatf("gate %s %s: state changed while the clock gate was closed", board, label));
      if (!clock_on && requests != '0)
        fail($sformatf("gate %s %s: memory enable %b while the clock gate is closed", board, label, requests));

      // Open and close are logged from the traffic start, after the configuration has enabled the ports.
      if (fap_tb_top.go_time >= 0.0 && $realtime >= fap_tb_top.go_time) begin
        cycles++;
        if (!clock_on) closed_cycles++;
        if (!clock_on && !seen_closed) begin
          seen_closed = 1'b1;
          log_line($sformatf("GATE %s %s closed %0.3f", board, label, $realtime));
        end
        if (clock_on && seen_closed && !seen_reopened) begin
          seen_reopened = 1'b1;
          log_line($sformatf("GATE %s %s reopened %0.3f", board, label, $realtime));
        end
      end

      last_state <= state;
      last_on    <= clock_on;
      last_valid <= 1'b1;
    end
  end

  final $display("gate %s %s: closed %0d of %0d cycles", board, label, closed_cycles, cycles);

endmodule
