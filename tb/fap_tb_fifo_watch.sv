`timescale 1ns/1ps
// Watch of one crossing FIFO around the release of either side's reset.
module fap_tb_fifo_watch (
  input logic wr_clk,
  input logic wr_rst_n,
  input logic wr_en,
  input logic wr_ready,
  input logic wr_flush,
  input logic rd_clk,
  input logic rd_rst_n,
  input logic rd_en,
  input logic rd_valid,
  input logic rd_flush
);
  import fap_tb_pkg::*;

  localparam int LIMIT = 1 << 20;

  // SIDE STATE
  // Age counts the side's clock edges since its reset flops released, 0 while in reset. Cycle 1 is the first
  // edge at which the side's logic runs.
  int wr_age = 0, rd_age = 0;
  bit wr_open = 1'b0, rd_open = 1'b0;
  bit wr_moved = 1'b0, rd_moved = 1'b0;

  string path;

  initial path = $sformatf("%m");

  function automatic string where();
    return path;
  endfunction

  // WRITE SIDE
  always @(posedge wr_clk) begin
    if (wr_rst_n !== 1'b1) begin
      wr_age = 0;
      wr_open = 1'b0;
      wr_moved = 1'b0;
    end else begin
      if (wr_age < LIMIT) wr_age++;
      if (wr_age == 1)
        log_line($sformatf("FIRST %s wr %0.3f %0d %0d %0d", where(), $realtime, wr_en === 1'b1,
                           wr_en === 1'b1 && wr_ready === 1'b1, wr_flush === 1'b1));
      if (wr_ready === 1'b1 && wr_flush === 1'b1)
        fail($sformatf("%s: write side ready during its reset handshake", where()));
      if (wr_age == 1 && wr_en === 1'b1 && wr_ready === 1'b1)
        fail($sformatf("%s: write accepted in the first cycle after reset", where()));
      if (!wr_open && wr_flush !== 1'b1) begin
        wr_open = 1'b1;
        log_line($sformatf("OPEN %s wr %0d %0.3f", where(), wr_age, $realtime));
      end
      if (!wr_moved && wr_en === 1'b1 && wr_ready === 1'b1) begin
        wr_moved = 1'b1;
        log_line($sformatf("XFER %s wr %0d %0.3f", where(), wr_age, $realtime));
      end
    end
  end

  // READ SIDE
  always @(posedge rd_clk) begin
    if (rd_rst_n !== 1'b1) begin
      rd_age = 0;
      rd_open = 1'b0;
      rd_moved = 1'b0;
    end else begin
      if (rd_age < LIMIT) rd_age++;
      if (rd_age == 1)
        log_line($sformatf("FIRST %s rd %0.3f %0d %0d %0d", where(), $realtime, rd_en === 1'b1,
                           rd_en === 1'b1 && rd_valid === 1'b1, rd_flush === 1'b1));
      if (rd_valid === 1'b1 && rd_flush === 1'b1)
        fail($sformatf("%s: read side valid during its reset handshake", where()));
      if (rd_age == 1 && rd_en === 1'b1 && rd_valid === 1'b1)
        fail($sformatf("%s: read accepted in the first cycle after reset", where()));
      if (!rd_open && rd_flush !== 1'b1) begin
        rd_open = 1'b1;
        log_line($sformatf("OPEN %s rd %0d %0.3f", where(), rd_age, $realtime));
      end
      if (!rd_moved && rd_en === 1'b1 && rd_valid === 1'b1) begin
        rd_moved = 1'b1;
        log_line($sformatf("XFER %s rd %0d %0.3f", where(), rd_age, $realtime));
      end
    end
  end

endmodule
