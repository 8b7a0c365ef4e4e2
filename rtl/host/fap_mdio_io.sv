// MDIO pad on the ECP5 bidirectional buffer, with the board's pull-up holding the line while it is released.
module fap_mdio_io (
  input  logic data_out,
  input  logic data_oe,
  output logic data_in,
  inout  wire  mdio
);

  BB u_pad (.I(data_out), .T(!data_oe), .O(data_in), .B(mdio));

endmodule
