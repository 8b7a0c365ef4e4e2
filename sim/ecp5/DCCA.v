`timescale 1ns / 1ps
// Behavioural model of the ECP5 primary clock buffer with enable, for simulation only.
module DCCA (
  input  CLKI,
  input  CE,
  output CLKO
);

  assign CLKO = CLKI & CE;

endmodule
