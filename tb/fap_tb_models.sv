`timescale 1ns/1ps
// Self-test of the testbench models against small behavioural partners, including faults they must flag.
module fap_tb_models;
  import fap_tb_pkg::*;

  int    checks = 0;
  int    failed = 0;
  string run_dir = "build/tb/models";

  task automatic check(input bit condition, input string what);
    checks++;
    if (!condition) begin
      failed++;
      fail($sformatf("check failed: %s", what));
    end
  endtask

  // A planted fault must raise at least one model error, which is then taken back.
  task automatic expect_flagged(input int baseline, input string what);
    checks++;
    if (error_count == baseline) begin
      failed++;
      $display("FAIL %s was not flagged", what);
    end else begin
      $display("flagged as expected: %s", what);
      error_count = baseline;
    end
  endtask

  // OSCILLATOR
  logic osc_clk;
  fap_tb_oscillator #(.FREQUENCY_MHZ(25.0)) u_osc (.clk(osc_clk));

  task automatic test_oscillator();
    real first, last;
    @(posedge osc_clk);
    first = $realtime;
    repeat (1000) @(posedge osc_clk);
    last = $realtime;
    check((last - first) / 1000.0 > 39.99599 && (last - first) / 1000.0 < 39.99601,
          $sformatf("oscillator period %0.6f ns at +100 ppm", (last - first) / 1000.0));
  endtask

  // RGMII PHY WITH A LOOPBACK RETIMER
  logic       phy_rst_n = 1'b0;
  logic       phy_rxc, phy_rx_ctl;
  logic [3:0] phy_rxd;
  logic       loop_tx_ctl = 1'b0;
  logic [3:0] loop_txd = 4'h0;
  real        loop_skew = 0.0;        // planted fault: data launched late after TXC
  logic [3:0] loop_low;
  logic       loop_dv, loop_dv_q = 1'b0, loop_er_q = 1'b0;
  logic [7:0] loop_byte = 8'h00, loop_launch = 8'h00;
  logic       loop_en = 1'b0, loop_er = 1'b0;

  wire phy_mdio;

  pullup (phy_mdio);

  fap_tb_rgmii_phy #(.BOARD(0), .PORT(5)) u_phy (
    .phy_rst_n(phy_rst_n), .rxc(phy_rxc), .rx_ctl(phy_rx_ctl), .rxd(phy_rxd),
    .txc(phy_rxc), .tx_ctl(loop_tx_ctl), .txd(loop_txd), .mdc(1'b0), .mdio(phy_mdio)
  );

  // The PHY comes out of reset with its receive clock delay off, so the retimer samples a board insertion later.
  real loop_insertion = 2.25;

  always @(posedge phy_rxc) begin
    #(loop_insertion);
    loop_low = phy_rxd;
    loop_dv = phy_rx_ctl;
  end

  always @(negedge phy_rxc) begin
    #(loop_insertion);
    loop_byte = {phy_rxd, loop_low};
    loop_er_q = phy_rx_ctl ^ loop_dv;
    loop_dv_q = loop_dv;
  end

  always @(posedge phy_rxc) begin
    loop_launch = loop_byte;
    loop_en = loop_dv_q;
    loop_er = loop_er_q;
    #(loop_skew);
    loop_txd = loop_launch[3:0];
    loop_tx_ctl = loop_en;
  end

  always @(negedge phy_rxc) begin
    #(loop_skew);
    loop_txd = loop_launch[7:4];
    loop_tx_ctl = loop_en ^ loop_er;
  end

  logic [63:0] sent_hash[$];
  bit          sent_good[$];
  logic [7:0]  frame[$];

  // Frames of random content with a good FCS, one of them with RX_ER, written as a stimulus file.
  task automatic write_phy_stimulus(input string path, input int count);
    int fd, length;
    logic [63:0] state, hash;
    logic [31:0] crc;
    fd = $fopen(path, "w");
    state = 64'h1234;
    for (int seq = 0; seq < count; seq++) begin
      state = random_next(state);
      length = 64 + int'(state[31:0] % 200);
      frame.delete();
      crc = 32'hFFFFFFFF;
      for (int i = 0; i < length - 4; i++) begin
        state = random_next(state);
        frame.push_back(state[7:0]);
        crc = crc_add(crc, state[7:0]);
      end
      crc = ~crc;
      frame.push_back(crc[7:0]);
      frame.push_back(crc[15:8]);
      frame.push_back(crc[23:16]);
      frame.push_back(crc[31:24]);
      hash = FNV_OFFSET;
      foreach (frame[i]) hash = fnv_add(hash, frame[i]);
      sent_hash.push_back(hash);
      sent_good.push_back(seq != 3);
      $fdisplay(fd, "F %0d %0.3f %0d %0d %0d", seq, seq == 6 ? 3000.0 : 0.0, 12 + seq % 3, seq == 3 ? 20 : -1,
                length);
      foreach (frame[i]) $fwrite(fd, "%02h ", frame[i]);
      $fwrite(fd, "\n");
    end
    $fclose(fd);
  endtask

  task automatic measure_rxc(output real mhz);
    real first;
    @(posedge phy_rxc);
    first = $realtime;
    repeat (2000) @(posedge phy_rxc);
    mhz = 2000.0 * 1000.0 / ($realtime - first);
  endtask

  task automatic test_phy();
    real mhz;
    int baseline;
    write_phy_stimulus({run_dir, "/phy.txt"}, 10);
    u_phy.load({run_dir, "/phy.txt"});
    check(u_phy.frame_seq.size() == 10, "phy loaded 10 frames");
    phy_rst_n = 1'b1;
    #(u_phy.start_delay + u_phy.link_delay + 200.0);
    measure_rxc(mhz);
    check(mhz > 125.0 * (1.0 + 62.0e-6) - 0.0001 && mhz < 125.0 * (1.0 + 62.0e-6) + 0.0001,
          $sformatf("receive clock %0.6f MHz at +62 ppm", mhz));

    u_phy.go_time = $realtime;
    wait (u_phy.frames_received == 10 || $realtime > u_phy.go_time + 30000.0);
    #100;
    check(u_phy.frames_received == 10, $sformatf("%0d of 10 frames looped back", u_phy.frames_received));
    for (int i = 0; i < 10 && i < u_phy.received_hash.size(); i++) begin
      check(u_phy.received_hash[i] == sent_hash[i], $sformatf("frame %0d content", i));
      check(u_phy.received_good[i] == sent_good[i], $sformatf("frame %0d error flag", i));
    end

    // wander stays inside its limit and moves
    u_phy.wander_step = 40.0;
    u_phy.wander_interval = 200.0;
    #20000;
    check(u_phy.ppm <= 100.0 && u_phy.ppm >= -100.0 && u_phy.ppm != 62.0,
          $sformatf("wandered to %0.2f ppm", u_phy.ppm));
    u_phy.wander_step = 0.0;

    // a stopped clock cuts the frame on the wire
    write_phy_stimulus({run_dir, "/phy_long.txt"}, 2);
    u_phy.load({run_dir, "/phy_long.txt"});
    u_phy.go_time = $realtime;
    wait (u_phy.state == 2);
    #200;
    u_phy.clock_enable = 1'b0;
    #2000;
    check(u_phy.frames_cut == 1, "clock stop cut one frame");
    u_phy.clock_enable = 1'b1;
    wait (u_phy.frames_received == 12 || $realtime > u_phy.go_time + 20000.0);
    #100;
    check(u_phy.frames_received == 12, $sformatf("%0d frames after the restart", u_phy.frames_received));
    if (u_phy.received_good.size() == 12) begin
      check(!u_phy.received_good[10], "the cut frame arrives bad");
      check(u_phy.received_good[11], "the frame after the restart arrives good");
    end

    // planted fault: transmit data late against TXC
    baseline = error_count;
    loop_skew = 1.5;
    write_phy_stimulus({run_dir, "/phy_late.txt"}, 1);
    u_phy.load({run_dir, "/phy_late.txt"});
    wait (u_phy.frames_received == 13 || $realtime > u_phy.go_time + 40000.0);
    loop_skew = 0.0;
    #100;
    expect_flagged(baseline, "transmit data 1.5 ns after TXC (setup)");
  endtask

  // CABLE
  logic [18:0] cable_a_tx = '0, cable_b_tx = '0;
  logic [18:0] cable_b_rx_p, cable_b_rx_n, cable_a_rx_p, cable_a_rx_n;
  real         arrival [19];
  int          edges [19];

  fap_tb_cable u_cable (
    .a_tx(cable_a_tx), .b_rx_p(cable_b_rx_p), .b_rx_n(cable_b_rx_n),
    .b_tx(cable_b_tx), .a_rx_p(cable_a_rx_p), .a_rx_n(cable_a_rx_n)
  );

  for (genvar lane = 0; lane < 19; lane++) begin : g_arrival
    initial edges[lane] = 0;
    always @(cable_b_rx_p[lane]) begin
      arrival[lane] = $realtime;
      edges[lane]++;
    end
  end

  task automatic test_cable();
    real start, skew;
    int count [19];
    for (int lane = 0; lane < 19; lane++) begin
      skew = lane == 18 ? 0.0 : -2.0 + 4.0 * lane / 17.0;
      u_cable.set_skew(0, lane, 6.0, skew);
    end
    #20;
    start = $realtime;
    cable_a_tx = '1;
    #30;
    for (int lane = 0; lane < 19; lane++) begin
      skew = lane == 18 ? 0.0 : -2.0 + 4.0 * lane / 17.0;
      check(arrival[lane] - start > 6.0 + skew * 1000.0 / 600.0 - 0.0015 &&
            arrival[lane] - start < 6.0 + skew * 1000.0 / 600.0 + 0.0015,
            $sformatf("lane %0d delay %0.4f ns", lane, arrival[lane] - start));
    end
    check(cable_b_rx_n == '0, "negative legs follow");

    // a pulse shorter than the delay survives
    foreach (count[lane]) count[lane] = edges[lane];
    cable_a_tx[4] = 1'b0;
    #0.4;
    cable_a_tx[4] = 1'b1;
    #30;
    check(edges[4] == count[4] + 2, "0.4 ns pulse kept");

    // pull and replace
    u_cable.pull(2);
    foreach (count[lane]) count[lane] = edges[lane];
    repeat (10) begin
      cable_a_tx = ~cable_a_tx;
      cable_b_tx = ~cable_b_tx;
      #1.667;
    end
    #30;
    check(cable_b_rx_p == '0 && cable_b_rx_n == '0 && cable_a_rx_p == '0, "pulled cable is quiet");
    check(edges[0] == count[0] + 1, "one edge to the idle level when pulled");
    u_cable.replace(2);
    cable_a_tx = ~cable_a_tx;
    #30;
    check(cable_b_rx_p == cable_a_tx && cable_b_rx_n == ~cable_a_tx, "replaced cable follows");
    check(cable_a_rx_p == cable_b_tx, "other direction follows");
  endtask

  // HYPERRAM WITH A BEHAVIOURAL HYPERBUS MASTER
  logic       hb_ck = 1'b0, hb_cs_n = 1'b1, hb_reset_n = 1'b0;
  logic [7:0] hb_dq_out = 8'h00;
  logic       hb_dq_oe = 1'b0, hb_rwds_out = 1'b0, hb_rwds_oe = 1'b0;
  wire  [7:0] hb_dq;
  wire        hb_rwds;
  int         hb_latency = 6;          // what the master believes CR0 holds
  real        hb_setup = 2.5;          // data to CK edge

  assign hb_dq   = hb_dq_oe ? hb_dq_out : 8'hzz;
  assign hb_rwds = hb_rwds_oe ? hb_rwds_out : 1'bz;

  fap_tb_hyperram #(.BOARD(0)) u_hram (
    .ck(hb_ck), .ck_n(~hb_ck), .cs_n(hb_cs_n), .reset_n(hb_reset_n), .rwds(hb_rwds), .dq(hb_dq)
  );

  // One transaction at 100 MHz. CK toggles on a 5 ns grid, command and write data lead each edge by hb_setup, and
  // read data are taken 4.5 ns after each edge.
  task automatic hb_until(input real when);
    if (when > $realtime + 0.0005) #(when - $realtime);
  endtask

  logic [7:0] hb_write_data[$];
  bit         hb_mask[$];
  logic [7:0] hb_read_data[$];

  task automatic hb_access(input logic [47:0] command, input int read_count);
    bit double_latency, zero_latency;
    int data_start, total;
    real start, when;
    hb_read_data.delete();
    zero_latency = !command[47] && command[46];
    hb_cs_n = 1'b0;
    hb_dq_oe = 1'b1;
    start = $realtime + 5.0;
    data_start = 1 << 30;
    total = 1 << 30;
    for (int k = 0; k < total; k++) begin
      when = start + 5.0 * k;
      if (k < 6) begin
        hb_until(when - hb_setup);
        hb_dq_out = command[47 - 8 * k -: 8];
      end else if (!command[47] && k >= data_start) begin
        hb_until(when - hb_setup);
        hb_dq_out = hb_write_data[k - data_start];
        hb_rwds_out = hb_mask.size() != 0 ? hb_mask[k - data_start] : 1'b0;
        hb_rwds_oe = !zero_latency;
      end else if (k == 6 && command[47]) begin
        hb_until(when - 3.5);
        hb_dq_oe = 1'b0;
      end
      hb_until(when);
      hb_ck = ~hb_ck;
      if (k == 2) double_latency = hb_rwds === 1'b1;
      if (k == 5) begin
        data_start = zero_latency ? 6 : 2 * (2 + hb_latency * (double_latency ? 2 : 1));
        total = data_start + (command[47] ? read_count : hb_write_data.size());
      end
      if (command[47] && k >= data_start) begin
        hb_until(when + 4.5);
        hb_read_data.push_back(hb_dq);
        check(hb_rwds === ((k - data_start) % 2 == 0), $sformatf("RWDS level at read byte %0d", k - data_start));
      end
    end
    hb_until(start + 5.0 * total + 2.0);
    hb_cs_n = 1'b1;
    hb_dq_oe = 1'b0;
    hb_rwds_oe = 1'b0;
    hb_write_data.delete();
    hb_mask.delete();
    #40;
  endtask

  function automatic logic [47:0] hb_command(input bit read, input bit register_space, input bit linear,
                                             input int word_address);
    return {read, register_space, linear, 29'(word_address >> 3), 13'd0, 3'(word_address)};
  endfunction

  task automatic test_hyperram();
    logic [7:0] pattern [128];
    bit same;
    int baseline;
    u_hram.power_up = 3000.0;
    u_hram.fpga_output = 0.0;             // this bench drives the pins itself, without FPGA cells or board
    u_hram.fpga_input = 0.0;
    u_hram.flight = 0.0;
    #500;
    hb_reset_n = 1'b1;
    #500;

    // planted fault: access before power-up
    baseline = error_count;
    hb_access(hb_command(1, 1, 1, 0), 2);
    expect_flagged(baseline, "access before power-up");
    #3000;

    hb_access(hb_command(1, 1, 1, 0), 2);
    check({hb_read_data[0], hb_read_data[1]} == 16'h0C81, "ID0 reads 0C81");

    // CR0: 4 clocks, fixed latency, 32-byte wrap
    hb_write_data.push_back(8'h8F);
    hb_write_data.push_back(8'hFF);
    hb_access(hb_command(0, 1, 1, 32'h800), 0);
    hb_latency = 4;
    check(u_hram.cr0 == 16'h8FFF, "CR0 written");

    for (int i = 0; i < 128; i++) begin
      pattern[i] = 8'(i * 7 + 3);
      hb_write_data.push_back(pattern[i]);
    end
    hb_access(hb_command(0, 0, 1, 32'h1234), 0);
    hb_access(hb_command(1, 0, 1, 32'h1234), 128);
    same = hb_read_data.size() == 128;
    for (int i = 0; i < 128 && same; i++) same = hb_read_data[i] == pattern[i];
    check(same, "128-byte burst reads back");

    for (int i = 0; i < 8; i++) begin
      hb_write_data.push_back(8'hA0 + 8'(i));
      hb_mask.push_back(i == 1 || i == 2 || i == 6);
    end
    hb_access(hb_command(0, 0, 1, 32'h1234), 0);
    hb_access(hb_command(1, 0, 1, 32'h1234), 8);
    check(hb_read_data.size() == 8 && hb_read_data[0] == 8'hA0 && hb_read_data[1] == 8'h0A &&
          hb_read_data[2] == 8'h11 && hb_read_data[3] == 8'hA3 && hb_read_data[6] == 8'h2D &&
          hb_read_data[7] == 8'hA7, "RWDS masks write bytes");

    // wrapped burst of 16 words starting at word 14 of its group
    hb_access(hb_command(1, 0, 0, 32'h124E), 8);
    check(hb_read_data.size() == 8 && hb_read_data[0] == 8'h6F && hb_read_data[1] == 8'h76 &&
          hb_read_data[4] == 8'hAB && hb_read_data[5] == 8'hB2, "wrapped burst turns at 32 bytes");

    // planted faults
    baseline = error_count;
    hb_setup = 0.0;
    hb_access(hb_command(1, 0, 1, 0), 2);
    hb_setup = 2.5;
    expect_flagged(baseline, "DQ changing on the CK edge");

    baseline = error_count;
    for (int i = 0; i < 810; i++) hb_write_data.push_back(8'(i));
    hb_access(hb_command(0, 0, 1, 0), 0);
    expect_flagged(baseline, "CS# low beyond 4 us");

    baseline = error_count;
    hb_write_data.push_back(8'h8F);
    hb_write_data.push_back(8'hEF);
    hb_access(hb_command(0, 1, 1, 32'h800), 0);
    hb_latency = 3;
    hb_access(hb_command(1, 0, 1, 0), 2);
    expect_flagged(baseline, "3-clock latency at 100 MHz");
  endtask

  // USB FIFO WITH A BEHAVIOURAL DEVICE-SIDE BRIDGE
  wire  [7:0] usb_data;
  logic       usb_clk, usb_rxf_n, usb_txe_n;
  logic       bridge_rd_n = 1'b1, bridge_wr_n = 1'b1, bridge_oe_n = 1'b1;
  logic [7:0] bridge_data = 8'h00;
  logic       bridge_data_oe = 1'b0;
  bit         bridge_rd_without_oe = 1'b0;   // planted fault
  logic [7:0] request[$], answer[$];
  logic [31:0] scratch = 32'h0;

  assign usb_data = bridge_data_oe ? bridge_data : 8'hzz;

  fap_tb_usb_host #(.BOARD(0)) u_usb (
    .usb_clk(usb_clk), .usb_data(usb_data), .rxf_n(usb_rxf_n), .txe_n(usb_txe_n),
    .rd_n(bridge_rd_n), .wr_n(bridge_wr_n), .oe_n(bridge_oe_n), .siwu_n(1'b1)
  );

  // The bridge below samples on the rising edge, so it needs the FIFO clock with no insertion.
  initial u_usb.clock_insertion = 0.0;

  function automatic int request_length(input logic [7:0] code);
    case (code)
      8'h52: return 3;
      8'h57: return 7;
      8'h54: return 6;
      default: return 1;
    endcase
  endfunction

  task automatic put(input logic [7:0] value);
    answer.push_back(value);
  endtask

  // Requests as the host bridge answers them, over a small register file.
  task automatic serve();
    logic [15:0] address;
    logic [31:0] value;
    bit known;
    int first, count;
    address = request.size() >= 3 ? {request[1], request[2]} : 16'h0;
    known = address == 16'h0000 || address == 16'h0004;
    case (request[0])
      8'h52: begin
        value = address == 16'h0000 ? 32'hFA500100 : scratch;
        put(known ? 8'h00 : 8'h01);
        for (int i = 3; i >= 0; i--) put(known ? value[8 * i +: 8] : 8'h00);
      end
      8'h57: begin
        if (address == 16'h0004) begin
          scratch = {request[3], request[4], request[5], request[6]};
          put(8'h00);
        end else put(8'h01);
      end
      8'h54: begin
        first = int'({request[1], request[2], request[3]});
        count = int'({request[4], request[5]});
        put(8'h00);
        for (int i = 0; i < count; i++) begin
          put(8'(first + i));
          for (int b = 1; b < 7; b++) put(8'h00);
          put(8'hA5);
        end
      end
      default: put(8'h02);
    endcase
    request.delete();
  endtask

  always @(posedge usb_clk) begin
    if (bridge_rd_n == 1'b0 && usb_rxf_n == 1'b0) begin
      request.push_back(usb_data);
      if (request.size() == request_length(request[0])) serve();
    end
    if (bridge_wr_n == 1'b0 && usb_txe_n == 1'b0) void'(answer.pop_front());

    if (answer.size() != 0) begin
      bridge_rd_n <= 1'b1;
      bridge_oe_n <= 1'b1;
      if (bridge_oe_n == 1'b1 && bridge_rd_n == 1'b1) begin
        bridge_data_oe <= 1'b1;
        bridge_data <= answer[0];
        bridge_wr_n <= 1'b0;
      end
    end else begin
      bridge_wr_n <= 1'b1;
      bridge_data_oe <= 1'b0;
      if (bridge_wr_n == 1'b1 && usb_rxf_n == 1'b0) begin
        bridge_oe_n <= 1'b0;
        bridge_rd_n <= !(bridge_oe_n == 1'b0 || bridge_rd_without_oe);
      end else begin
        bridge_oe_n <= 1'b1;
        bridge_rd_n <= 1'b1;
      end
    end
  end

  task automatic test_usb();
    logic [7:0] status;
    logic [31:0] data;
    int baseline;
    u_usb.rx_stall = 0.3;
    u_usb.tx_stall = 0.3;
    u_usb.reg_read(16'h0000, status, data);
    check(status == 8'h00 && data == 32'hFA500100, $sformatf("read 0x0000: status %02h data %08h", status, data));
    u_usb.reg_write(16'h0004, 32'hCAFE0123, status);
    check(status == 8'h00, "write 0x0004");
    u_usb.reg_read(16'h0004, status, data);
    check(status == 8'h00 && data == 32'hCAFE0123, "scratch reads back");
    u_usb.reg_write(16'h0010, 32'h1, status);
    check(status == 8'h01, "write to an unknown address answers an error");
    u_usb.put(8'h7E);
    u_usb.expected.push_back(8'h02);
    u_usb.exchange();
    u_usb.trace_read(1048570, 9, status);
    check(status == 8'h00, "trace read status");

    baseline = error_count;
    u_usb.timeout_ns = 2000.0;
    u_usb.put(8'h52);
    u_usb.put(8'h00);
    for (int i = 0; i < 5; i++) u_usb.expected.push_back(8'h00);
    u_usb.exchange();
    expect_flagged(baseline, "answer missing for an incomplete request");
    request.delete();
    u_usb.silent = 1'b0;

    baseline = error_count;
    u_usb.timeout_ns = 200000.0;
    bridge_rd_without_oe = 1'b1;
    u_usb.reg_read(16'h0000, status, data);
    bridge_rd_without_oe = 1'b0;
    expect_flagged(baseline, "RD# without OE#");
  endtask

  // SEQUENCE
  initial begin
    if ($value$plusargs("run_dir=%s", run_dir)) ;
    log_fd = $fopen({run_dir, "/models.log"}, "w");
    if (log_fd == 0) begin
      $display("cannot open %s/models.log", run_dir);
      $finish;
    end
    u_osc.ppm = 100.0;
    u_phy.ppm = 62.0;
    u_phy.start_delay = 500.0;
    u_phy.link_delay = 300.0;
    configured = 1'b1;

    fork
      test_oscillator();
      test_phy();
      test_cable();
      test_hyperram();
      test_usb();
    join

    $display("models: %0d checks, %0d failed, %0d unexpected model errors", checks, failed, error_count);
    if (failed == 0 && error_count == 0) $display("MODELS PASS");
    else $display("MODELS FAIL");
    $fclose(log_fd);
    $finish;
  end

  initial begin
    #5000000;
    $display("models: time-out");
    $display("MODELS FAIL");
    $finish;
  end

endmodule
