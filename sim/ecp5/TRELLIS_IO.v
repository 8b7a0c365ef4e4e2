// Behavioural model of the ECP5 I/O buffer that synthesis leaves in a netlist, for simulation only.
`timescale 1ns / 1ps
module TRELLIS_IO #(
  parameter DIR = "INPUT"
) (
  inout  B,
  input  I,
  input  T,
  output O
);

  // The Yosys model reads an unconnected T as low through a test for Z, which Verilator does not take, so
  // this model leaves that case out. Synthesis ties T on every output buffer it keeps.
  generate
    if (DIR == "INPUT") begin : g_input
      assign O = B;
    end else if (DIR == "OUTPUT") begin : g_output
      assign B = T ? 1'bz : I;
      assign O = 1'b0;
    end else begin : g_bidir
      assign B = T ? 1'bz : I;
      assign O = B;
    end
  endgenerate

endmodule
