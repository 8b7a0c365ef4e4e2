`timescale 1ns/1ps
// Host behind a synchronous 245 USB FIFO at 60 MHz, with the register and trace requests of the host bridge.
module fap_tb_usb_host #(
  parameter int BOARD = 0,
  parameter int RING  = 1048576          // trace ring entries, for the logged index
) (
  output logic       usb_clk,
  inout  wire  [7:0] usb_data,
  output logic       rxf_n,
  output logic       txe_n,
  input  logic       rd_n,
  input  logic       wr_n,
  input  logic       oe_n,
  input  logic       siwu_n
);
  import fap_tb_pkg::*;

  localparam logic [7:0] REQUEST_WRITE = 8'h57;   // W a1 a0 d3 d2 d1 d0 -> status
  localparam logic [7:0] REQUEST_READ  = 8'h52;   // R a1 a0 -> status d3 d2 d1 d0
  localparam logic [7:0] REQUEST_TRACE = 8'h54;   // T r2 r1 r0 n1 n0 -> status, n records of 8 bytes

  // CONFIGURATION
  logic [63:0] random_state = 64'd3;
  real ppm             = 30.0;
  real tco             = 7.15;   // CLKOUT to RXF#, TXE# and read data valid, 1.0 to 7.15 ns
  real clock_insertion = 3.0;    // CLKOUT to the clock of the device's registers
  real rx_stall        = 0.0;    // chance per cycle that RXF# stays high although bytes wait
  real tx_stall        = 0.0;    // chance per cycle that TXE# goes high
  real timeout_ns      = 2000000.0;  // for one answer
  bit  clock_run       = 1'b1;

  localparam real TCO_MIN   = 1.0;   // outputs hold this long after CLKOUT rises
  localparam real TCO_MAX   = 7.15;
  localparam real SETUP_MIN = 8.0;   // OE#, RD#, WR# and write data before CLKOUT rises

  // FIFO CONTENT
  logic [7:0] to_device[$];
  logic [7:0] to_host[$];
  int         bytes_in = 0, bytes_out = 0;

  logic [7:0] data_out = 8'h00;
  logic       data_oe = 1'b0;
  assign usb_data = data_oe ? data_out : 8'hzz;

  function automatic string name();
    return $sformatf("usb %s", board_name(BOARD));
  endfunction

  // CLOCK
  // The FIFO works on its own CLKOUT. The device sees that edge clock_insertion later, which stands for the
  // board, the pad and the primary network.
  logic fifo_clk;

  initial begin
    real half, edge_time;
    fifo_clk = 1'b0;
    wait (configured);
    if (tco < TCO_MIN || tco > TCO_MAX)
      fail($sformatf("%s: clock to output %0.2f ns outside %0.2f to %0.2f ns", name(), tco, TCO_MIN, TCO_MAX));
    if (clock_insertion < 0.0 || clock_insertion > 7.0)
      fail($sformatf("%s: clock insertion %0.2f ns outside 0 to 7 ns", name(), clock_insertion));
    half = 500.0 / (60.0 * (1.0 + ppm * 1.0e-6));
    edge_time = $realtime + half;
    forever begin
      if (!clock_run) begin
        fifo_clk = 1'b0;
        wait (clock_run);
        edge_time = $realtime + half;
      end
      #(edge_time - $realtime);
      fifo_clk = ~fifo_clk;
      edge_time = edge_time + half;
    end
  end

  initial usb_clk = 1'b0;

  always @(fifo_clk) begin
    logic level;
    level = fifo_clk;
    if (clock_insertion > 0.0) #(clock_insertion);
    usb_clk = level;
  end

  // FIFO SIDE
  // Strobes count only once the device has shown all three inactive at one edge, since flops that have not yet
  // seen their reset can hold any level.
  logic oe_was_low = 1'b0;
  bit   rx_hold = 1'b0, tx_hold = 1'b0;
  bit   armed = 1'b0;

  initial begin
    rxf_n = 1'b1;
    txe_n = 1'b1;
  end

  // Time of the last change of every input that the FIFO samples
  real rd_changed = 0.0, wr_changed = 0.0, oe_changed = 0.0, data_changed = 0.0;

  always @(rd_n) rd_changed = $realtime;
  always @(wr_n) wr_changed = $realtime;
  always @(oe_n) oe_changed = $realtime;
  always @(usb_data) if (!data_oe) data_changed = $realtime;

  // A change in the same time step as the edge counts as after it, which the hold time of 0 ns allows.
  function automatic void check_setup(input string signal, input real changed);
    real lead;
    lead = $realtime - changed;
    if (armed && lead > 0.0 && lead < SETUP_MIN)
      fail($sformatf("%s: %s changed %0.2f ns before CLKOUT, setup is %0.1f ns", name(), signal, lead, SETUP_MIN));
  endfunction

  function automatic logic [7:0] noise();
    logic [63:0] next;
    next = random_next(random_state);
    random_state = next;
    return next[39:32];
  endfunction

  always @(posedge fifo_clk) begin
    logic [63:0] next;
    logic [7:0] garbage;
    logic rd_active, wr_active, oe_active;
    if (rd_n === 1'b1 && wr_n === 1'b1 && oe_n === 1'b1) armed = 1'b1;
    rd_active = armed && rd_n === 1'b0;
    wr_active = armed && wr_n === 1'b0;
    oe_active = armed && oe_n === 1'b0;

    check_setup("OE#", oe_changed);
    check_setup("RD#", rd_changed);
    check_setup("WR#", wr_changed);
    if (wr_active) check_setup("write data", data_changed);

    if (rd_active && !oe_was_low) fail($sformatf("%s: RD# low without OE# low in the cycle before", name()));
    if (wr_active && oe_active) fail($sformatf("%s: WR# and OE# low together", name()));
    if (rd_active && rxf_n === 1'b0) begin
      void'(to_device.pop_front());
      bytes_in++;
    end
    if (wr_active && txe_n === 1'b0) begin
      if ($isunknown(usb_data)) fail($sformatf("%s: unknown byte written", name()));
      to_host.push_back(usb_data);
      bytes_out++;
    end
    oe_was_low = oe_active;

    next = random_next(random_state);
    random_state = next;
    rx_hold = random_unit(next) < rx_stall;
    next = random_next(random_state);
    random_state = next;
    tx_hold = random_unit(next) < tx_stall;

    // Between the hold and the clock to output the outputs carry noise, so a device that samples them there
    // takes a wrong byte or a wrong flag.
    #(TCO_MIN);
    garbage = noise();
    rxf_n = garbage[0];
    txe_n = garbage[1];
    data_out = noise();
    #(tco - TCO_MIN);
    rxf_n = to_device.size() == 0 || rx_hold;
    txe_n = tx_hold;
    data_out = (oe_active && to_device.size() != 0) ? to_device[0] : noise();
  end

  // The FIFO lets go of the bus as soon as OE# rises, and drives it with noise from OE# falling until the
  // clock to output after the edge that sees OE# low.
  always @(oe_n) begin
    data_oe = armed && oe_n === 1'b0;
    if (data_oe) data_out = noise();
  end

  // HOST SIDE
  // Requests and answers pass through module queues rather than task arguments, which keeps the model usable in
  // simulators without queue arguments.
  logic [7:0] answer[$];
  logic [7:0] expected[$];

  task automatic put(input logic [7:0] value);
    to_device.push_back(value);
  endtask

  bit silent = 1'b0;   // set once an answer times out

  task automatic collect(input int count, output bit ok);
    real limit;
    limit = $realtime + timeout_ns;
    answer.delete();
    ok = 1'b1;
    while (answer.size() < count) begin
      if (to_host.size() != 0) answer.push_back(to_host.pop_front());
      else if ($realtime > limit) begin
        ok = 1'b0;
        silent = 1'b1;
        fail($sformatf("%s: %0d of %0d answer bytes within %0.0f ns", name(), answer.size(), count, timeout_ns));
        return;
      end else @(posedge usb_clk);
    end
  endtask

  task automatic reg_write(input logic [15:0] address, input logic [31:0] data, output logic [7:0] status);
    bit ok;
    put(REQUEST_WRITE);
    put(address[15:8]);
    put(address[7:0]);
    for (int i = 3; i >= 0; i--) put(data[8 * i +: 8]);
    collect(1, ok);
    status = ok ? answer[0] : 8'hFF;
  endtask

  task automatic reg_read(input logic [15:0] address, output logic [7:0] status, output logic [31:0] data);
    bit ok;
    put(REQUEST_READ);
    put(address[15:8]);
    put(address[7:0]);
    collect(5, ok);
    status = ok ? answer[0] : 8'hFF;
    data = ok ? {answer[1], answer[2], answer[3], answer[4]} : '0;
  endtask

  // Records go to the log, one line each, as they arrive. A status other than 0 comes without records.
  task automatic trace_read(input int first, input int count, output logic [7:0] status);
    logic [63:0] record;
    bit ok;
    put(REQUEST_TRACE);
    put(8'(first >> 16));
    put(8'(first >> 8));
    put(8'(first));
    put(8'(count >> 8));
    put(8'(count));
    collect(1, ok);
    status = ok ? answer[0] : 8'hFF;
    if (!ok || status != 8'h00) return;
    for (int i = 0; i < count; i++) begin
      collect(8, ok);
      if (!ok) return;
      record = {answer[7], answer[6], answer[5], answer[4], answer[3], answer[2], answer[1], answer[0]};
      log_line($sformatf("TRACE %s %0d %016h", board_name(BOARD), (first + i) % RING, record));
    end
  endtask

  // Raw bytes for protocol tests: the request is put() first, the expected answer pushed to expected.
  task automatic exchange();
    bit ok;
    collect(expected.size(), ok);
    if (ok)
      foreach (expected[i])
        if (answer[i] != expected[i])
          fail($sformatf("%s: answer byte %0d is %02h, expected %02h", name(), i, answer[i], expected[i]));
    expected.delete();
  endtask

  task automatic report();
    log_line($sformatf("USB %s %0d %0d %0d", board_name(BOARD), bytes_in, bytes_out, to_host.size()));
    if (to_host.size() != 0) fail($sformatf("%s: %0d answer bytes nobody asked for", name(), to_host.size()));
  endtask

endmodule
