// Pad buffers of the USB FIFO data bus.
module fap_usb_io (
  input  logic [7:0] data_out,
  input  logic [7:0] data_tristate,
  output logic [7:0] data_in,
  inout  wire  [7:0] usb_data
);

  // The three-state control enters each buffer unchanged, since an inverter in front of T keeps the
  // enable register out of the pad cell.
  for (genvar i = 0; i < 8; i++) begin : g_pad
    BB u_pad (.I(data_out[i]), .T(data_tristate[i]), .O(data_in[i]), .B(usb_data[i]));
  end

endmodule
