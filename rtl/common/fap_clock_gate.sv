// Integrated clock gate; the prototype passes the parent clock and the gated flops take clock_on as their enable.
module fap_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk,
  output logic clock_on
);

  assign clock_on = enable | test_enable;

`ifdef FAP_SILICON
  logic enable_latched;

  always_latch begin
    if (!clk) enable_latched = clock_on;
  end

  assign gated_clk = clk & enable_latched;
`else
  assign gated_clk = clk;
`endif

endmodule
