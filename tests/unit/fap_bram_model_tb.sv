`timescale 1ns/1ps
// The block RAM shapes of bram_modes against their own synthesized netlist, under random accesses.
module fap_bram_model_tb;

  localparam int CYCLES = 40000;

  logic        clk = 1'b0;
  logic [8:0]  wide_write_address, wide_read_address;
  logic [3:0]  wide_write_enable;
  logic [35:0] wide_write_data;
  logic        wide_read_enable;
  logic [10:0] byte_address_a, byte_address_b;
  logic        byte_write_a, byte_read_enable_b;
  logic [8:0]  byte_data_a;
  logic [9:0]  half_address;
  logic        half_enable, half_reset, half_async_reset;
  logic [1:0]  half_write;
  logic [17:0] half_data;

  logic [35:0] wide_rtl, wide_net;
  logic [8:0]  byte_a_rtl, byte_a_net, byte_b_rtl, byte_b_net;
  logic [17:0] half_rtl, half_net, half_async_rtl, half_async_net;

  always #5 clk = !clk;

  bram_modes u_rtl (
    .clk, .wide_write_address, .wide_write_enable, .wide_write_data, .wide_read_address, .wide_read_enable,
    .wide_read_data(wide_rtl), .byte_address_a, .byte_write_a, .byte_data_a, .byte_read_a(byte_a_rtl),
    .byte_address_b, .byte_read_enable_b, .byte_read_b(byte_b_rtl), .half_address, .half_enable, .half_write,
    .half_data, .half_reset, .half_async_reset, .half_read(half_rtl), .half_read_async(half_async_rtl)
  );

  bram_modes_netlist u_netlist (
    .clk, .wide_write_address, .wide_write_enable, .wide_write_data, .wide_read_address, .wide_read_enable,
    .wide_read_data(wide_net), .byte_address_a, .byte_write_a, .byte_data_a, .byte_read_a(byte_a_net),
    .byte_address_b, .byte_read_enable_b, .byte_read_b(byte_b_net), .half_address, .half_enable, .half_write,
    .half_data, .half_reset, .half_async_reset, .half_read(half_net), .half_read_async(half_async_net)
  );

  // STIMULUS
  // Addresses stay in a small window so that reads often meet words written a few cycles before, and the read
  // port of the 36-bit memory never reads the word written in the same cycle, whose result the device leaves open.
  int errors = 0;
  int compared = 0;

  initial begin
    {wide_write_address, wide_read_address, wide_write_enable, wide_write_data, wide_read_enable} = '0;
    {byte_address_a, byte_address_b, byte_write_a, byte_read_enable_b, byte_data_a} = '0;
    {half_address, half_enable, half_reset, half_async_reset, half_write, half_data} = '0;
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clk);
      if (cycle > 2) begin
        compared++;
        if ({wide_rtl, byte_a_rtl, byte_b_rtl, half_rtl, half_async_rtl} !==
            {wide_net, byte_a_net, byte_b_net, half_net, half_async_net}) begin
          errors++;
          if (errors <= 10)
            $display("cycle %0d: rtl %09h %03h %03h %05h %05h netlist %09h %03h %03h %05h %05h", cycle, wide_rtl,
                     byte_a_rtl, byte_b_rtl, half_rtl, half_async_rtl, wide_net, byte_a_net, byte_b_net, half_net,
                     half_async_net);
        end
      end
      wide_write_address = 9'($urandom_range(0, 15));
      wide_write_enable  = 4'($urandom);
      wide_write_data    = {4'($urandom), 32'($urandom)};
      wide_read_address  = 9'($urandom_range(0, 15));
      if (wide_read_address == wide_write_address && wide_write_enable != 0) wide_read_address ^= 9'd1;
      wide_read_enable   = $urandom_range(0, 3) != 0;
      byte_address_a     = 11'($urandom_range(0, 31));
      byte_write_a       = $urandom_range(0, 1) != 0;
      byte_data_a        = 9'($urandom);
      byte_address_b     = 11'($urandom_range(0, 31));
      if (byte_address_b == byte_address_a && byte_write_a) byte_address_b ^= 11'd1;
      byte_read_enable_b = $urandom_range(0, 3) != 0;
      half_address       = 10'($urandom_range(0, 15));
      half_enable        = $urandom_range(0, 3) != 0;
      half_write         = 2'($urandom);
      half_data          = 18'($urandom);
      half_reset         = $urandom_range(0, 15) == 0;
      half_async_reset   = $urandom_range(0, 31) == 0;
    end
    $display("%0d cycles compared, %0d mismatches", compared, errors);
    if (errors == 0 && compared == CYCLES - 3) $display("PASS");
    else $display("FAIL");
    $finish;
  end

endmodule
