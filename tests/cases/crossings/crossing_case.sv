// A crossing FIFO, the register handshake and one level taken into the core without a synchronizer.
module crossing_case (
  input  logic       core_clk,
  input  logic       trunk_rx_clk,
  input  logic       rst_n,
  input  logic       push,
  input  logic [7:0] push_data,
  input  logic       start,
  input  logic       write,
  input  logic       level,
  output logic [7:0] word,
  output logic       done,
  output logic       answer,
  output logic       link_up_q
);

  logic core_rst_n, link_rst_n;

  fap_reset_sync u_core_reset (.clk(core_clk), .rst_n_in(rst_n), .rst_n_out(core_rst_n));
  fap_reset_sync u_link_reset (.clk(trunk_rx_clk), .rst_n_in(rst_n), .rst_n_out(link_rst_n));

  // FIFO
  logic       rd_valid;
  logic [7:0] rd_data;

  /* verilator lint_off PINCONNECTEMPTY */
  fap_async_fifo #(.WIDTH(8), .DEPTH_LOG2(4)) u_fifo (
    .wr_clk(core_clk), .wr_rst_n(core_rst_n), .wr_en(push), .wr_data(push_data), .wr_ready(), .wr_flush(),
    .rd_clk(trunk_rx_clk), .rd_rst_n(link_rst_n), .rd_en(1'b1), .rd_valid(rd_valid), .rd_data(rd_data),
    .rd_flush()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  always_ff @(posedge trunk_rx_clk) begin
    if (rd_valid) word <= rd_data;
  end

  // REGISTER HANDSHAKE
  logic [31:0] count, rdata, stored;
  logic        link_req, link_write, link_error;
  logic [7:0]  link_addr;
  logic [31:0] link_wdata, link_rdata;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) count <= '0;
    else             count <= count + 32'd1;
  end

  /* verilator lint_off PINCONNECTEMPTY */
  fap_lvds_reg_cross #(.LATENCY(2)) u_cross (
    .core_clk, .core_rst_n, .start, .write, .addr(count[7:0]), .wdata(count), .done, .error(), .rdata,
    .link_clk(trunk_rx_clk), .link_rst_n, .link_req, .link_write, .link_addr, .link_wdata, .link_error,
    .link_rdata
  );
  /* verilator lint_on PINCONNECTEMPTY */

  always_ff @(posedge trunk_rx_clk or negedge link_rst_n) begin
    if (!link_rst_n) begin
      stored     <= '0;
      link_rdata <= '0;
      link_error <= 1'b0;
    end else if (link_req) begin
      if (link_write) stored <= link_wdata;
      link_rdata <= stored ^ {24'b0, link_addr};
      link_error <= link_addr == 8'hff;
    end
  end

  assign answer = ^rdata;

  // LEVEL WITHOUT A SYNCHRONIZER
  logic up;

  always_ff @(posedge trunk_rx_clk or negedge link_rst_n) begin
    if (!link_rst_n) up <= 1'b0;
    else             up <= level;
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) link_up_q <= 1'b0;
    else             link_up_q <= up;
  end

endmodule
