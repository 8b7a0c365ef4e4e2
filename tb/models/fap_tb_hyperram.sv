`timescale 1ns/1ps
// HyperRAM of 8 MiB on an 8-bit HyperBus, with configuration registers and interface timing checks.
module fap_tb_hyperram #(
  parameter int BOARD = 0
) (
  input  logic       ck,
  input  logic       ck_n,
  input  logic       cs_n,
  input  logic       reset_n,
  inout  wire        rwds,
  inout  wire  [7:0] dq
);
  import fap_tb_pkg::*;

  localparam int BYTES = 8 * 1024 * 1024;
  localparam logic [15:0] CR0_RESET = 16'h8F1F;   // 6 clocks, fixed double latency, 32-byte wrap
  localparam logic [15:0] CR1_RESET = 16'hFFC1;
  localparam logic [15:0] ID0       = 16'h0C81;
  localparam logic [15:0] ID1       = 16'h0001;

  // CONFIGURATION
  logic [63:0] random_state = 64'd7;
  real tckd_min    = 1.0;       // clock to data invalid, read
  real tckd        = 3.0;       // clock to data and RWDS valid, read
  real flight      = 0.15;      // board trace, each way
  real fpga_output = 2.659;     // ODDRX1F and LVCMOS18 output buffer, slowest corner of the database
  real fpga_input  = 1.352;     // LVCMOS18 input buffer, slowest corner of the database
  real tis         = 1.0;       // input setup to CK
  real tih         = 1.0;       // input hold from CK
  real trwr        = 35.0;      // CS# high between transactions
  real tcsm        = 4000.0;    // CS# low at most, for refresh
  real trph        = 400.0;     // RESET# high to CS# low
  real power_up    = 150000.0;  // supply ramp to the first access
  real collision   = 0.25;      // chance of a refresh collision when latency is variable

  logic [7:0] memory [BYTES];
  logic [15:0] cr0 = CR0_RESET;
  logic [15:0] cr1 = CR1_RESET;

  // BUS DRIVERS
  logic [7:0] dq_out = 8'h00;
  logic       dq_oe = 1'b0;
  logic       rwds_out = 1'b0;
  logic       rwds_oe = 1'b0;

  assign dq   = dq_oe ? dq_out : 8'hzz;
  assign rwds = rwds_oe ? rwds_out : 1'bz;

  // Read outputs change some time after the CK edge, so they go through a queue of timed updates. The
  // ECP5 cell models have no delay, so the FPGA's CK output path, both board flights and the FPGA's
  // input buffer are added here, to the read data only. On writes CK and DQ pass equal paths.
  real        update_due[$];
  real        update_last = 0.0;
  logic [7:0] update_dq[$];
  logic       update_dq_oe[$];
  logic       update_rwds[$];
  logic       update_rwds_oe[$];
  event       update_pushed;

  function automatic real round_trip();
    return fpga_output + 2.0 * flight + fpga_input;
  endfunction

  task automatic schedule(input real due, input logic [7:0] value, input logic value_oe, input logic strobe,
                          input logic strobe_oe);
    // With the valid time later than the next byte's invalid time there is no window, and the byte is replaced
    // as soon as it appears.
    if (due < update_last) due = update_last;
    update_last = due;
    update_due.push_back(due);
    update_dq.push_back(value);
    update_dq_oe.push_back(value_oe);
    update_rwds.push_back(strobe);
    update_rwds_oe.push_back(strobe_oe);
    ->update_pushed;
  endtask

  initial forever begin
    if (update_due.size() == 0)
      @(update_pushed);
    else if (update_due[0] > $realtime + 0.0005)
      #(update_due[0] - $realtime);
    else begin
      dq_out   = update_dq.pop_front();
      dq_oe    = update_dq_oe.pop_front();
      rwds_out = update_rwds.pop_front();
      rwds_oe  = update_rwds_oe.pop_front();
      void'(update_due.pop_front());
    end
  end

  task automatic release_bus();
    update_due.delete();
    update_dq.delete();
    update_dq_oe.delete();
    update_rwds.delete();
    update_rwds_oe.delete();
    update_last = 0.0;
    dq_oe = 1'b0;
    rwds_oe = 1'b0;
  endtask

  // TRANSACTION STATE
  bit          active = 1'b0;
  int          edge_index;
  logic [47:0] command;
  bit          is_read, is_register, is_linear, double_latency;
  int          word_address;
  int          data_start;
  int          data_count;
  int          latency_clocks;
  real         cs_fall, cs_rise = -1.0e9, reset_rise = 0.0;
  real         last_rise = -1.0e9, last_sample = -1.0e9;
  real         last_dq_change = -1.0e9, last_rwds_change = -1.0e9;
  logic [15:0] register_value;
  int          write_bursts = 0, write_bytes = 0, read_bursts = 0, read_bytes = 0;
  int          write_end = 0;       // one past the highest byte written

  function automatic int latency_of(input logic [3:0] code);
    case (code)
      4'b0000: return 5;
      4'b0001: return 6;
      4'b0010: return 7;
      4'b1110: return 3;
      4'b1111: return 4;
      default: return -1;
    endcase
  endfunction

  function automatic real fmax_of(input int clocks);
    case (clocks)
      3: return 85.0;
      4: return 104.0;
      5: return 133.0;
      6: return 166.0;
      default: return 200.0;
    endcase
  endfunction

  function automatic string name();
    return $sformatf("hyperram %s", board_name(BOARD));
  endfunction

  // Byte n of a burst, for a linear or a wrapped burst.
  function automatic int byte_address(input int index);
    int group_words, word;
    case (cr0[1:0])
      2'b00: group_words = 64;
      2'b01: group_words = 32;
      2'b10: group_words = 8;
      default: group_words = 16;
    endcase
    word = word_address + index / 2;
    if (!is_linear)
      word = (word_address / group_words) * group_words + (word_address % group_words + index / 2) % group_words;
    return 2 * word + index % 2;
  endfunction

  always @(negedge reset_n) begin
    if (active) fail($sformatf("%s: RESET# asserted with CS# low", name()));
    release_bus();
    active = 1'b0;
    cr0 = CR0_RESET;
    cr1 = CR1_RESET;
  end

  always @(posedge reset_n) reset_rise = $realtime;

  always @(dq) if (!dq_oe) begin
    if (active && $realtime - last_sample < tih)
      fail($sformatf("%s: DQ changed %0.3f ns after a sampling CK edge", name(), $realtime - last_sample));
    last_dq_change = $realtime;
  end

  always @(rwds) if (!rwds_oe) begin
    if (active && edge_index > data_start && !is_read && !is_register && $realtime - last_sample < tih)
      fail($sformatf("%s: RWDS changed %0.3f ns after a sampling CK edge", name(), $realtime - last_sample));
    last_rwds_change = $realtime;
  end

  always @(negedge cs_n) begin
    logic [63:0] next;
    if (reset_n !== 1'b1) fail($sformatf("%s: CS# low during reset", name()));
    if ($realtime < power_up) fail($sformatf("%s: access %0.1f ns after power-up, %0.1f ns needed", name(),
                                             $realtime, power_up));
    if ($realtime - reset_rise < trph) fail($sformatf("%s: access %0.1f ns after RESET#", name(),
                                                      $realtime - reset_rise));
    if ($realtime - cs_rise < trwr) fail($sformatf("%s: CS# high for %0.1f ns", name(), $realtime - cs_rise));
    if (ck !== 1'b0) fail($sformatf("%s: CS# fell with CK high", name()));
    next = random_next(random_state);
    random_state = next;
    double_latency = cr0[3] || random_unit(next) < collision;
    active = 1'b1;
    edge_index = 0;
    command = '0;
    data_start = 1 << 30;
    data_count = 0;
    cs_fall = $realtime;
    rwds_out = double_latency;
    rwds_oe = 1'b1;
  end

  always @(posedge cs_n) begin
    if (active) begin
      if ($realtime - cs_fall > tcsm)
        fail($sformatf("%s: CS# low for %0.1f ns", name(), $realtime - cs_fall));
      if (ck !== 1'b0) fail($sformatf("%s: CS# rose with CK high", name()));
      if (edge_index > 0 && edge_index < 6) fail($sformatf("%s: transaction cut in its command", name()));
      if (edge_index >= 6 && data_count == 0) fail($sformatf("%s: transaction without data", name()));
      if (data_count > 0) begin
        if (is_read) begin
          read_bursts++;
          read_bytes += data_count;
        end else if (!is_register) begin
          write_bursts++;
          write_bytes += data_count;
        end
      end
    end
    active = 1'b0;
    cs_rise = $realtime;
    release_bus();
  end

  logic ck_last = 1'b0;

  always @(ck) begin
    if (active && cs_n === 1'b0 && (ck === 1'b0 || ck === 1'b1) && ck !== ck_last) take_edge(ck);
    ck_last = ck;
  end

  task automatic take_edge(input logic rising);
    logic [7:0] value;
    real period;
    if (rising) begin
      period = $realtime - last_rise;
      last_rise = $realtime;
      if (edge_index >= 2 && latency_clocks > 0 && 1000.0 / period > fmax_of(latency_clocks) * 1.001)
        fail($sformatf("%s: CK at %0.1f MHz with a latency of %0d clocks", name(), 1000.0 / period,
                       latency_clocks));
    end

    // command and address
    if (edge_index < 6) begin
      check_setup(1'b0);
      command = {command[39:0], dq};
      if (edge_index == 5) decode();
    end

    // write data, masked by RWDS
    else if (!is_read && edge_index >= data_start) begin
      check_setup(!is_register);                    // register writes take no mask
      if (is_register) begin
        if (edge_index == data_start) register_value[15:8] = dq;
        else if (edge_index == data_start + 1) begin
          register_value[7:0] = dq;
          write_register();
        end
      end else if (rwds !== 1'b1) begin
        memory[byte_address(data_count)] = dq;
        if (byte_address(data_count) >= write_end) write_end = byte_address(data_count) + 1;
      end
      data_count++;
    end

    // read data, edge aligned with RWDS
    else if (is_read && edge_index >= data_start) begin
      if (is_register) begin
        register_value = read_register();
        value = data_count % 2 == 0 ? register_value[15:8] : register_value[7:0];
      end else begin
        value = memory[byte_address(data_count)];
      end
      random_state = random_next(random_state);
      schedule($realtime + round_trip() + tckd_min, random_state[7:0], 1'b1, ~rising, 1'b1);
      schedule($realtime + round_trip() + tckd, value, 1'b1, rising, 1'b1);
      data_count++;
    end

    edge_index++;
  endtask

  task automatic check_setup(input bit with_mask);
    if ($realtime - last_dq_change < tis)
      fail($sformatf("%s: DQ changed %0.3f ns before a sampling CK edge", name(), $realtime - last_dq_change));
    if (with_mask && $realtime - last_rwds_change < tis)
      fail($sformatf("%s: RWDS changed %0.3f ns before a sampling CK edge", name(),
                     $realtime - last_rwds_change));
    last_sample = $realtime;
  endtask

  task automatic decode();
    int upper;
    is_read = command[47];
    is_register = command[46];
    is_linear = command[45];
    upper = int'(command[44:16]);
    word_address = (upper << 3) | int'(command[2:0]);
    if (command[15:3] != 0) fail($sformatf("%s: reserved command bits set (%012h)", name(), command));
    if (!is_register && word_address >= BYTES / 2)
      fail($sformatf("%s: word address %0h beyond 8 MiB", name(), word_address));
    if (!is_linear && !cr0[2]) fail($sformatf("%s: hybrid wrapped burst is not modelled", name()));
    latency_clocks = latency_of(cr0[7:4]);
    if (latency_clocks < 0) fail($sformatf("%s: reserved latency code %b", name(), cr0[7:4]));

    // Register writes take no latency. Otherwise the latency counts from the third command clock, so the
    // first data clock is the (2 + latency)th after the first.
    if (!is_read && is_register)
      data_start = 6;
    else
      data_start = 2 * (2 + latency_clocks * (double_latency ? 2 : 1));

    if (is_read)
      schedule($realtime + round_trip() + tckd, 8'h00, 1'b0, 1'b0, 1'b1);
    else
      schedule($realtime + tckd, 8'h00, 1'b0, 1'b0, 1'b0);
  endtask

  function automatic logic [15:0] read_register();
    case (word_address)
      32'h000: return ID0;
      32'h001: return ID1;
      32'h800: return cr0;
      32'h801: return cr1;
      default: begin
        fail($sformatf("%s: read of unknown register %0h", name(), word_address));
        return 16'h0000;
      end
    endcase
  endfunction

  task automatic write_register();
    case (word_address)
      32'h800: begin
        cr0 = register_value;
        if (latency_of(cr0[7:4]) < 0) fail($sformatf("%s: CR0 written with latency code %b", name(), cr0[7:4]));
        log_line($sformatf("HRAMCR %s 0 %04h", board_name(BOARD), cr0));
      end
      32'h801: begin
        cr1 = register_value;
        log_line($sformatf("HRAMCR %s 1 %04h", board_name(BOARD), cr1));
      end
      default: fail($sformatf("%s: write to read-only or unknown register %0h", name(), word_address));
    endcase
  endtask

  task automatic report();
    log_line($sformatf("HRAM %s %0d %0d %0d %0d %0d", board_name(BOARD), write_bursts, write_bytes, read_bursts,
                       read_bytes, write_end));
  endtask

endmodule
