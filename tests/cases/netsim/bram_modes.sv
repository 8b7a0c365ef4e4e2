// Block RAM shapes of the design, mapped by synthesis and compared with their RTL in the netlist bench.
module bram_modes (
  input  logic        clk,

  // SIMPLE DUAL PORT, 512 x 36, BYTE WRITE ENABLES
  input  logic [8:0]  wide_write_address,
  input  logic [3:0]  wide_write_enable,
  input  logic [35:0] wide_write_data,
  input  logic [8:0]  wide_read_address,
  input  logic        wide_read_enable,
  output logic [35:0] wide_read_data,

  // DUAL PORT, 2048 x 9, READ BEFORE WRITE ON THE WRITE PORT
  input  logic [10:0] byte_address_a,
  input  logic        byte_write_a,
  input  logic [8:0]  byte_data_a,
  output logic [8:0]  byte_read_a,
  input  logic [10:0] byte_address_b,
  input  logic        byte_read_enable_b,
  output logic [8:0]  byte_read_b,

  // SINGLE PORT, 1024 x 18, BYTE ENABLES AND OUTPUT RESET
  input  logic [9:0]  half_address,
  input  logic        half_enable,
  input  logic [1:0]  half_write,
  input  logic [17:0] half_data,
  input  logic        half_reset,
  input  logic        half_async_reset,
  output logic [17:0] half_read,
  output logic [17:0] half_read_async
);

  logic [35:0] wide [512];
  logic [8:0]  bytes [2048];
  logic [17:0] halves [1024];
  logic [17:0] halves_async [1024];

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 4; lane++)
      if (wide_write_enable[lane]) wide[wide_write_address][9 * lane +: 9] <= wide_write_data[9 * lane +: 9];
    if (wide_read_enable) wide_read_data <= wide[wide_read_address];
  end

  always_ff @(posedge clk) begin
    if (byte_write_a) bytes[byte_address_a] <= byte_data_a;
    byte_read_a <= bytes[byte_address_a];
  end

  always_ff @(posedge clk) begin
    if (byte_read_enable_b) byte_read_b <= bytes[byte_address_b];
  end

  always_ff @(posedge clk) begin
    if (half_enable) begin
      if (half_write[0]) halves[half_address][8:0] <= half_data[8:0];
      if (half_write[1]) halves[half_address][17:9] <= half_data[17:9];
    end
    if (half_reset) half_read <= '0;
    else if (half_enable) half_read <= halves[half_address];
  end

  always_ff @(posedge clk) begin
    if (half_enable && half_write[0]) halves_async[half_address] <= half_data;
  end

  always_ff @(posedge clk or posedge half_async_reset) begin
    if (half_async_reset) half_read_async <= '0;
    else if (half_enable)  half_read_async <= halves_async[half_address];
  end

endmodule
