`timescale 1ns/1ps
// One board at rest under Icarus: every output pin and pad enable sampled for unknowns after its domain's release.
module fap_tb_fourstate;

  // BOARD CLOCKS AND RESET
  reg clk_osc = 1'b0;
  reg rst_n_pin;
  reg usb_clk = 1'b0;
  reg [7:0] rgmii_rxc = 8'h00;

  always #20.000 clk_osc = !clk_osc;
  always #8.333 usb_clk = !usb_clk;

  // PHY clocks start with their own phases, as eight separate PHYs would.
  genvar port;
  generate
    for (port = 0; port < 8; port = port + 1) begin : g_rxc
      initial begin
        #(1.1 + 0.47 * port);
        forever #4.000 rgmii_rxc[port] = !rgmii_rxc[port];
      end
    end
  endgenerate

  // The pin is pulsed low once every clock runs. A reset that is low from time zero gives an event-driven
  // simulator no edge on the asynchronous resets, and flops behind a stopped clock would never load.
  real reset_assert_ns, reset_release_ns;
  reg  armed = 1'b0;

  initial begin
    rst_n_pin = 1'b1;
    if (!$value$plusargs("reset_assert_ns=%f", reset_assert_ns)) reset_assert_ns = 4000.0;
    if (!$value$plusargs("reset_release_ns=%f", reset_release_ns)) reset_release_ns = 5000.0;
    #(reset_assert_ns) rst_n_pin = 1'b0;
    armed = 1'b1;
    #(reset_release_ns - reset_assert_ns) rst_n_pin = 1'b1;
  end

  // IDLE INPUTS
  // The PHYs send no frame, the USB FIFO holds no byte and has room, and the trunk is looped back to the
  // board's own receiver, so the receive domain sees the forwarded clock that a far board would send.
  wire [7:0]  rgmii_txc, rgmii_tx_ctl;
  wire [31:0] rgmii_txd;
  wire        mdc, phy_rst_n;
  wire        mdio;
  wire [18:0] lvds_tx_p;
  wire        hram_ck, hram_ck_n, hram_cs_n, hram_rst_n;
  wire        hram_rwds;
  wire [7:0]  hram_dq;
  wire        usb_rd_n, usb_wr_n, usb_oe_n, usb_siwu_n;
  wire [7:0]  usb_data;
  wire [3:0]  led;

  pullup (mdio);

  // The HyperRAM and the USB FIFO drive nothing in this run, so weak pulls stand in for their idle bus.
  pulldown (hram_rwds);
  pulldown pull_dq [7:0] (hram_dq);
  pullup pull_usb [7:0] (usb_data);

  fap_top u_top (
    .clk_osc(clk_osc), .rst_n_pin(rst_n_pin), .led(led),
    .rgmii_rxc(rgmii_rxc), .rgmii_rx_ctl(8'h00), .rgmii_rxd(32'h0),
    .rgmii_txc(rgmii_txc), .rgmii_tx_ctl(rgmii_tx_ctl), .rgmii_txd(rgmii_txd),
    .mdc(mdc), .mdio(mdio), .phy_rst_n(phy_rst_n),
    .lvds_tx_p(lvds_tx_p), .lvds_rx_p(lvds_tx_p),
    .hram_ck(hram_ck), .hram_ck_n(hram_ck_n), .hram_cs_n(hram_cs_n), .hram_rwds(hram_rwds),
    .hram_dq(hram_dq), .hram_rst_n(hram_rst_n),
    .usb_clk(usb_clk), .usb_data(usb_data), .usb_rxf_n(1'b1), .usb_txe_n(1'b0),
    .usb_rd_n(usb_rd_n), .usb_wr_n(usb_wr_n), .usb_oe_n(usb_oe_n), .usb_siwu_n(usb_siwu_n)
  );

  // DOMAIN RELEASES
  // Domain resets are read from the top's own nets. The RGMII bridges synchronize the transmit reset again
  // next to their pins, so their outputs are judged from the release of rgmii_tx.
  localparam DOMAINS = 7;

  wire [DOMAINS-1:0] released;
  assign released = {u_top.trunk_rx_rst_n === 1'b1, u_top.board_core_rst_n === 1'b1, u_top.usb_rst_n === 1'b1,
                     u_top.hram_domain_rst_n === 1'b1, u_top.trunk_tx_rst_n === 1'b1,
                     u_top.rgmii_tx_rst_n === 1'b1, u_top.core_rst_n === 1'b1};

  function [8*8-1:0] domain_name(input integer domain);
    case (domain)
      0: domain_name = "core";
      1: domain_name = "rgmii_tx";
      2: domain_name = "trunk_tx";
      3: domain_name = "hram";
      4: domain_name = "usb";
      5: domain_name = "board";
      default: domain_name = "trunk_rx";
    endcase
  endfunction

  integer log_fd;
  real release_time [0:DOMAINS-1];
  integer releases [0:DOMAINS-1];
  integer domain;

  initial for (domain = 0; domain < DOMAINS; domain = domain + 1) begin
    release_time[domain] = -1.0;
    releases[domain] = 0;
  end

  // A release counts only when a domain leaves reset after the pin pulse began. A second reset after that is
  // reported, because the samples after it would be judged against the first release.
  reg [DOMAINS-1:0] released_before = {DOMAINS{1'b0}};

  always @(released) begin
    for (domain = 0; domain < DOMAINS; domain = domain + 1)
      if (armed && released[domain] && !released_before[domain] && release_time[domain] < 0.0) begin
        release_time[domain] = $realtime;
        releases[domain] = 1;
      end else if (!released[domain] && release_time[domain] >= 0.0 && releases[domain] == 1) begin
        releases[domain] = 2;
        $fdisplay(log_fd, "REASSERT %0s %0.3f", domain_name(domain), $realtime);
      end
    released_before = released;
  end

  // SAMPLED OUTPUTS
  // Each entry is one signal with its domain. Enables of the bidirectional pads are read inside their pad
  // modules. A Z on a pin counts as unknown, and the pulled nets read a released pad as their pull.
  localparam SIGNALS = 87;

  reg [SIGNALS-1:0] value_known;
  integer signal_domain [0:SIGNALS-1];
  reg [32*8-1:0] signal_name [0:SIGNALS-1];
  integer index, lane;
  reg [32*8-1:0] text;

  initial begin
    for (lane = 0; lane < 8; lane = lane + 1) begin
      $sformat(text, "rgmii_txc[%0d]", lane);
      signal_name[lane] = text;
      $sformat(text, "rgmii_tx_ctl[%0d]", lane);
      signal_name[8 + lane] = text;
      signal_domain[lane] = 1;
      signal_domain[8 + lane] = 1;
    end
    for (lane = 0; lane < 32; lane = lane + 1) begin
      $sformat(text, "rgmii_txd[%0d]", lane);
      signal_name[16 + lane] = text;
      signal_domain[16 + lane] = 1;
    end
    for (lane = 0; lane < 19; lane = lane + 1) begin
      $sformat(text, "lvds_tx_p[%0d]", lane);
      signal_name[52 + lane] = text;
      signal_domain[52 + lane] = 2;
    end
    signal_name[48] = "mdc";           signal_domain[48] = 0;
    signal_name[49] = "mdio";          signal_domain[49] = 0;
    signal_name[50] = "mdio_oe";       signal_domain[50] = 0;
    signal_name[51] = "phy_rst_n";     signal_domain[51] = 5;
    signal_name[71] = "hram_ck";       signal_domain[71] = 3;
    signal_name[72] = "hram_ck_n";     signal_domain[72] = 3;
    signal_name[73] = "hram_cs_n";     signal_domain[73] = 3;
    signal_name[74] = "hram_rst_n";    signal_domain[74] = 3;
    signal_name[75] = "hram_dq_oe";    signal_domain[75] = 3;
    signal_name[76] = "hram_rwds_oe";  signal_domain[76] = 3;
    signal_name[77] = "hram_dq";       signal_domain[77] = 3;
    signal_name[78] = "hram_rwds";     signal_domain[78] = 3;
    signal_name[79] = "usb_rd_n";      signal_domain[79] = 4;
    signal_name[80] = "usb_wr_n";      signal_domain[80] = 4;
    signal_name[81] = "usb_oe_n";      signal_domain[81] = 4;
    signal_name[82] = "usb_siwu_n";    signal_domain[82] = 4;
    signal_name[83] = "usb_data_tristate"; signal_domain[83] = 4;
    signal_name[84] = "usb_data";      signal_domain[84] = 4;
    signal_name[85] = "led[0]";        signal_domain[85] = 5;
    signal_name[86] = "led[3:1]";      signal_domain[86] = 0;
  end

  task read_signals;
    begin
      for (lane = 0; lane < 8; lane = lane + 1) begin
        value_known[lane] = ^rgmii_txc[lane] !== 1'bx;
        value_known[8 + lane] = ^rgmii_tx_ctl[lane] !== 1'bx;
      end
      for (lane = 0; lane < 32; lane = lane + 1) value_known[16 + lane] = ^rgmii_txd[lane] !== 1'bx;
      for (lane = 0; lane < 19; lane = lane + 1) value_known[52 + lane] = ^lvds_tx_p[lane] !== 1'bx;
      value_known[48] = ^mdc !== 1'bx;
      value_known[49] = ^mdio !== 1'bx;
      value_known[50] = ^u_top.u_mdio_io.data_oe !== 1'bx;
      value_known[51] = ^phy_rst_n !== 1'bx;
      value_known[71] = ^hram_ck !== 1'bx;
      value_known[72] = ^hram_ck_n !== 1'bx;
      value_known[73] = ^hram_cs_n !== 1'bx;
      value_known[74] = ^hram_rst_n !== 1'bx;
      value_known[75] = ^u_top.u_hyperram_io.io_dq_oe !== 1'bx;
      value_known[76] = ^u_top.u_hyperram_io.io_rwds_oe !== 1'bx;
      value_known[77] = ^hram_dq !== 1'bx;
      value_known[78] = ^hram_rwds !== 1'bx;
      value_known[79] = ^usb_rd_n !== 1'bx;
      value_known[80] = ^usb_wr_n !== 1'bx;
      value_known[81] = ^usb_oe_n !== 1'bx;
      value_known[82] = ^usb_siwu_n !== 1'bx;
      value_known[83] = ^u_top.u_usb_io.data_tristate !== 1'bx;
      value_known[84] = ^usb_data !== 1'bx;
      value_known[85] = ^led[0] !== 1'bx;
      value_known[86] = ^led[3:1] !== 1'bx;
    end
  endtask

  // SAMPLING
  // The grid is offset from every clock edge of the run, so no sample lands inside an edge's own time step.
  real sample_period_ns, run_after_ns;
  integer samples [0:SIGNALS-1];
  integer unknowns [0:SIGNALS-1];
  real first_unknown [0:SIGNALS-1];
  real last_release;
  reg all_released;

  initial begin
    reg [1023:0] log_path;
    if (!$value$plusargs("log=%s", log_path)) log_path = "fourstate.log";
    if (!$value$plusargs("sample_ns=%f", sample_period_ns)) sample_period_ns = 1.0;
    if (!$value$plusargs("run_after_ns=%f", run_after_ns)) run_after_ns = 5000.0;
    log_fd = $fopen(log_path, "w");
    if (log_fd == 0) begin
      $display("fap_tb_fourstate: cannot open %0s", log_path);
      $finish;
    end
    for (index = 0; index < SIGNALS; index = index + 1) begin
      samples[index] = 0;
      unknowns[index] = 0;
      first_unknown[index] = -1.0;
    end
    all_released = 1'b0;
    $fdisplay(log_fd, "RUN reset_release_ns %0.3f sample_ns %0.3f run_after_ns %0.3f", reset_release_ns,
              sample_period_ns, run_after_ns);

    #0.137;
    forever begin
      #(sample_period_ns);
      read_signals;
      for (index = 0; index < SIGNALS; index = index + 1)
        if (release_time[signal_domain[index]] >= 0.0) begin
          samples[index] = samples[index] + 1;
          if (!value_known[index]) begin
            unknowns[index] = unknowns[index] + 1;
            if (first_unknown[index] < 0.0) first_unknown[index] = $realtime;
          end
        end
      if (!all_released && armed && &released) begin
        all_released = 1'b1;
        last_release = $realtime;
        $fdisplay(log_fd, "RELEASED %0.3f", $realtime);
      end
      if (all_released && $realtime >= last_release + run_after_ns) finish_run;
    end
  end

  // LOG
  task finish_run;
    begin
      for (domain = 0; domain < DOMAINS; domain = domain + 1)
        $fdisplay(log_fd, "DOMAIN %0s %0.3f", domain_name(domain), release_time[domain]);
      for (index = 0; index < SIGNALS; index = index + 1)
        $fdisplay(log_fd, "SIGNAL %0s %0s %0d %0d %0.3f", signal_name[index], domain_name(signal_domain[index]),
                  samples[index], unknowns[index], first_unknown[index]);
      $fdisplay(log_fd, "END %0.3f", $realtime);
      $fclose(log_fd);
      $finish;
    end
  endtask

  // A run in which some domain never leaves reset still ends, and its log has no END line.
  real time_limit_ns;

  initial begin
    if (!$value$plusargs("limit_ns=%f", time_limit_ns)) time_limit_ns = 200000.0;
    #(time_limit_ns);
    for (domain = 0; domain < DOMAINS; domain = domain + 1)
      $fdisplay(log_fd, "DOMAIN %0s %0.3f", domain_name(domain), release_time[domain]);
    $fdisplay(log_fd, "LIMIT %0.3f", $realtime);
    $fclose(log_fd);
    $finish;
  end

endmodule
