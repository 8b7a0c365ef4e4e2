// Pad and clock routes of one PCLK input clock, for the I/O timing budgets.
module probe (
  input  logic       rxc,
  input  logic [1:0] rxd,
  output logic [1:0] txd,
  input  logic       data_in,
  output logic       data_out
);

  logic [1:0] rise, fall;
  logic       first, second;

  // I/O CELLS
  for (genvar i = 0; i < 2; i++) begin : g_lane
    IDDRX1F u_in (.D(rxd[i]), .SCLK(rxc), .RST(1'b0), .Q0(rise[i]), .Q1(fall[i]));
    ODDRX1F u_out (.SCLK(rxc), .RST(1'b0), .D0(rise[i]), .D1(fall[i]), .Q(txd[i]));
  end

  // SLICE FLOPS
  always_ff @(posedge rxc) begin
    first  <= data_in;
    second <= first;
  end

  assign data_out = second;

endmodule
