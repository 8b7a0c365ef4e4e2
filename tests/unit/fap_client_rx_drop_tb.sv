// Client port receive alone: every drop its counters count leaves once on the drop strobe, with its reason.
`timescale 1ns/1ps
module fap_client_rx_drop_tb;
  import fap_pkg::*;

  logic         clk = 0, rst_n = 0;
  logic [31:0]  now = 0;
  logic         reg_req = 0, reg_write = 0;
  logic [11:0]  reg_addr = 0;
  logic [31:0]  reg_wdata = 0;
  logic         reg_ack, reg_error;
  logic [31:0]  reg_rdata;
  logic         rx_valid = 0, rx_flush = 0;
  logic [31:0]  rx_data = 0;
  logic [3:0]   rx_ctrl = 0;
  logic         cmpl_valid, head_valid, drop_valid, port_enable;
  logic         head_pop = 0;
  fap_desc_t    cmpl_desc, head_desc;
  logic [287:0] buf_rd_data;
  logic [1:0]   port_class;
  logic [3:0]   drop_reason;

  fap_client_rx #(.PORT(5), .ENABLE_RESET(1'b1), .CLASS_RESET(CLASS_FRONTHAUL)) dut (
    .clk, .rst_n, .now, .reg_phase(1'b1), .reg_req, .reg_write, .reg_addr, .reg_wdata, .reg_ack, .reg_error,
    .reg_rdata, .rx_valid, .rx_data, .rx_ctrl, .rx_flush, .cmpl_valid, .cmpl_desc, .drop_valid, .drop_reason,
    .head_valid, .head_desc, .head_pop, .buf_rd_en(1'b0), .buf_rd_addr(9'd0), .buf_rd_data, .port_class,
    .port_enable
  );

  int frames = 20000;
  int errors = 0;
  bit done = 0;

  always #5 clk = !clk;

  always @(posedge clk) now <= now + 1;

  // WORD DRIVER
  task automatic word(input logic [31:0] data, input logic [3:0] ctrl);
    @(negedge clk);
    rx_valid = 1'b1;
    rx_data  = data;
    rx_ctrl  = ctrl;
    rx_flush = 1'b0;
  endtask

  task automatic idle(input int cycles);
    for (int i = 0; i < cycles; i++) begin
      @(negedge clk);
      rx_valid = 1'b0;
      rx_flush = 1'b0;
    end
  endtask

  task automatic flush();
    @(negedge clk);
    rx_valid = 1'b0;
    rx_flush = 1'b1;
  endtask

  function automatic logic [31:0] crc_byte(input logic [31:0] crc, input logic [7:0] data);
    logic [31:0] next = crc;
    for (int i = 0; i < 8; i++) next = (next[0] ^ data[i]) ? ((next >> 1) ^ 32'hEDB88320) : (next >> 1);
    return next;
  endfunction

  // FRAMES
  // A frame is cut short (abort) or followed by a flush, and its trailing gap is often zero, so that the
  // next start word lands in the cycle after the fate of the frame before it.
  task automatic send_frame();
    byte unsigned bytes [$];
    logic [31:0] crc, data;
    logic [3:0] ctrl;
    int length, kind, cut_at, error_at;

    kind = $urandom % 20;
    if (kind == 0) begin
      word({24'h555455, XGMII_START}, 4'b0001);
      return;
    end
    word({24'h555555, XGMII_START}, 4'b0001);
    if (kind == 1) begin
      word(32'hD5555554, 4'b0000);
      return;
    end
    word(32'hD5555555, 4'b0000);

    case ($urandom % 8)
      0:       length = $urandom % 64;
      1:       length = 1523 + $urandom % 20;
      default: length = 64 + $urandom % 120;
    endcase
    for (int i = 0; i < length - 4; i++) bytes.push_back(8'($urandom));
    if (length >= 14) begin
      case ($urandom % 3)
        0: begin bytes[12] = 8'hAE; bytes[13] = 8'hFE; end
        1: begin bytes[12] = 8'hFC; bytes[13] = 8'h3D; end
        default: ;
      endcase
    end
    crc = '1;
    foreach (bytes[i]) crc = crc_byte(crc, bytes[i]);
    crc = ~crc;
    if ($urandom % 6 == 0) crc[3] = !crc[3];
    for (int i = 0; i < 4 && bytes.size() < length; i++) bytes.push_back(crc[8*i +: 8]);

    cut_at   = (kind == 2 || kind == 3) ? $urandom % (length / 4 + 1) : -1;
    error_at = (kind == 4) ? $urandom % (length + 1) : -1;
    for (int w = 0; w <= length / 4; w++) begin
      if (w == cut_at) begin
        if (kind == 3) flush();
        return;
      end
      data = '0;
      ctrl = '0;
      for (int lane = 0; lane < 4; lane++) begin
        int index = 4 * w + lane;
        if (index < length) begin
          data[8*lane +: 8] = bytes[index];
          if (index == error_at) begin
            data[8*lane +: 8] = XGMII_ERROR;
            ctrl[lane]        = 1'b1;
          end
        end else begin
          data[8*lane +: 8] = (index == length) ? XGMII_TERM : XGMII_IDLE;
          ctrl[lane]        = 1'b1;
        end
      end
      word(data, ctrl);
    end
  endtask

  initial begin
    if ($value$plusargs("frames=%d", frames)) ;
    idle(4);
    rst_n = 1'b1;
    idle(2);
    for (int f = 0; f < frames; f++) begin
      send_frame();
      if ($urandom % 2 == 0) idle($urandom % 3);
    end
    idle(20);
    done = 1'b1;
  end

  // ENABLE WRITES AND HEAD POPS
  task automatic write_enable(input logic value);
    @(negedge clk);
    reg_req   = 1'b1;
    reg_write = 1'b1;
    reg_addr  = 12'h000;
    reg_wdata = {31'h0, value};
    @(negedge clk);
    reg_req = 1'b0;
  endtask

  initial begin
    @(posedge rst_n);
    while (!done) begin
      repeat (100 + $urandom % 600) @(negedge clk);
      write_enable(1'b0);
      repeat (5 + $urandom % 40) @(negedge clk);
      write_enable(1'b1);
    end
  end

  // The buffer drains in some stretches and fills in others, so that frames also find it full.
  always @(negedge clk) head_pop = head_valid && now[15] && ($urandom % 8 == 0);

  // CHECK
  // Each cycle's counted drops are queued in rising reason order. The strobe must give them back in that
  // order, at most two behind.
  int expected [$];
  int counted [9];
  int strobed [9];
  int pairs = 0;
  int stored = 0, most_used = 0;
  logic [8:0] drops;

  always @(posedge clk) begin
    if (rst_n) begin
      if (drop_valid) begin
        if (expected.size() == 0) begin
          errors++;
          if (errors < 10) $display("ERROR %0d: drop strobe with reason %0d and no counted drop", now, drop_reason);
        end else begin
          if (int'(drop_reason) != expected[0]) begin
            errors++;
            if (errors < 10) $display("ERROR %0d: drop strobe reason %0d, counted %0d", now, drop_reason, expected[0]);
          end
          void'(expected.pop_front());
        end
        if (drop_reason < 9) strobed[drop_reason]++;
      end
      if (cmpl_valid) stored++;
      if (int'(dut.used_words) > most_used) most_used = int'(dut.used_words);
      drops = dut.count_event[10:2];
      if ($countones(drops) > 1) pairs++;
      for (int r = 0; r < 9; r++) begin
        if (drops[r]) begin
          expected.push_back(r);
          counted[r]++;
        end
      end
      if (expected.size() > 2) begin
        errors++;
        if (errors < 10) $display("ERROR %0d: %0d counted drops wait for the strobe", now, expected.size());
      end
    end
  end

  final begin
    $display("pairs %0d, frames stored %0d, most buffer words in use %0d", pairs, stored, most_used);
    for (int r = 0; r < 9; r++) begin
      $display("reason %0d counted %0d strobed %0d", r, counted[r], strobed[r]);
      if (counted[r] == 0) begin
        errors++;
        $display("ERROR: reason %0d never counted", r);
      end
    end
    if (expected.size() != 0) errors++;
    if (pairs == 0) begin
      errors++;
      $display("ERROR: no cycle counted two drops");
    end
    if (errors == 0) $display("PASS");
    else             $display("FAIL");
  end

  initial begin
    wait (done);
    $finish;
  end

endmodule
