`timescale 1ns/1ps
// Trunk cable between two boards: one delay per lane and direction, and a pull that stops every lane.
module fap_tb_cable #(
  parameter int LANES = 19
) (
  input  logic [LANES-1:0] a_tx,     // board A transmit pairs, positive leg
  output logic [LANES-1:0] b_rx_p,
  output logic [LANES-1:0] b_rx_n,
  input  logic [LANES-1:0] b_tx,
  output logic [LANES-1:0] a_rx_p,
  output logic [LANES-1:0] a_rx_n
);
  import fap_tb_pkg::*;

  localparam real BIT_NS = 1000.0 / 600.0;

  real  delay_ab [LANES];
  real  delay_ba [LANES];
  logic connected_ab = 1'b1;
  logic connected_ba = 1'b1;
  logic [LANES-1:0] at_b, at_a;

  initial begin
    for (int lane = 0; lane < LANES; lane++) begin
      delay_ab[lane] = 5.0;
      delay_ba[lane] = 5.0;
    end
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    fap_tb_delay_line u_ab (
      .in(a_tx[lane]), .delay_ns(delay_ab[lane]), .connected(connected_ab), .idle_value(1'b0), .out(at_b[lane])
    );
    fap_tb_delay_line u_ba (
      .in(b_tx[lane]), .delay_ns(delay_ba[lane]), .connected(connected_ba), .idle_value(1'b0), .out(at_a[lane])
    );
  end

  // A pulled cable leaves both legs of a pair low, which an LVDS receiver reads as a steady level.
  assign b_rx_p = at_b;
  assign b_rx_n = connected_ab ? ~at_b : '0;
  assign a_rx_p = at_a;
  assign a_rx_n = connected_ba ? ~at_a : '0;

  // Skew of every data lane against the forwarded clock (the last lane), in bit times, whole and fractional.
  task automatic set_skew(input int direction, input int lane, input real base_ns, input real skew_bits);
    if (direction == 0) delay_ab[lane] = base_ns + skew_bits * BIT_NS;
    else                delay_ba[lane] = base_ns + skew_bits * BIT_NS;
    log_line($sformatf("CABLE %s %0d %0.4f", direction == 0 ? "ab" : "ba", lane,
                       direction == 0 ? delay_ab[lane] : delay_ba[lane]));
  endtask

  // A slip moves one lane by whole bit times while the link runs, as a cable or connector fault would.
  task automatic shift(input int direction, input int lane, input real bits);
    if (direction == 0) delay_ab[lane] = delay_ab[lane] + bits * BIT_NS;
    else                delay_ba[lane] = delay_ba[lane] + bits * BIT_NS;
    log_line($sformatf("SLIP %0d %0d %0.4f %0.3f", direction, lane,
                       direction == 0 ? delay_ab[lane] : delay_ba[lane], $realtime));
  endtask

  task automatic pull(input int direction);
    if (direction != 1) connected_ab = 1'b0;
    if (direction != 0) connected_ba = 1'b0;
    log_line($sformatf("PULL %0d %0.3f", direction, $realtime));
  endtask

  task automatic replace(input int direction);
    if (direction != 1) connected_ab = 1'b1;
    if (direction != 0) connected_ba = 1'b1;
    log_line($sformatf("REPLACE %0d %0.3f", direction, $realtime));
  endtask

endmodule
