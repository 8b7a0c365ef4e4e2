// Receive bridge against a stalling core clock: frame-level scoreboard and counter check.
`timescale 1ns/1ps
module fap_rgmii_overflow_tb;
  import fap_pkg::*;

  logic rx_clk = 0, tx_clk = 0, core_clk = 0;
  logic rst_n = 0, rx_rst_n = 0, tx_rst_n = 0;
  logic [3:0] rxd_rise = 0, rxd_fall = 0;
  logic rx_ctl_rise = 0, rx_ctl_fall = 0;
  logic rx_valid, rx_flush, tx_ready, reg_ack, reg_error;
  logic [31:0] rx_data, reg_rdata;
  logic [3:0] rx_ctrl, txd_rise, txd_fall;
  logic tx_ctl_rise, tx_ctl_fall;

  fap_rgmii_bridge dut (
    .clk(core_clk), .rst_n, .reg_phase(1'b0), .reg_req(1'b0), .reg_write(1'b0), .reg_addr(12'd0),
    .reg_wdata(32'd0), .reg_ack, .reg_error, .reg_rdata,
    .rx_valid, .rx_data, .rx_ctrl, .rx_flush,
    .tx_valid(1'b0), .tx_data(32'd0), .tx_ctrl(4'd0), .tx_ready,
    .rgmii_rx_clk(rx_clk), .rgmii_rx_rst_n(rx_rst_n), .rxd_rise, .rxd_fall, .rx_ctl_rise, .rx_ctl_fall,
    .rx_delay_load(), .rx_delay_move(), .rx_delay_direction(),
    .rgmii_tx_clk(tx_clk), .rgmii_tx_rst_n(tx_rst_n), .txd_rise, .txd_fall, .tx_ctl_rise, .tx_ctl_fall
  );

  bit trace = 0;
  int frames = 3000, reset_mode = 0, stall_permille = 30, errors = 0;
  bit done = 0;

  always #4 rx_clk = !rx_clk;
  always #4.2 tx_clk = !tx_clk;

  // CORE CLOCK WITH STALLS
  initial begin
    forever begin
      #12.8 core_clk = 1;
      #12.8 core_clk = 0;
      if (($urandom % 1000) < stall_permille) #(100 + $urandom % 700);
    end
  end

  // SENT FRAMES
  typedef struct { bit bad; int length; logic [8:0] bytes [$]; } frame_t;
  frame_t sent [$];
  logic [8:0] delivered [$][$];
  bit cut_by_flush [$];

  task automatic symbol(input logic dv, input logic er, input logic [7:0] value);
    @(negedge rx_clk);
    rx_ctl_rise = dv; rx_ctl_fall = dv ^ er;
    rxd_rise = value[3:0]; rxd_fall = value[7:4];
  endtask

  task automatic gap(input int cycles);
    for (int i = 0; i < cycles; i++) symbol(1'b0, 1'b0, 8'hDD);   // link up, 1000 Mb/s, full duplex
  endtask

  task automatic send(input int index);
    frame_t f;
    int preamble, bad_at, length;
    preamble = ($urandom % 5 == 0) ? 1 + $urandom % 7 : 7;
    f.bad = ($urandom % 20 == 0);
    bad_at = $urandom % 3;
    length = 8 + $urandom % 113;
    if (trace) $display("FS %0d %0t %0d", index, $time, f.bad);
    for (int i = 0; i < preamble; i++)
      if (f.bad && i == bad_at) symbol(1'b1, 1'b0, 8'h12);
      else symbol(1'b1, 1'b0, 8'h55);
    if (f.bad && bad_at >= preamble) symbol(1'b1, 1'b0, 8'h12);
    symbol(1'b1, 1'b0, 8'hD5);
    for (int i = 0; i < length; i++) begin
      logic [7:0] value;
      logic er;
      value = 8'($urandom);
      er = i != length - 1 && ($urandom % 200 == 0);
      symbol(1'b1, er, value);
      f.bytes.push_back(er ? {1'b1, XGMII_ERROR} : {1'b0, value});
    end
    f.length = length;
    if (trace) $display("FE %0d %0t", index, $time);
    sent.push_back(f);
  endtask

  // CORE SIDE PARSER
  logic [8:0] current [$];
  int state = 0;    // 0 outside, 1 start seen, 2 data
  always @(posedge core_clk) begin
    if (rst_n && rx_flush && state != 0) begin
      state = 0;
      current.delete();
    end else if (rst_n && rx_valid) begin
      if (rx_ctrl == 4'b0001 && rx_data == 32'h555555FB) begin
        if (state != 0) begin errors++; $display("%t start word inside a frame", $time); end
        state = 1;
        current.delete();
      end else if (state == 1) begin
        if (!(rx_ctrl == 4'b0000 && rx_data == 32'hD5555555)) begin
          if (rx_data == 32'h0707FDFE && rx_ctrl == 4'hF) begin
            delivered.push_back('{9'h1FE});
            state = 0;
          end else begin
            errors++; $display("%t no SFD word after the start word: %h %h", $time, rx_ctrl, rx_data);
            state = 0;
          end
        end else state = 2;
      end else if (state == 2) begin
        for (int i = 0; i < 4 && state == 2; i++) begin
          if (rx_ctrl[i] && rx_data[8*i +: 8] == XGMII_TERM) begin
            delivered.push_back(current);
            current.delete();
            state = 0;
          end else current.push_back({rx_ctrl[i], rx_data[8*i +: 8]});
        end
      end else if (!(rx_ctrl == 4'hF && rx_data == 32'h07070707)) begin
        errors++; $display("%t word outside a frame: %h %h", $time, rx_ctrl, rx_data);
      end
    end
  end

  // EVENTS
  int events [6];
  always @(posedge core_clk)
    if (rst_n) for (int i = 0; i < 6; i++) events[i] += int'(dut.count_event[i]);

  int source_events [5];
  always @(posedge rx_clk)
    if (dut.rx_rst_n) for (int i = 0; i < 5; i++) begin
      source_events[i] += int'(dut.rx_source[i]);
      if (dut.rx_source[i] && trace) $display("EV %0d %0t", i, $time);
    end

  // RESETS
  initial begin
    if (!$value$plusargs("frames=%d", frames)) frames = 3000;
    void'($value$plusargs("reset=%d", reset_mode));
    trace = $test$plusargs("trace");
    void'($value$plusargs("stall=%d", stall_permille));
    #100 rx_rst_n = 1; tx_rst_n = 1;
    #200 rst_n = 1;
    if (reset_mode != 0) begin
      while (!done) begin
        #(20000 + $urandom % 30000);
        if ($urandom % 2) begin rst_n = 0; #(100 + $urandom % 300); rst_n = 1; end
        else begin rx_rst_n = 0; #(100 + $urandom % 300); rx_rst_n = 1; end
      end
    end
  end

  function automatic bit same(input int d, input int k);
    if (delivered[d].size() != sent[k].bytes.size()) return 0;
    foreach (sent[k].bytes[b]) if (delivered[d][b] != sent[k].bytes[b]) return 0;
    return 1;
  endfunction

  // STIMULUS AND FINAL CHECK
  initial begin
    int complete, cut, dropped, bad_sent, with_error, index;
    gap(200);
    while (dut.u_rx.flushing || !dut.u_rx.port_up) gap(1);
    gap(20);
    for (int n = 0; n < frames; n++) begin
      send(n);
      gap(3 + $urandom % 38);
    end
    gap(400);
    done = 1;
    #2000;

    complete = 0; cut = 0; dropped = 0; bad_sent = 0; with_error = 0; index = 0;
    foreach (sent[k]) if (sent[k].bad) bad_sent++;
    foreach (delivered[d]) begin
      bit matched;
      matched = 0;
      while (index < sent.size() && !matched) begin
        frame_t f;
        f = sent[index];
        index++;
        if (f.bad) continue;
        if (same(d, index - 1)) begin
          complete++; if (trace) $display("OK %0d", index - 1);
          foreach (f.bytes[b]) if (f.bytes[b][8]) begin with_error++; break; end
          matched = 1;
        end else if (delivered[d].size() >= 1 && delivered[d].size() <= f.bytes.size() + 1 &&
                     delivered[d][$] == 9'h1FE) begin
          bit prefix;
          prefix = 1;
          for (int b = 0; b < delivered[d].size() - 1; b++) if (delivered[d][b] != f.bytes[b]) prefix = 0;
          if (prefix) begin cut++; matched = 1; if (trace) $display("CUT %0d", index - 1); end
          else dropped++;
        end else dropped++;
      end
      if (!matched) begin
        errors++;
        $display("delivered frame %0d of %0d bytes matches no sent frame", d, delivered[d].size());
        foreach (delivered[d][b]) $write("%h ", delivered[d][b]); $display("");
        foreach (sent[0].bytes[b]) $write("%h ", sent[0].bytes[b]); $display("");
        break;
      end
    end
    while (index < sent.size()) begin if (!sent[index].bad) dropped++; index++; end

    $display("sent %0d (%0d bad preamble), complete %0d (%0d with errors), cut %0d, dropped %0d",
             sent.size(), bad_sent, complete, with_error, cut, dropped);
    $display("events: frames %0d errors %0d preamble %0d overflow %0d down %0d flush %0d",
             events[0], events[1], events[2], events[3], events[4], events[5]);
    $display("source events: frames %0d errors %0d preamble %0d overflow %0d down %0d",
             source_events[0], source_events[1], source_events[2], source_events[3], source_events[4]);
    if (reset_mode == 0) begin
      if (events[0] != complete)              begin errors++; $display("RX_FRAMES %0d, complete %0d", events[0], complete); end
      if (events[1] != with_error)            begin errors++; $display("RX_ERRORS %0d, expected %0d", events[1], with_error); end
      // A frame that starts while an abort word waits is dropped as an overflow, whatever its preamble.
      if (events[2] > bad_sent || events[2] + events[3] != bad_sent + cut + dropped) begin
        errors++;
        $display("PREAMBLE %0d and RX_OVERFLOWS %0d for %0d bad preambles, %0d cut and %0d dropped", events[2],
                 events[3], bad_sent, cut, dropped);
      end
      if (events[4] != 0 || events[5] != 0)   begin errors++; $display("unexpected down or flush events"); end
      if (stall_permille > 0 && cut == 0)     begin errors++; $display("no frame was cut, the overflow path is untested"); end
    end
    if (errors == 0) $display("PASS");
    else $display("FAIL %0d errors", errors);
    $finish;
  end
endmodule
