`timescale 1ns/1ps
// RGMII PHY at 1000 Mb/s with a drifting receive clock, a frame source, a transmit frame sink and MDIO registers.
module fap_tb_rgmii_phy #(
  parameter int BOARD = 0,
  parameter int PORT  = 0
) (
  input  logic       phy_rst_n,
  output logic       rxc,
  output logic       rx_ctl,
  output logic [3:0] rxd,
  input  logic       txc,
  input  logic       tx_ctl,
  input  logic [3:0] txd,
  input  logic       mdc,
  inout  wire        mdio
);
  import fap_tb_pkg::*;

  // CONFIGURATION
  logic [63:0] random_state = 64'd1;
  real  ppm             = 0.0;      // receive clock offset, wanders inside ppm_limit
  real  ppm_limit       = 100.0;
  real  wander_step     = 0.0;      // largest change per wander interval, ppm
  real  wander_interval = 10000.0;  // ns
  real  data_skew       = 0.0;      // receive data edge against the middle between clock edges, ns
  real  start_delay     = 2000.0;   // reset release to the first clock edge, ns
  real  link_delay      = 1000.0;   // first clock edge to link up, ns
  real  tx_clock_delay  = 2.0;      // the PHY's own delay on TXC
  real  setup_ns        = 1.0;
  real  hold_ns         = 1.0;
  int   restart_gap     = 12;       // idle bytes after a clock restart before the next frame
  logic clock_enable    = 1'b1;
  real  go_time         = -1.0;     // traffic start, negative until the sequencer gives it

  // STIMULUS
  // One entry per frame in each queue: sequence number, earliest start after go_time (ns), idle bytes before the
  // frame at least, the byte sent with RX_ER (negative for none) and the length.
  int         frame_seq[$];
  real        frame_offset[$];
  int         frame_gap[$];
  int         frame_error_at[$];
  int         frame_length[$];
  logic [7:0] frame_bytes[$];
  int         frames_sent = 0;
  int         frames_cut  = 0;

  task automatic load(input string path);
    int fd, count, value, seq, gap, error_at, length;
    real offset;
    string tag;
    fd = $fopen(path, "r");
    if (fd == 0) begin
      fail($sformatf("phy %s%0d: cannot open %s", board_name(BOARD), PORT, path));
      return;
    end
    while (!$feof(fd)) begin
      count = $fscanf(fd, "%s %d %f %d %d %d", tag, seq, offset, gap, error_at, length);
      if (count <= 0) break;
      if (count != 6 || tag != "F") begin
        fail($sformatf("phy %s%0d: bad line in %s", board_name(BOARD), PORT, path));
        break;
      end
      for (int i = 0; i < length; i++) begin
        if ($fscanf(fd, "%h", value) != 1) fail($sformatf("phy %s%0d: short frame %0d", board_name(BOARD), PORT, seq));
        frame_bytes.push_back(value[7:0]);
      end
      frame_seq.push_back(seq);
      frame_offset.push_back(offset);
      frame_gap.push_back(gap);
      frame_error_at.push_back(error_at);
      frame_length.push_back(length);
    end
    $fclose(fd);
  endtask

  // SOURCE
  int   state = 0;              // 0 gap, 1 preamble, 2 frame
  int   gap_count = 0;
  int   index = 0;
  bit   after_restart = 1'b0;
  bit   link_up = 1'b0;
  real  link_time = 0.0;
  real  frame_start = 0.0;
  int   current_seq, current_error_at, current_length;

  function automatic bit idle();
    return frame_seq.size() == 0 && state == 0;
  endfunction

  task automatic next_symbol(output logic [7:0] data, output logic dv, output logic er);
    int needed;
    data = 8'h00;
    dv = 1'b0;
    er = 1'b0;
    if (state == 0) begin
      needed = after_restart ? restart_gap : (frame_seq.size() != 0 ? frame_gap[0] : 0);
      if (link_up && go_time >= 0.0 && frame_seq.size() != 0 && gap_count >= needed &&
          $realtime >= go_time + frame_offset[0]) begin
        current_seq = frame_seq.pop_front();
        current_error_at = frame_error_at.pop_front();
        current_length = frame_length.pop_front();
        void'(frame_offset.pop_front());
        void'(frame_gap.pop_front());
        state = 1;
        index = 0;
        after_restart = 1'b0;
        frame_start = $realtime;
      end else begin
        if (gap_count < 1000000) gap_count++;
        return;
      end
    end
    dv = 1'b1;
    if (state == 1) begin
      data = index == 7 ? 8'hD5 : 8'h55;
      index++;
      if (index == 8) begin
        state = 2;
        index = 0;
      end
    end else begin
      data = frame_bytes.pop_front();
      er = index == current_error_at;
      index++;
      if (index == current_length) begin
        log_line($sformatf("PTX %s %0d %0d %0.3f %0.3f", board_name(BOARD), PORT, current_seq, frame_start,
                           $realtime));
        frames_sent++;
        last_activity = $realtime;
        state = 0;
        gap_count = 0;
      end
    end
  endtask

  // A stopped clock or a reset ends the frame on the wire, and the frame is not resent.
  task automatic cut_frame();
    if (state != 0) begin
      for (int i = (state == 2 ? index : 0); i < current_length; i++) void'(frame_bytes.pop_front());
      log_line($sformatf("PCUT %s %0d %0d %0.3f", board_name(BOARD), PORT, current_seq, $realtime));
      frames_cut++;
      state = 0;
    end
    gap_count = 0;
  endtask

  task automatic wait_until(input real when);
    if (when > $realtime + 0.0005) #(when - $realtime);
  endtask

  task automatic wander();
    logic [63:0] next;
    next = random_next(random_state);
    random_state = next;
    ppm = ppm + (2.0 * random_unit(next) - 1.0) * wander_step;
    if (ppm > ppm_limit) ppm = ppm_limit;
    if (ppm < -ppm_limit) ppm = -ppm_limit;
  endtask

  // RECEIVE CLOCK AND DATA
  // Bit 0 of register 0x14 is the receive clock delay. With it set, data changes midway between clock edges,
  // which is the 2 ns delay that the PHY adds at 1000 Mb/s. With it clear, data changes at the clock edges, and
  // data_skew then stands for TskewT. In-band status in the gap is link, 1000 Mb/s and full duplex.
  task automatic drive_half(input real clock_time, input real data_time, input logic clock_level,
                            input logic [3:0] data, input logic ctl);
    if (data_time <= clock_time) begin
      wait_until(data_time);
      rxd = data;
      rx_ctl = ctl;
      wait_until(clock_time);
      rxc = clock_level;
    end else begin
      wait_until(clock_time);
      rxc = clock_level;
      wait_until(data_time);
      rxd = data;
      rx_ctl = ctl;
    end
  endtask

  initial begin
    real half, edge_time, next_wander, lead;
    logic [7:0] data;
    logic dv, er;
    logic [3:0] status;
    bit was_reset;
    rxc = 1'b0;
    rx_ctl = 1'b0;
    rxd = 4'h0;
    wait (configured);
    was_reset = 1'b1;
    forever begin
      if (phy_rst_n !== 1'b1 || !clock_enable) begin
        cut_frame();
        rxc = 1'b0;
        rx_ctl = 1'b0;
        rxd = 4'h0;
        if (phy_rst_n !== 1'b1) begin
          was_reset = 1'b1;
          link_up = 1'b0;
        end
        wait (phy_rst_n === 1'b1 && clock_enable);
        if (was_reset) begin
          #(start_delay);
          link_time = $realtime + link_delay;
          was_reset = 1'b0;
        end
        after_restart = link_up;
        edge_time = $realtime + 4.0;
        next_wander = $realtime + wander_interval;
        continue;
      end
      if (!link_up && $realtime >= link_time) link_up = 1'b1;
      if (wander_step > 0.0 && $realtime >= next_wander) begin
        wander();
        next_wander = next_wander + wander_interval;
      end
      half = 4.0 / (1.0 + ppm * 1.0e-6);
      next_symbol(data, dv, er);
      status = {1'b1, 2'b10, link_up};
      lead = management[5'h14][0] ? half / 2.0 : 0.0;
      drive_half(edge_time, edge_time - lead + data_skew, 1'b1, dv ? data[3:0] : status, dv);
      drive_half(edge_time + half, edge_time + half - lead + data_skew, 1'b0, dv ? data[7:4] : status, dv ^ er);
      edge_time = edge_time + 2.0 * half;
    end
  end

  // TRANSMIT SINK
  logic txc_delayed;

  fap_tb_delay_line u_txc_delay (
    .in(txc), .delay_ns(tx_clock_delay), .connected(1'b1), .idle_value(1'b0), .out(txc_delayed)
  );

  real        last_change = -1.0e9;
  real        last_sample = -1.0e9;
  logic [3:0] low_nibble;
  logic       tx_enable;
  bit         in_frame = 1'b0;
  bit         frame_error;
  bit         seen_frame = 1'b0;
  int         idle_bytes = 0;
  int         gap_before;
  real        rx_start;
  logic [7:0] rx_bytes[$];
  int         frames_received = 0;
  logic [63:0] received_hash[$];    // kept for the model self-test
  bit          received_good[$];

  always @(txd or tx_ctl) begin
    if (configured && $realtime - last_sample < hold_ns)
      fail($sformatf("phy %s%0d: TXD or TX_CTL changed %0.3f ns after the delayed TXC edge", board_name(BOARD),
                     PORT, $realtime - last_sample));
    last_change = $realtime;
  end

  task automatic check_setup();
    if (configured && $realtime - last_change < setup_ns && last_change >= 0.0)
      fail($sformatf("phy %s%0d: TXD or TX_CTL changed %0.3f ns before the delayed TXC edge", board_name(BOARD),
                     PORT, $realtime - last_change));
    last_sample = $realtime;
  endtask

  always @(posedge txc_delayed) begin
    check_setup();
    low_nibble = txd;
    tx_enable = tx_ctl === 1'b1;
  end

  always @(negedge txc_delayed) begin
    check_setup();
    take_byte({txd, low_nibble}, tx_enable, (tx_ctl === 1'b1) ^ tx_enable);
  end

  task automatic take_byte(input logic [7:0] data, input logic enable, input logic error);
    if (enable) begin
      if (!in_frame) begin
        in_frame = 1'b1;
        rx_start = $realtime;
        rx_bytes.delete();
        frame_error = 1'b0;
        gap_before = seen_frame ? idle_bytes : 999;
        if (seen_frame && idle_bytes < 12)
          fail($sformatf("phy %s%0d: transmit gap of %0d bytes", board_name(BOARD), PORT, idle_bytes));
      end
      rx_bytes.push_back(data);
      if (error) frame_error = 1'b1;
    end else begin
      if (in_frame) finish_frame();
      if (idle_bytes < 1000000) idle_bytes++;
      if (error) fail($sformatf("phy %s%0d: TX_ER outside a frame", board_name(BOARD), PORT));
    end
  endtask

  task automatic finish_frame();
    logic [63:0] hash;
    logic [31:0] crc;
    int length;
    bit preamble_ok, fcs_ok;
    in_frame = 1'b0;
    seen_frame = 1'b1;
    idle_bytes = 0;
    preamble_ok = rx_bytes.size() >= 8 && rx_bytes[7] == 8'hD5;
    for (int i = 0; i < 7 && i < rx_bytes.size(); i++) if (rx_bytes[i] != 8'h55) preamble_ok = 1'b0;
    if (!preamble_ok) fail($sformatf("phy %s%0d: transmit frame without 7 preamble bytes and SFD (%0d bytes, %02h %02h %02h %02h %02h %02h %02h %02h %02h)",
                                     board_name(BOARD), PORT, rx_bytes.size(), rx_bytes[0], rx_bytes[1], rx_bytes[2],
                                     rx_bytes[3], rx_bytes[4], rx_bytes[5], rx_bytes[6], rx_bytes[7], rx_bytes[8]));
    length = rx_bytes.size() > 8 ? rx_bytes.size() - 8 : 0;
    hash = FNV_OFFSET;
    crc = 32'hFFFFFFFF;
    for (int i = 0; i < length; i++) begin
      hash = fnv_add(hash, rx_bytes[8 + i]);
      if (i < length - 4) crc = crc_add(crc, rx_bytes[8 + i]);
    end
    crc = ~crc;
    fcs_ok = length >= 4 && {rx_bytes[8 + length - 1], rx_bytes[8 + length - 2], rx_bytes[8 + length - 3],
                             rx_bytes[8 + length - 4]} == crc;
    frames_received++;
    last_activity = $realtime;
    received_hash.push_back(hash);
    received_good.push_back(fcs_ok && !frame_error && preamble_ok);
    log_line($sformatf("PRX %s %0d %0.3f %0.3f %0d %016h %0d %0d %0d %0d", board_name(BOARD), PORT, rx_start,
                       $realtime, length, hash, fcs_ok, frame_error, preamble_ok, gap_before));
  endtask

  // MANAGEMENT
  // Clause 22 slave at address PORT + 1. Registers 1 to 3 are read-only, bits 15 and 9 of register 0 clear
  // themselves, and register 0x14 holds the RGMII clock delays (bit 1 transmit, bit 0 receive). Reset leaves the
  // receive delay off and the transmit delay on, as the board straps them. The transmit sink keeps its 2 ns
  // whatever bit 1 says.
  localparam logic [4:0]  PHY_ADDRESS = 5'(PORT + 1);
  localparam logic [15:0] ID1 = 16'h4641;
  localparam logic [15:0] ID2 = 16'h5070 | 16'(PORT);

  real         mdio_delay = 120.0;    // MDC rising edge to MDIO, at most 300 ns
  logic [15:0] management [32];
  logic        mdio_drive = 1'b0;
  logic        mdio_value = 1'b1;
  int          mdio_frames = 0;

  assign mdio = mdio_drive ? mdio_value : 1'bz;

  task automatic management_reset();
    foreach (management[i]) management[i] = 16'h0000;
    management[0]     = 16'h1140;
    management[1]     = 16'h796D;
    management[2]     = ID1;
    management[3]     = ID2;
    management[5'h14] = 16'h0002;
  endtask

  initial management_reset();

  always @(negedge phy_rst_n) management_reset();

  // MDC high and low at least 160 ns, period at least 400 ns
  real mdc_rise = -1.0e9, mdc_fall = -1.0e9;

  always @(mdc) begin
    if (configured && mdc === 1'b1) begin
      if ($realtime - mdc_rise < 400.0) fail($sformatf("phy %s%0d: MDC period %0.1f ns", board_name(BOARD), PORT,
                                                       $realtime - mdc_rise));
      if ($realtime - mdc_fall < 160.0) fail($sformatf("phy %s%0d: MDC low for %0.1f ns", board_name(BOARD), PORT,
                                                       $realtime - mdc_fall));
      mdc_rise = $realtime;
    end else if (configured && mdc === 1'b0) begin
      if ($realtime - mdc_rise < 160.0) fail($sformatf("phy %s%0d: MDC high for %0.1f ns", board_name(BOARD), PORT,
                                                       $realtime - mdc_rise));
      mdc_fall = $realtime;
    end
  end

  // Frame decoding at each rising edge of MDC. The PHY drives its bits mdio_delay after the edge that ends the
  // previous bit, as a real PHY does.
  initial begin
    int   ones, position;
    logic bit_value;
    logic [11:0] header;
    logic [15:0] data;
    bit   selected, reading;
    int   mdio_state;               // 0 idle, 1 start, 2 header, 3 turnaround and data
    mdio_state = 0;
    ones = 0;
    forever begin
      @(posedge mdc);
      if (phy_rst_n !== 1'b1) begin
        mdio_state = 0;
        ones = 0;
        mdio_drive = 1'b0;
        continue;
      end
      if (mdio === 1'bx) fail($sformatf("phy %s%0d: MDIO unknown at an MDC edge", board_name(BOARD), PORT));
      bit_value = mdio === 1'b0 ? 1'b0 : 1'b1;
      case (mdio_state)
        0: begin
          if (bit_value) ones++;
          else if (ones >= 32) mdio_state = 1;
          else ones = 0;
        end
        1: begin
          ones = 0;
          header = '0;
          position = 34;
          mdio_state = bit_value ? 2 : 0;
        end
        2: begin
          header = {header[10:0], bit_value};
          position++;
          if (position == 46) begin
            selected = header[9:5] == PHY_ADDRESS;
            reading = header[11:10] == 2'b10;
            if (header[11:10] != 2'b10 && header[11:10] != 2'b01) selected = 1'b0;
            data = management[header[4:0]];
            mdio_state = 3;
          end
        end
        default: begin
          // position is the bit sampled at this edge; a reading PHY drives the next one
          if (selected && !reading && position >= 48) data = {data[14:0], bit_value};
          if (selected && !reading && position == 63) begin
            if (header[4:0] == 5'd0) management[0] = data & 16'h7DFF;
            else if (header[4:0] > 5'd3) management[header[4:0]] = data;
            log_line($sformatf("MDIO %s %0d w %02h %04h %0.3f", board_name(BOARD), PORT, header[4:0], data,
                               $realtime));
          end
          if (selected && reading && position == 63)
            log_line($sformatf("MDIO %s %0d r %02h %04h %0.3f", board_name(BOARD), PORT, header[4:0],
                               management[header[4:0]], $realtime));
          if (selected && reading) begin
            #(mdio_delay);
            if (position == 46) begin
              mdio_drive = 1'b1;
              mdio_value = 1'b0;
            end else if (position <= 62) begin
              mdio_drive = 1'b1;
              mdio_value = data[62 - position];
            end else begin
              mdio_drive = 1'b0;
              mdio_value = 1'b1;
            end
          end
          if (position == 63) begin
            mdio_state = 0;
            ones = 0;
            mdio_frames++;
          end
          position++;
        end
      endcase
    end
  end

endmodule
