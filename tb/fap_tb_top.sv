`timescale 1ns/1ps
// Two boards joined by the trunk cable, each with eight PHYs, a HyperRAM and a USB host, run from a command file.
module fap_tb_top #(
  parameter int TRACE_RING_LOG2 = 20     // trace ring of both boards, smaller in builds that wrap it
);
  import fap_tb_pkg::*;

  localparam int TRACE_RING = 1 << TRACE_RING_LOG2;

  // MODEL SETTINGS
  // The sequencer fills these from the command file and the board blocks copy them into their models at start.
  real         osc_ppm [2];
  logic [63:0] phy_seed [2][8];
  real         phy_ppm [2][8];
  real         phy_wander_step [2][8];
  real         phy_wander_interval [2][8];
  real         phy_skew [2][8];
  real         phy_start_delay [2][8];
  int          phy_restart_gap [2][8];
  logic        phy_clock_enable [2][8];
  string       phy_stimulus [2][8];
  logic [63:0] usb_seed [2];
  real         usb_rx_stall [2];
  real         usb_tx_stall [2];
  real         usb_ppm [2];
  real         hram_tckd [2];
  real         hram_tckd_min [2];
  real         hram_flight [2];
  real         hram_power_up [2];
  real         go_time = -1.0;
  int          settings_epoch = 0;       // full settings, applied once at start
  int          control_epoch = 0;        // traffic start and PHY clock stops
  logic        rst_pin [2];
  logic [1:0]  uplink_in_frame;          // a board's uplink is early in a trunk frame
  logic [1:0]  uplink_mid_frame;         // a board's uplink offers a data word of a frame
  logic [13:0] reset_seen [2] = '{14'h3FFF, 14'h3FFF};

  initial begin
    for (int b = 0; b < 2; b++) begin
      osc_ppm[b] = b == 0 ? 0.0 : 100.0;
      usb_seed[b] = 64'd11 + 64'(b);
      usb_rx_stall[b] = 0.0;
      usb_tx_stall[b] = 0.0;
      usb_ppm[b] = b == 0 ? 30.0 : -40.0;
      hram_tckd[b] = 3.0;
      hram_tckd_min[b] = 1.0;
      hram_flight[b] = 0.15;
      hram_power_up[b] = 150000.0;
      rst_pin[b] = 1'b0;
      for (int p = 0; p < 8; p++) begin
        phy_seed[b][p] = 64'd1 + 64'(8 * b + p);
        phy_ppm[b][p] = 0.0;
        phy_wander_step[b][p] = 0.0;
        phy_wander_interval[b][p] = 10000.0;
        phy_skew[b][p] = 0.0;
        phy_start_delay[b][p] = 2000.0;
        phy_restart_gap[b][p] = 12;
        phy_clock_enable[b][p] = 1'b1;
        phy_stimulus[b][p] = "";
      end
    end
  end

  // TRUNK CABLE
  logic [18:0] lvds_tx_p [2];
  logic [18:0] lvds_rx_p [2];
  logic [18:0] lvds_rx_n [2];

  fap_tb_cable u_cable (
    .a_tx(lvds_tx_p[0]), .b_rx_p(lvds_rx_p[1]), .b_rx_n(lvds_rx_n[1]),
    .b_tx(lvds_tx_p[1]), .a_rx_p(lvds_rx_p[0]), .a_rx_n(lvds_rx_n[0])
  );

  // CLOCK GATE WATCHES
  // FAP_TB_PINS builds the pin-level mode for a netlist, which has none of the names that the probe, the gate
  // and FIFO watches and the reset watches reach into.
`ifndef FAP_TB_PINS
  fap_tb_gate_binds u_gate_binds ();
`endif

  // BOARDS
  for (genvar b = 0; b < 2; b++) begin : g_board
    logic        clk_osc;
    logic [7:0]  rgmii_rxc, rgmii_rx_ctl, rgmii_txc, rgmii_tx_ctl;
    logic [31:0] rgmii_rxd, rgmii_txd;
    logic        mdc, phy_rst_n;
    wire         mdio;
    logic        hram_ck, hram_ck_n, hram_cs_n, hram_rst_n;
    wire         hram_rwds;
    wire  [7:0]  hram_dq;
    logic        usb_clk, usb_rxf_n, usb_txe_n, usb_rd_n, usb_wr_n, usb_oe_n, usb_siwu_n;
    wire  [7:0]  usb_data;
    logic [3:0]  led;

    pullup (mdio);

    fap_tb_oscillator u_osc (.clk(clk_osc));

    // A netlist top has no parameters left to set.
    fap_top #(
`ifndef FAP_TB_PINS
      .TRACE_RING_LOG2(TRACE_RING_LOG2)
`endif
    ) u_top (
      .clk_osc(clk_osc), .rst_n_pin(rst_pin[b]),
      .rgmii_rxc(rgmii_rxc), .rgmii_rx_ctl(rgmii_rx_ctl), .rgmii_rxd(rgmii_rxd),
      .rgmii_txc(rgmii_txc), .rgmii_tx_ctl(rgmii_tx_ctl), .rgmii_txd(rgmii_txd),
      .mdc(mdc), .mdio(mdio), .phy_rst_n(phy_rst_n),
      .lvds_tx_p(lvds_tx_p[b]), .lvds_rx_p(lvds_rx_p[b]),
      .hram_ck(hram_ck), .hram_ck_n(hram_ck_n), .hram_cs_n(hram_cs_n), .hram_rwds(hram_rwds),
      .hram_dq(hram_dq), .hram_rst_n(hram_rst_n),
      .usb_clk(usb_clk), .usb_data(usb_data), .usb_rxf_n(usb_rxf_n), .usb_txe_n(usb_txe_n),
      .usb_rd_n(usb_rd_n), .usb_wr_n(usb_wr_n), .usb_oe_n(usb_oe_n), .usb_siwu_n(usb_siwu_n),
      .led(led)
    );

    for (genvar p = 0; p < 8; p++) begin : g_port
      logic       phy_rxc, phy_rx_ctl;
      logic [3:0] phy_rxd;

      fap_tb_rgmii_phy #(.BOARD(b), .PORT(p)) u_phy (
        .phy_rst_n(phy_rst_n),
        .rxc(phy_rxc), .rx_ctl(phy_rx_ctl), .rxd(phy_rxd),
        .txc(rgmii_txc[p]), .tx_ctl(rgmii_tx_ctl[p]), .txd(rgmii_txd[4 * p +: 4]),
        .mdc(mdc), .mdio(mdio)
      );

      // RXC reaches the receive cells through the primary clock network, which the board model adds here.
      fap_tb_rgmii_board u_board (
        .phy_rxc, .phy_rx_ctl, .phy_rxd,
        .rxc(rgmii_rxc[p]), .rx_ctl(rgmii_rx_ctl[p]), .rxd(rgmii_rxd[4 * p +: 4])
      );

      always @(settings_epoch) begin
        u_board.random_state = phy_seed[b][p] ^ 64'h5bd1e995;
        u_phy.random_state = phy_seed[b][p];
        u_phy.ppm = phy_ppm[b][p];
        u_phy.wander_step = phy_wander_step[b][p];
        u_phy.wander_interval = phy_wander_interval[b][p];
        u_phy.data_skew = phy_skew[b][p];
        u_phy.start_delay = phy_start_delay[b][p];
        u_phy.restart_gap = phy_restart_gap[b][p];
        if (phy_stimulus[b][p] != "") u_phy.load(phy_stimulus[b][p]);
      end

      always @(control_epoch) begin
        u_phy.clock_enable = phy_clock_enable[b][p];
        u_phy.go_time = go_time;
      end
    end

    fap_tb_hyperram #(.BOARD(b)) u_hram (
      .ck(hram_ck), .ck_n(hram_ck_n), .cs_n(hram_cs_n), .reset_n(hram_rst_n), .rwds(hram_rwds), .dq(hram_dq)
    );

    fap_tb_usb_host #(.BOARD(b), .RING(TRACE_RING)) u_usb (
      .usb_clk(usb_clk), .usb_data(usb_data), .rxf_n(usb_rxf_n), .txe_n(usb_txe_n),
      .rd_n(usb_rd_n), .wr_n(usb_wr_n), .oe_n(usb_oe_n), .siwu_n(usb_siwu_n)
    );

`ifndef FAP_TB_PINS
    // The probe sees the core's boundary ports and the scheduler's side of the queue manager.
    logic [7:0] probe_qh_midhaul, probe_qh_young, probe_qh_held, probe_qh_due;
    logic [2:0] probe_mh_slot;
    logic       probe_commit_split;

    // FAP_TB_MIDHAUL is set by the build when the core has the midhaul signals. Without them the queue manager
    // has no midhaul heads, so the probe sees zeros.
`ifdef FAP_TB_MIDHAUL
    assign probe_qh_midhaul = u_top.u_core.qh_midhaul;
    assign probe_qh_young = u_top.u_core.qh_young;
    assign probe_qh_held = u_top.u_core.qh_held;
    assign probe_mh_slot = u_top.u_core.qm_mh_slot;
`else
    assign probe_qh_midhaul = '0;
    assign probe_qh_young = '0;
    assign probe_qh_held = '0;
    assign probe_mh_slot = '0;
`endif

    // FAP_TB_SPLIT likewise for split backhaul. Without it no head is ever due, which the probe tells the model
    // with a wait of 0.
`ifdef FAP_TB_SPLIT
    localparam int PROBE_SPLIT_WAIT = 128;
    assign probe_qh_due = u_top.u_core.qh_due;
    assign probe_commit_split = u_top.u_core.qm_commit_split;
`else
    localparam int PROBE_SPLIT_WAIT = 0;
    assign probe_qh_due = '0;
    assign probe_commit_split = 1'b0;
`endif

    fap_tb_core_probe #(.BOARD(b), .SPLIT_WAIT_RESET(PROBE_SPLIT_WAIT)) u_probe (
      .clk(u_top.u_core.clk), .rst_n(u_top.u_core.rst_n),
      .rx_valid(u_top.u_core.client_rx_valid), .rx_data(u_top.u_core.client_rx_data),
      .rx_ctrl(u_top.u_core.client_rx_ctrl), .rx_flush(u_top.u_core.client_rx_flush),
      .tx_valid(u_top.u_core.trunk_tx_valid), .tx_word(u_top.u_core.trunk_tx_word),
      .qh_valid(u_top.u_core.qh_valid), .qh_words(u_top.u_core.qh_words), .qh_order(u_top.u_core.qh_order),
      .qh_midhaul(probe_qh_midhaul), .qh_young(probe_qh_young), .qh_held(probe_qh_held), .qh_due(probe_qh_due),
      .qm_commit(u_top.u_core.qm_commit), .qm_commit_port(u_top.u_core.qm_commit_port),
      .qm_commit_split(probe_commit_split), .qm_mh_slot(probe_mh_slot),
      .enqueue_valid(u_top.u_core.u_queue_manager.good_eof), .enqueue_queue(u_top.u_core.u_queue_manager.in_queue),
      .enqueue_order(u_top.u_core.u_queue_manager.order_next),
      .split_wait_write(u_top.u_core.u_queue_manager.reg_req && u_top.u_core.u_queue_manager.reg_phase &&
                        u_top.u_core.u_queue_manager.reg_write && u_top.u_core.u_queue_manager.reg_addr == 12'h088),
      .split_wait_data(u_top.u_core.u_queue_manager.reg_wdata[11:0]),
      .qm_rebuilding(u_top.u_core.u_queue_manager.fenced),
      .trunk_rx_valid(u_top.u_core.trunk_rx_valid), .trunk_rx_word(u_top.u_core.trunk_rx_word),
      .trunk_rx_flush(u_top.u_core.trunk_rx_flush)
    );

    // Domain resets are only watched, in SOFT_RESET bit order, so the sequencer can act at the pins when one
    // starts or ends.
    logic [13:0] domain_rst_n;
    assign domain_rst_n = {u_top.usb_rst_n, u_top.hram_domain_rst_n, u_top.trunk_rx_rst_n, u_top.trunk_tx_rst_n,
                           u_top.rgmii_rx_rst_n, u_top.rgmii_tx_rst_n, u_top.core_rst_n};

    always @(domain_rst_n) begin
      if (configured)
        for (int d = 0; d < 14; d++)
          if (domain_rst_n[d] !== reset_seen[b][d]) begin
            log_line($sformatf("DRST %s %0d %0d %0.3f", board_name(b), d, domain_rst_n[d] === 1'b1, $realtime));
            reset_seen[b][d] = domain_rst_n[d];
          end
    end

    // Trunk link state, for training and relink times.
    always @(u_top.trunk_link_up)
      if (configured) log_line($sformatf("LINK %s %0d %0.3f", board_name(b), u_top.trunk_link_up === 1'b1, $realtime));

    // REGISTER ACCESSES AROUND A RELEASE
    // The decoder sees a domain's reset through a two-flop synchronizer, so an access that it issues at the first
    // or second core edge after the domain leaves reset is refused and one at the third edge or later is served.
    int         release_age [14];     // core edges since each domain left reset, 0 while in reset
    logic [3:0] phase_history = '0;   // reg_phase at the last four core edges, newest in bit 0
    int         issue_domain = 0;     // domain whose release age the next issue records
    int         issue_age = -1;
    int         issue_count = 0;
    logic [2:0] reset_history [14];   // the domain's reset sampled at this core edge and the two before

    initial for (int d = 0; d < 14; d++) reset_history[d] = '0;

    always @(posedge u_top.core_clk) begin
      int unit, domain;
      bit refused;
      phase_history = {phase_history[2:0], u_top.u_regs.reg_phase === 1'b1};
      for (int d = 0; d < 14; d++) begin
        if (domain_rst_n[d] !== 1'b1) release_age[d] = 0;
        else if (release_age[d] < (1 << 20)) release_age[d]++;
        reset_history[d] = {reset_history[d][1:0], domain_rst_n[d] === 1'b1};
      end
      // The global registers are logged as unit -1.
      if (u_top.u_regs.state == 3'd1 && u_top.u_regs.reg_phase === 1'b1) begin
        unit = u_top.u_regs.target_unit === 1'b1 ? int'(u_top.u_regs.unit) : -1;
        domain = unit < 0 ? 0 : unit_domain(unit);
        refused = unit >= 0 && u_top.u_regs.unit_in_reset[unit] === 1'b1;
        log_line($sformatf("REGISSUE %s %0d %0d %0d %0d %0d %0.3f", board_name(b), unit, domain,
                           release_age[domain], release_age[0], refused, $realtime));
        issue_age = release_age[issue_domain];
        issue_count++;
        if (domain != 0 && refused != !reset_history[domain][2])
          fail($sformatf("register access to unit %0d of %s %0d core edges after domain %0d left reset was %s",
                         unit, board_name(b), release_age[domain], domain,
                         refused ? string'("refused") : string'("served")));
      end
    end
`endif

`ifndef FAP_TB_PINS
    // The first-cycle watches and forced events below need the design hierarchy; the pin-level mode has none.
    // FIRST CYCLE OF EACH UNIT
    // Each unit's own reset flops are watched, and the first edge at which its logic runs is logged with
    // whether a frame word was at its pins or its input then. A release that the sequencer timed for a word
    // fails when none was there, so a change of reset timing cannot pass unseen.
    bit  word_armed [14];
    bit  word_done [14];
    bit  word_seen [14];

    initial for (int d = 0; d < 14; d++) begin
      word_armed[d] = 1'b0;
      word_done[d] = 1'b0;
    end

    task automatic first_word(input int domain, input bit present, input string where);
      log_line($sformatf("WORDFIRST %s %0d %0d %s %0.3f", board_name(b), domain, present, where, $realtime));
      if (word_armed[domain]) begin
        word_seen[domain] = present;
        word_done[domain] = 1'b1;
        word_armed[domain] = 1'b0;
        if (!present)
          fail($sformatf("%s domain %0d: no frame word in the first cycle of %s", board_name(b), domain, where));
      end
    endtask

    // Words in flight at the core input of the client transmitters and of the uplink
    logic [7:0] tx_mid_frame;
    logic       trunk_mid_frame;

    // A data word or a midhaul word past the start of its frame
    assign trunk_mid_frame = u_top.u_core.trunk_tx_valid === 1'b1 && u_top.u_core.trunk_tx_word[256] === 1'b1 &&
                             u_top.u_core.trunk_tx_word[258] === 1'b0;
    assign uplink_in_frame[b] = u_probe.tx_in_frame ? u_probe.tx_words < 24 : u_probe.mh_open && u_probe.mh_words < 24;
    assign uplink_mid_frame[b] = trunk_mid_frame;

    for (genvar p = 0; p < 8; p++) begin : g_first
      bit running = 1'b0;

      assign tx_mid_frame[p] = u_top.client_tx_valid[p] === 1'b1 && u_top.client_tx_ctrl[p] === 4'h0;

      always @(posedge u_top.rgmii_rxc[p]) begin
        if (u_top.g_rgmii[p].u_bridge.rx_rst_n !== 1'b1) running = 1'b0;
        else if (!running) begin
          running = 1'b1;
          first_word(2 + p, rgmii_rx_ctl[p] === 1'b1, $sformatf("rgmii_rx_%0d_at_RX_CTL", p));
        end
      end
    end

    bit tx_running = 1'b0, link_tx_running = 1'b0, link_rx_running = 1'b0, core_running = 1'b0;

    always @(posedge u_top.rgmii_tx_clk) begin
      if (u_top.g_rgmii[0].u_bridge.tx_rst_n !== 1'b1) tx_running = 1'b0;
      else if (!tx_running) begin
        tx_running = 1'b1;
        first_word(1, tx_mid_frame != '0, "rgmii_tx_at_the_transmit_FIFO_input");
      end
    end

    always @(posedge u_top.trunk_tx_clk) begin
      if (u_top.u_lvds_tx.u_fifo.rd_rst_n !== 1'b1) link_tx_running = 1'b0;
      else if (!link_tx_running) begin
        link_tx_running = 1'b1;
        first_word(10, trunk_mid_frame, "trunk_tx_at_the_transmit_FIFO_input");
      end
    end

    // The far board's uplink stands for the words on the cable, a few cycles ahead of this receiver.
    always @(posedge u_top.trunk_rx_clk) begin
      if (u_top.u_lvds_rx.unit_reset !== 1'b0) link_rx_running = 1'b0;
      else if (!link_rx_running) begin
        link_rx_running = 1'b1;
        first_word(11, uplink_mid_frame[1 - b], "trunk_rx_at_the_lanes");
      end
    end

    always @(posedge u_top.core_clk) begin
      if (u_top.core_rst_n !== 1'b1) core_running = 1'b0;
      else if (!core_running) begin
        core_running = 1'b1;
        first_word(0, rgmii_rx_ctl !== '0, "core_with_RX_CTL_high_at_a_client_port");
      end
    end

    // FORCED RESETS
    // The testbench holds a domain in reset by forcing its SOFT_RESET bit into the clock unit, so that it can
    // choose the core edge of the release. The register itself stays 0. The sequencer fills a request and
    // waits until the process below clears it.
    int          request_kind = 0;        // 1 release against a frame word, 2 access on the first served edge
    int          request_domain = 0;
    int          request_port = 0;
    real         request_hold = 0.0;
    logic [15:0] request_address = '0;
    logic [31:0] request_mask = '0;
    string       request_expected = "x";
    string       request_label = "";

    // Client ports wait 1 us into a frame, so the frame is still on the pins when the logic behind the release
    // starts, about 80 ns later (some 300 ns for the core).
    always begin : g_forced_release
      real limit;
      bit  found, aligned, done;
      int  domain, waited, count_before, wanted_edge;
      logic [31:0] wanted, data;
      logic [7:0] status;

      wait (request_kind != 0);
      domain = request_domain;

      // RELEASE AGAINST A FRAME WORD
      // The transmitters stop where the reset finds them, so the RGMII transmit reset is asserted while one of them
      // is inside a frame, which leaves a data word waiting at its FIFO through the reset.
      if (request_kind == 1) begin
        limit = $realtime + 1.0e6;
        if (domain == 1)
          do @(posedge u_top.core_clk); while (tx_mid_frame == '0 && $realtime < limit);
        force u_top.soft_reset = u_top.u_regs.soft_reset | (14'd1 << domain);
        limit = $realtime + 20000.0;
        while (domain_rst_n[domain] === 1'b1 && $realtime < limit) #1;
        if (domain_rst_n[domain] === 1'b1)
          fail($sformatf("%s %s: domain %0d did not enter reset", board_name(b), request_label, domain));
        #(request_hold);

        limit = $realtime + 2.0e6;
        found = 1'b0;
        while (!found && $realtime < limit) begin
          if (domain == 0 || (domain >= 2 && domain < 10)) begin
            while (rgmii_rx_ctl[request_port] === 1'b1 && $realtime < limit) #1;
            while (rgmii_rx_ctl[request_port] !== 1'b1 && $realtime < limit) #1;
            #1000;
            found = rgmii_rx_ctl[request_port] === 1'b1;
          end else begin
            @(posedge u_top.core_clk);
            found = domain == 1 ? tx_mid_frame != '0 :
                    domain == 10 ? uplink_in_frame[b] &&
                                   (u_probe.tx_in_frame ? u_probe.tx_words : u_probe.mh_words) >= 2 :
                    domain == 11 ? uplink_in_frame[1 - b] : 1'b1;
          end
        end
        if (!found) fail($sformatf("%s %s: no frame to time the release against", board_name(b), request_label));

        word_done[domain] = 1'b0;
        word_armed[domain] = 1'b1;
        release u_top.soft_reset;
        log_line($sformatf("WORDRELEASE %s %s %0d %0.3f", board_name(b), request_label, domain, $realtime));
        limit = $realtime + 20000.0;
        while (domain_rst_n[domain] !== 1'b1 && $realtime < limit) #1;
        #2000;
        if (!word_done[domain]) begin
          fail($sformatf("%s %s: the logic of domain %0d did not start", board_name(b), request_label, domain));
          word_armed[domain] = 1'b0;
        end
      end

      // ACCESS ON THE FIRST SERVED EDGE
      // The decoder issues only in reg_phase cycles, one core edge in four, so the release is moved by one core
      // edge per attempt, counted from a register phase, until the third edge after it is a register phase.
      // The core's own phase divider restarts with it and first marks edge 4, so after a core reset the
      // request is put to the decoder at edge 3 and issued at edge 4.
      else begin
        wanted_edge = domain == 0 ? 4 : 3;
        done = 1'b0;
        for (int attempt = 0; attempt < 16 && !done; attempt++) begin
          force u_top.soft_reset = u_top.u_regs.soft_reset | (14'd1 << domain);
          limit = $realtime + 20000.0;
          while (domain_rst_n[domain] === 1'b1 && $realtime < limit) #1;
          #(request_hold);

          // The phase divider is held in reset with the core, so a core release is not aligned to it.
          if (domain != 0)
            do @(posedge u_top.core_clk); while (u_top.u_regs.reg_phase !== 1'b1);
          repeat (attempt) @(posedge u_top.core_clk);
          #1;
          release u_top.soft_reset;

          // edge 1 is the first core edge that samples the domain out of reset
          waited = 0;
          do begin
            @(posedge u_top.core_clk);
            waited++;
          end while (domain_rst_n[domain] !== 1'b1 && waited < 100000);
          #0.1;
          aligned = domain == 0 || phase_history[2];
          log_line($sformatf("EDGETRY %s %s %0d %0d %0d %0.3f", board_name(b), request_label, domain, attempt,
                             aligned, $realtime));
          if (!aligned) continue;
          done = 1'b1;

          if (domain == 0) begin
            @(posedge u_top.core_clk);
            #1;
          end
          issue_domain = domain;
          count_before = issue_count;
          force u_top.host_req = 1'b1;
          force u_top.host_write = 1'b0;
          force u_top.host_addr = request_address;
          @(posedge u_top.core_clk);
          #1;
          release u_top.host_req;
          release u_top.host_write;
          release u_top.host_addr;
          waited = 0;
          do begin
            @(posedge u_top.core_clk);
            waited++;
          end while (u_top.host_ack !== 1'b1 && waited < 100000);
          status = u_top.host_ack !== 1'b1 ? 8'hFF : u_top.host_error ? 8'h01 : 8'h00;
          data = u_top.host_rdata;
          log_line($sformatf("EDGEACCESS %s %s %0d %0d %0d %04h %02h %08h %0.3f", board_name(b), request_label,
                             domain, attempt, issue_age, request_address, status, data, $realtime));
          if (issue_count != count_before + 1 || issue_age != wanted_edge)
            fail($sformatf("%s %s: access issued at core edge %0d after the release of domain %0d, not %0d",
                           board_name(b), request_label, issue_age, domain, wanted_edge));
          if (status != 8'h00)
            fail($sformatf("%s %s: access at edge %0d refused with status %02h", board_name(b), request_label,
                           issue_age, status));
          else if (request_expected != "x" && $sscanf(request_expected, "%h", wanted) == 1 &&
                   (data & request_mask) != wanted)
            fail($sformatf("%s %s: read %08h at edge %0d, expected %08h under mask %08h", board_name(b),
                           request_label, data, issue_age, wanted, request_mask));
        end
        if (!done)
          fail($sformatf("%s %s: no release of domain %0d in 16 put its third core edge on a register phase",
                         board_name(b), request_label, domain));
      end

      request_kind = 0;
    end

    // FORCED FIFO REQUESTS
    // A request is forced onto one side of a crossing FIFO while that side is in reset and held through its
    // clear handshake. It is withdrawn in the cycle before the FIFO would take it, so no made-up word enters
    // the datapath, and the cycle in which the FIFO is first ready to accept is logged instead.
    localparam int FORCED_FIFOS = 10;
    bit fifo_armed [FORCED_FIFOS];
    int fifo_open [FORCED_FIFOS];

    initial for (int i = 0; i < FORCED_FIFOS; i++) begin
      fifo_armed[i] = 1'b0;
      fifo_open[i] = 0;
    end

`define FAP_TB_FIFO_FORCE(INDEX, NAME, FIFO, CLK, RST, REQUEST, OPEN, TAKEN) \
    always begin : g_force_``NAME \
      int age; \
      bit taken_early; \
      wait (fifo_armed[INDEX] && FIFO.RST !== 1'b1); \
      force FIFO.REQUEST = 1'b1; \
      log_line($sformatf("FFORCE %s %s held %0.3f", board_name(b), `"NAME`", $realtime)); \
      do @(posedge FIFO.CLK); while (FIFO.RST !== 1'b1); \
      age = 1; \
      taken_early = 1'b0; \
      if (FIFO.REQUEST !== 1'b1) \
        fail($sformatf("%s %s: forced request missing in the first cycle", board_name(b), `"NAME`")); \
      while (age < 64) begin \
        if (TAKEN) taken_early = 1'b1; \
        #0.01; \
        if (OPEN) break; \
        @(posedge FIFO.CLK); \
        age++; \
      end \
      release FIFO.REQUEST; \
      log_line($sformatf("FFORCE %s %s open %0d %0d %0.3f", board_name(b), `"NAME`", age + 1, taken_early, \
                         $realtime)); \
      if (taken_early) \
        fail($sformatf("%s %s: forced request taken during the clear handshake", board_name(b), `"NAME`")); \
      if (age >= 64) \
        fail($sformatf("%s %s: not ready 64 cycles after the release", board_name(b), `"NAME`")); \
      fifo_open[INDEX] = age + 1; \
      fifo_armed[INDEX] = 1'b0; \
    end

    // MIDHAUL EVENTS
    // A kind 3 word is forced onto the core's trunk receive input for one cycle. The cycle is one that carries no
    // word or an idle word while no frame of either kind is open at that input, so no word of a frame is lost.
    bit  orphan_request = 1'b0;
    bit  rx_data_open = 1'b0;
    bit  rx_midhaul_open = 1'b0;
    int  reset_request = 0;            // 1 with a midhaul frame open on the trunk, 2 with one suspended
    real reset_hold = 0.0;

    always @(posedge u_top.core_clk) begin
      if (u_top.u_core.rst_n !== 1'b1 || u_top.u_core.trunk_rx_flush === 1'b1) begin
        rx_data_open = 1'b0;
        rx_midhaul_open = 1'b0;
      end else if (u_top.u_core.trunk_rx_valid === 1'b1) begin
        case (u_top.u_core.trunk_rx_word[257:256])
          2'd1: rx_data_open = u_top.u_core.trunk_rx_word[258] ? !u_top.u_core.trunk_rx_word[259] :
                               rx_data_open && !u_top.u_core.trunk_rx_word[259];
          2'd3: rx_midhaul_open = u_top.u_core.trunk_rx_word[258] ? !u_top.u_core.trunk_rx_word[259] :
                                  rx_midhaul_open && !u_top.u_core.trunk_rx_word[259];
          default: ;
        endcase
      end
    end

    always begin : g_orphan
      real limit;
      bit  found;
      wait (orphan_request);
      limit = $realtime + 1.0e6;
      found = 1'b0;
      while (!found && $realtime < limit) begin
        @(posedge u_top.core_clk);
        #1;
        found = !rx_data_open && !rx_midhaul_open && u_top.u_core.rst_n === 1'b1 &&
                (u_top.u_core.trunk_rx_valid !== 1'b1 || u_top.u_core.trunk_rx_word[257:256] === 2'd0);
      end
      if (!found) begin
        fail($sformatf("%s: no free trunk receive cycle for a kind 3 word", board_name(b)));
      end else begin
        force u_top.u_core.trunk_rx_valid = 1'b1;
        force u_top.u_core.trunk_rx_word = {4'd0, 1'b0, 5'd31, 1'b0, 1'b0, 2'd3, {8{32'h0D0E0A0D}}};
        log_line($sformatf("ORPHAN %s %0.3f", board_name(b), $realtime));
        @(posedge u_top.core_clk);
        #1;
        release u_top.u_core.trunk_rx_valid;
        release u_top.u_core.trunk_rx_word;
      end
      orphan_request = 1'b0;
    end

    // A core reset is forced while this board's uplink has a midhaul frame open, early enough in a 1522-byte
    // frame that it is still open when the reset arrives. A suspended frame is taken at any depth, because a
    // 1522-byte data frame's ingress reads hold back every transfer that would commit in its first 36 cycles,
    // and the data frame must be early in its own words so that it still holds the trunk when the reset arrives.
    always begin : g_midhaul_reset
      real limit;
      bit  found;
      wait (reset_request != 0);
      limit = $realtime + 2.0e6;
      found = 1'b0;
      while (!found && $realtime < limit) begin
        @(posedge u_top.core_clk);
        #1;
        found = u_probe.mh_open && (reset_request == 1 ? u_probe.mh_words < 8 && !u_probe.tx_in_frame :
                                                       u_probe.tx_in_frame && u_probe.tx_words < 8);
      end
      if (!found) begin
        fail($sformatf("%s: no midhaul frame %s to reset against", board_name(b),
                       reset_request == 1 ? "open" : "suspended"));
      end else begin
        force u_top.soft_reset = u_top.u_regs.soft_reset | 14'd1;
        log_line($sformatf("MHRESET %s %0d %0.3f", board_name(b), reset_request, $realtime));
        limit = $realtime + 20000.0;
        while (domain_rst_n[0] === 1'b1 && $realtime < limit) #1;
        if (domain_rst_n[0] === 1'b1) fail($sformatf("%s: the core did not enter reset", board_name(b)));
        #(reset_hold);
        release u_top.soft_reset;
      end
      reset_request = 0;
    end

    `FAP_TB_FIFO_FORCE(0, rgmii_rx1_wr, u_top.g_rgmii[1].u_bridge.u_rx_fifo, wr_clk, wr_rst_n, wr_en,
                       u_top.g_rgmii[1].u_bridge.u_rx_fifo.wr_ready === 1'b1,
                       u_top.g_rgmii[1].u_bridge.u_rx_fifo.wr_ready === 1'b1)
    `FAP_TB_FIFO_FORCE(1, trunk_tx_rd, u_top.u_lvds_tx.u_fifo, rd_clk, rd_rst_n, rd_en,
                       u_top.u_lvds_tx.u_fifo.rd_flush !== 1'b1,
                       u_top.u_lvds_tx.u_fifo.rd_valid === 1'b1)
    `FAP_TB_FIFO_FORCE(2, trunk_rx_wr, u_top.u_lvds_rx.u_fifo, wr_clk, wr_rst_n, wr_en,
                       u_top.u_lvds_rx.u_fifo.wr_ready === 1'b1,
                       u_top.u_lvds_rx.u_fifo.wr_ready === 1'b1)
    `FAP_TB_FIFO_FORCE(3, hram_responses_wr, u_top.u_trace.u_responses, wr_clk, wr_rst_n, wr_en,
                       u_top.u_trace.u_responses.wr_ready === 1'b1,
                       u_top.u_trace.u_responses.wr_ready === 1'b1)
    `FAP_TB_FIFO_FORCE(4, usb_command_wr, u_top.u_host_bridge.u_command, wr_clk, wr_rst_n, wr_en,
                       u_top.u_host_bridge.u_command.wr_ready === 1'b1,
                       u_top.u_host_bridge.u_command.wr_ready === 1'b1)
    `FAP_TB_FIFO_FORCE(5, usb_response_rd, u_top.u_host_bridge.u_response, rd_clk, rd_rst_n, rd_en,
                       u_top.u_host_bridge.u_response.rd_flush !== 1'b1,
                       u_top.u_host_bridge.u_response.rd_valid === 1'b1)
    `FAP_TB_FIFO_FORCE(6, core_trunk_tx_wr, u_top.u_lvds_tx.u_fifo, wr_clk, wr_rst_n, wr_en,
                       u_top.u_lvds_tx.u_fifo.wr_ready === 1'b1,
                       u_top.u_lvds_tx.u_fifo.wr_ready === 1'b1)
    `FAP_TB_FIFO_FORCE(7, core_rgmii_tx0_wr, u_top.g_rgmii[0].u_bridge.u_tx_fifo, wr_clk, wr_rst_n, wr_en,
                       u_top.g_rgmii[0].u_bridge.u_tx_fifo.wr_ready === 1'b1,
                       u_top.g_rgmii[0].u_bridge.u_tx_fifo.wr_ready === 1'b1)
    `FAP_TB_FIFO_FORCE(8, core_hram_commands_wr, u_top.u_trace.u_commands, wr_clk, wr_rst_n, wr_en,
                       u_top.u_trace.u_commands.wr_ready === 1'b1,
                       u_top.u_trace.u_commands.wr_ready === 1'b1)
    `FAP_TB_FIFO_FORCE(9, core_usb_response_wr, u_top.u_host_bridge.u_response, wr_clk, wr_rst_n, wr_en,
                       u_top.u_host_bridge.u_response.wr_ready === 1'b1,
                       u_top.u_host_bridge.u_response.wr_ready === 1'b1)
`endif

    always @(settings_epoch) begin
      u_osc.ppm = osc_ppm[b];
      u_osc.phase = 3.0 + 7.0 * b;
      u_usb.random_state = usb_seed[b];
      u_usb.rx_stall = usb_rx_stall[b];
      u_usb.tx_stall = usb_tx_stall[b];
      u_usb.ppm = usb_ppm[b];
      u_hram.tckd = hram_tckd[b];
      u_hram.tckd_min = hram_tckd_min[b];
      u_hram.flight = hram_flight[b];
      u_hram.power_up = hram_power_up[b];
    end
  end

`ifndef FAP_TB_PINS
  // Every crossing FIFO is watched at the release of either side.
  bind fap_async_fifo fap_tb_fifo_watch u_release_watch (
    .wr_clk, .wr_rst_n, .wr_en, .wr_ready, .wr_flush, .rd_clk, .rd_rst_n, .rd_en, .rd_valid, .rd_flush
  );
`endif

  // Clock domain of each register unit of fap_top, as a SOFT_RESET bit; 0 for the core units and global registers.
  function automatic int unit_domain(input int unit);
    if (unit == 11) return 10;
    if (unit == 12) return 11;
    if (unit == 13) return 12;
    if (unit >= 14 && unit < 22) return unit - 12;
    return 0;
  endfunction

  // BOARD ACCESS
  // Generate blocks cannot be indexed at run time, so each request is dispatched by board.
  task automatic usb_write(input int b, input logic [15:0] address, input logic [31:0] data,
                           output logic [7:0] status);
    if (b == 0) g_board[0].u_usb.reg_write(address, data, status);
    else        g_board[1].u_usb.reg_write(address, data, status);
  endtask

  task automatic usb_read(input int b, input logic [15:0] address, output logic [7:0] status,
                          output logic [31:0] data);
    if (b == 0) g_board[0].u_usb.reg_read(address, status, data);
    else        g_board[1].u_usb.reg_read(address, status, data);
  endtask

  task automatic usb_put(input int b, input logic [7:0] value);
    if (b == 0) g_board[0].u_usb.put(value);
    else        g_board[1].u_usb.put(value);
  endtask

  task automatic usb_expect(input int b, input logic [7:0] value);
    if (b == 0) g_board[0].u_usb.expected.push_back(value);
    else        g_board[1].u_usb.expected.push_back(value);
  endtask

  task automatic usb_collect(input int b, input int count, output bit ok, output logic [7:0] bytes [6]);
    if (b == 0) g_board[0].u_usb.collect(count, ok);
    else        g_board[1].u_usb.collect(count, ok);
    for (int i = 0; i < count && i < 6; i++)
      bytes[i] = ok ? (b == 0 ? g_board[0].u_usb.answer[i] : g_board[1].u_usb.answer[i]) : 8'hFF;
  endtask

  // A read of a unit put to the decoder in the cycle after it performs a SOFT_RESET write, which is the earliest
  // cycle in which it can take another access. Its request lines are forced, which is safe only while the host
  // bridge has no request of its own, so the sequencer sends nothing else until the answer.
  logic [15:0] forced_address;

`define FAP_TB_READ_BEHIND(TOP) \
    waited = 0; \
    do begin \
      @(posedge TOP.core_clk); \
      waited++; \
    end while (!(TOP.u_regs.state == 3'd3 && TOP.u_regs.reg_write === 1'b1 && TOP.u_regs.reg_addr == 12'h008) && \
               waited < 100000); \
    @(posedge TOP.core_clk); \
    #1; \
    forced_address = address; \
    force TOP.host_req = 1'b1; \
    force TOP.host_write = 1'b0; \
    force TOP.host_addr = forced_address; \
    @(posedge TOP.core_clk); \
    #1; \
    release TOP.host_req; \
    release TOP.host_write; \
    release TOP.host_addr; \
    waited = 0; \
    do begin \
      @(posedge TOP.core_clk); \
      waited++; \
    end while (TOP.host_ack !== 1'b1 && waited < 100000); \
    status = TOP.host_ack !== 1'b1 ? 8'hFF : TOP.host_error ? 8'h01 : 8'h00; \
    data = TOP.host_rdata;

`define FAP_TB_FORCED_REQUEST(BOARD) \
        BOARD.request_domain = domain; \
        BOARD.request_port = p; \
        BOARD.request_hold = number; \
        BOARD.request_address = address[15:0]; \
        BOARD.request_mask = mask; \
        BOARD.request_expected = value_text; \
        BOARD.request_label = label; \
        BOARD.request_kind = command == "word_release" ? 1 : 2; \
        wait (BOARD.request_kind == 0);

  task automatic read_behind_release(input int b, input logic [15:0] address, output logic [7:0] status,
                                     output logic [31:0] data);
    int waited;
`ifdef FAP_TB_PINS
    fail("a read behind a release needs the design hierarchy, which the pin-level mode has not");
    status = 8'hFF;
    data = '0;
`else
    if (b == 0) begin
      `FAP_TB_READ_BEHIND(g_board[0].u_top)
    end else begin
      `FAP_TB_READ_BEHIND(g_board[1].u_top)
    end
`endif
  endtask

  task automatic usb_exchange(input int b);
    if (b == 0) g_board[0].u_usb.exchange();
    else        g_board[1].u_usb.exchange();
  endtask

  task automatic usb_trace(input int b, input int first, input int count, output logic [7:0] status);
    if (b == 0) g_board[0].u_usb.trace_read(first, count, status);
    else        g_board[1].u_usb.trace_read(first, count, status);
  endtask

  function automatic logic domain_out_of_reset(input int b, input int d);
`ifdef FAP_TB_PINS
    fail("a domain reset edge needs the design hierarchy, which the pin-level mode has not");
    return 1'bx;
`else
    return b == 0 ? g_board[0].domain_rst_n[d] : g_board[1].domain_rst_n[d];
`endif
  endfunction

  function automatic bit phys_idle();
    return g_board[0].g_port[0].u_phy.idle() && g_board[0].g_port[1].u_phy.idle() &&
           g_board[0].g_port[2].u_phy.idle() && g_board[0].g_port[3].u_phy.idle() &&
           g_board[0].g_port[4].u_phy.idle() && g_board[0].g_port[5].u_phy.idle() &&
           g_board[0].g_port[6].u_phy.idle() && g_board[0].g_port[7].u_phy.idle() &&
           g_board[1].g_port[0].u_phy.idle() && g_board[1].g_port[1].u_phy.idle() &&
           g_board[1].g_port[2].u_phy.idle() && g_board[1].g_port[3].u_phy.idle() &&
           g_board[1].g_port[4].u_phy.idle() && g_board[1].g_port[5].u_phy.idle() &&
           g_board[1].g_port[6].u_phy.idle() && g_board[1].g_port[7].u_phy.idle();
  endfunction

  task automatic report();
    g_board[0].u_usb.report();
    g_board[1].u_usb.report();
    g_board[0].u_hram.report();
    g_board[1].u_hram.report();
`ifndef FAP_TB_PINS
    g_board[0].u_probe.report();
    g_board[1].u_probe.report();
`endif
  endtask

  // SEQUENCER
  int    command_fd;
  string command;
  int    line_number = 0;
  bit    finished = 1'b0;

  function automatic int board_of(input string name);
    if (name == "a") return 0;
    if (name == "b") return 1;
    fail($sformatf("command line %0d: board %s", line_number, name));
    return 0;
  endfunction

  task automatic stop(input string reason);
    if (finished) return;
    finished = 1'b1;
    log_line($sformatf("FINISH %0.3f %0d %s", $realtime, error_count, reason));
    $display("fap_tb_top: %s at %0.3f ns, %0d errors", reason, $realtime, error_count);
    $fclose(log_fd);
    $finish;
  endtask

  task automatic wait_until(input real when);
    if (when > $realtime + 0.0005) #(when - $realtime);
  endtask

  task automatic run_command();
    string board_text, name, expect_text, path, access_kind, value_text, status_text, label;
    int    b, p, count, lane, direction, first, chunk, value, expected_count, domain, level, wrapped;
    real   number, base, skew, limit, start_delay, interval;
    logic [63:0] seed;
    logic [31:0] address, data, mask, wanted;
    logic [7:0]  status;

    // settings
    if (command == "osc") begin
      void'($fscanf(command_fd, "%s %f", board_text, number));
      osc_ppm[board_of(board_text)] = number;
    end else if (command == "phy") begin
      void'($fscanf(command_fd, "%s %d %d %f %f %f %f %f %d", board_text, p, seed, number, base, limit, skew,
                    start_delay, value));
      b = board_of(board_text);
      phy_seed[b][p] = seed;
      phy_ppm[b][p] = number;
      phy_wander_step[b][p] = base;
      phy_wander_interval[b][p] = limit;
      phy_skew[b][p] = skew;
      phy_start_delay[b][p] = start_delay;
      phy_restart_gap[b][p] = value;
    end else if (command == "stim") begin
      void'($fscanf(command_fd, "%s %d %s", board_text, p, path));
      phy_stimulus[board_of(board_text)][p] = path;
    end else if (command == "lane") begin
      void'($fscanf(command_fd, "%d %d %f %f", direction, lane, base, skew));
      u_cable.set_skew(direction, lane, base, skew);
    end else if (command == "usb") begin
      void'($fscanf(command_fd, "%s %d %f %f %f", board_text, seed, number, base, limit));
      b = board_of(board_text);
      usb_seed[b] = seed;
      usb_rx_stall[b] = number;
      usb_tx_stall[b] = base;
      usb_ppm[b] = limit;
    end else if (command == "hram") begin
      void'($fscanf(command_fd, "%s %f %f %f %f", board_text, number, base, limit, skew));
      b = board_of(board_text);
      hram_tckd[b] = number;
      hram_power_up[b] = base;
      hram_tckd_min[b] = limit;
      hram_flight[b] = skew;
    end else if (command == "start") begin
      settings_epoch++;
      #1;
      configured = 1'b1;
      log_line($sformatf("START %0.3f", $realtime));
`ifdef FAP_TB_PINS
      log_line("LEVEL pins");
`endif
    end

    // board pins and cable
    else if (command == "pin") begin
      void'($fscanf(command_fd, "%s %d", board_text, value));
      rst_pin[board_of(board_text)] = value != 0;
      log_line($sformatf("PIN %s %0d %0.3f", board_text, value, $realtime));
    end else if (command == "pull") begin
      void'($fscanf(command_fd, "%d", direction));
      u_cable.pull(direction);
    end else if (command == "slip") begin
      void'($fscanf(command_fd, "%d %d %f", direction, lane, number));
      u_cable.shift(direction, lane, number);
    end else if (command == "marker_fault") begin
      void'($fscanf(command_fd, "%d %d %d", direction, lane, value));
      u_cable.corrupt_markers(direction, lane, value);
    end else if (command == "replace") begin
      void'($fscanf(command_fd, "%d", direction));
      u_cable.replace(direction);
    end else if (command == "phy_stop" || command == "phy_start") begin
      void'($fscanf(command_fd, "%s %d", board_text, p));
      phy_clock_enable[board_of(board_text)][p] = command == "phy_start";
      control_epoch++;
      log_line($sformatf("PHYCLK %s %0d %0d %0.3f", board_text, p, command == "phy_start", $realtime));
    end else if (command == "go") begin
      void'($fscanf(command_fd, "%f", number));
      if ($realtime > number)
        fail($sformatf("configuration ran until %0.1f ns, past the traffic start at %0.1f ns", $realtime, number));
      go_time = number;
      control_epoch++;
      log_line($sformatf("GO %0.3f", number));
    end else if (command == "go_auto") begin
      void'($fscanf(command_fd, "%f %f", number, limit));
      go_time = limit * $ceil(($realtime + number) / limit);
      control_epoch++;
      log_line($sformatf("GO %0.3f", go_time));
    end

    // time
    else if (command == "at_go") begin
      void'($fscanf(command_fd, "%f", number));
      if ($realtime > go_time + number + 0.0005)
        fail($sformatf("command line %0d: %0.1f ns after the traffic start reached only at %0.1f ns", line_number,
                       number, $realtime - go_time));
      wait_until(go_time + number);
    end else if (command == "after_go") begin
      // The drain waits for the end of the traffic, or for the last event if that ran later.
      void'($fscanf(command_fd, "%f", number));
      if ($realtime < go_time + number) wait_until(go_time + number);
    end else if (command == "at") begin
      void'($fscanf(command_fd, "%f", number));
      if ($realtime > number + 0.0005)
        fail($sformatf("command line %0d: at %0.1f ns reached only at %0.1f ns", line_number, number, $realtime));
      wait_until(number);
    end else if (command == "delay") begin
      void'($fscanf(command_fd, "%f", number));
      #(number);
    end else if (command == "reset_edge") begin
      // Wait for a domain to enter (level 0) or leave (level 1) reset, so the next command meets its first cycles.
      void'($fscanf(command_fd, "%s %d %d %f", board_text, domain, level, limit));
      b = board_of(board_text);
      limit = $realtime + limit;
      while (domain_out_of_reset(b, domain) !== (level != 0) && $realtime < limit) #1;
      log_line($sformatf("EDGE %s %0d %0d %0.3f", board_text, domain, level, $realtime));
      if (domain_out_of_reset(b, domain) !== (level != 0)) begin
        fail($sformatf("domain %0d of %s did not %s reset in time", domain, board_text, level ? "leave" : "enter"));
        stop("reset edge missing");
      end
    end else if (command == "quiet") begin
      void'($fscanf(command_fd, "%f %f", number, limit));
      limit = $realtime + limit;
      while (!(phys_idle() && $realtime - last_activity >= number) && $realtime < limit) #1000;
      if ($realtime >= limit) fail("traffic did not drain");
      log_line($sformatf("QUIET %0.3f", $realtime));
    end

    // register and host requests
    else if (command == "write") begin
      void'($fscanf(command_fd, "%s %h %h %s", board_text, address, data, expect_text));
      b = board_of(board_text);
      usb_write(b, address[15:0], data, status);
      log_line($sformatf("REGW %s %04h %08h %02h %0.3f", board_text, address[15:0], data, status, $realtime));
      if (expect_text != "x" && $sscanf(expect_text, "%h", value) == 1 && status != value[7:0])
        fail($sformatf("write %s %04h: status %02h, expected %s", board_text, address[15:0], status, expect_text));
    end else if (command == "read") begin
      void'($fscanf(command_fd, "%s %h %s", board_text, address, name));
      b = board_of(board_text);
      usb_read(b, address[15:0], status, data);
      log_line($sformatf("REGR %s %s %04h %02h %08h %0.3f", board_text, name, address[15:0], status, data,
                         $realtime));
    end else if (command == "access") begin
      // Register access with its expected status and, for a read, data; x accepts anything.
      void'($fscanf(command_fd, "%s %s %h %s %s %s", board_text, access_kind, address, value_text, status_text,
                    label));
      b = board_of(board_text);
      if (access_kind == "w") begin
        void'($sscanf(value_text, "%h", data));
        usb_write(b, address[15:0], data, status);
      end else begin
        usb_read(b, address[15:0], status, data);
      end
      log_line($sformatf("ACCESS %s %s %s %04h %02h %08h %0.3f", board_text, label, access_kind, address[15:0],
                         status, data, $realtime));
      if (status_text != "x" && $sscanf(status_text, "%h", value) == 1 && status != value[7:0])
        fail($sformatf("access %s %s: status %02h, expected %s", board_text, label, status, status_text));
      if (access_kind == "r" && status == 8'h00 && value_text != "x" && $sscanf(value_text, "%h", wanted) == 1 &&
          data != wanted)
        fail($sformatf("access %s %s: read %08h, expected %08h", board_text, label, data, wanted));
    end else if (command == "release_access") begin
      // The SOFT_RESET write that ends a held reset goes out through the USB host, and a read of the unit is put
      // to the decoder right behind it, so the read meets the first core edges after the release.
      void'($fscanf(command_fd, "%s %h %h %s", board_text, data, address, label));
      b = board_of(board_text);
      begin
        bit ok;
        logic [7:0] bytes [6];
        logic [7:0] first_status;
        logic [31:0] first_data;
        usb_put(b, 8'h57);
        usb_put(b, 8'h00);
        usb_put(b, 8'h08);
        for (int i = 3; i >= 0; i--) usb_put(b, data[8 * i +: 8]);
        read_behind_release(b, address[15:0], first_status, first_data);
        log_line($sformatf("ACCESS %s first_%s r %04h %02h %08h %0.3f", board_text, label, address[15:0],
                           first_status, first_data, $realtime));
        if (first_status == 8'hFF) fail($sformatf("read behind the release %s %s: no answer", board_text, label));
        usb_collect(b, 1, ok, bytes);
        log_line($sformatf("ACCESS %s release_%s w 0008 %02h %08h %0.3f", board_text, label, bytes[0], data,
                           $realtime));
        if (!ok || bytes[0] != 8'h00)
          fail($sformatf("release write %s %s: status %02h", board_text, label, bytes[0]));
      end
    end else if (command == "edge_access" || command == "word_release") begin
      if (command == "edge_access")
        void'($fscanf(command_fd, "%s %d %h %s %h %f %s", board_text, domain, address, value_text, mask, number,
                      label));
      else
        void'($fscanf(command_fd, "%s %d %d %f %s", board_text, domain, p, number, label));
      b = board_of(board_text);
`ifdef FAP_TB_PINS
      fail($sformatf("%s needs the design hierarchy, which the pin-level mode has not", command));
`else
      if (b == 0) begin
        `FAP_TB_FORCED_REQUEST(g_board[0])
      end else begin
        `FAP_TB_FORCED_REQUEST(g_board[1])
      end
`endif
    end else if (command == "mh_orphan" || command == "mh_reset") begin
      if (command == "mh_orphan") void'($fscanf(command_fd, "%s", board_text));
      else void'($fscanf(command_fd, "%s %d %f", board_text, value, number));
      b = board_of(board_text);
`ifdef FAP_TB_PINS
      fail($sformatf("%s needs the design hierarchy, which the pin-level mode has not", command));
`else
      if (command == "mh_orphan") begin
        if (b == 0) begin
          g_board[0].orphan_request = 1'b1;
          wait (!g_board[0].orphan_request);
        end else begin
          g_board[1].orphan_request = 1'b1;
          wait (!g_board[1].orphan_request);
        end
      end else if (b == 0) begin
        g_board[0].reset_hold = number;
        g_board[0].reset_request = value;
        wait (g_board[0].reset_request == 0);
      end else begin
        g_board[1].reset_hold = number;
        g_board[1].reset_request = value;
        wait (g_board[1].reset_request == 0);
      end
`endif
    end else if (command == "fifo_arm" || command == "fifo_check") begin
      void'($fscanf(command_fd, "%s %d", board_text, value));
      b = board_of(board_text);
`ifdef FAP_TB_PINS
      fail($sformatf("%s needs the design hierarchy, which the pin-level mode has not", command));
`else
      if (command == "fifo_arm") begin
        if (b == 0) g_board[0].fifo_armed[value] = 1'b1;
        else        g_board[1].fifo_armed[value] = 1'b1;
      end else begin
        count = b == 0 ? g_board[0].fifo_open[value] : g_board[1].fifo_open[value];
        log_line($sformatf("FFORCECHECK %s %0d %0d %0.3f", board_text, value, count, $realtime));
        if ((b == 0 ? g_board[0].fifo_armed[value] : g_board[1].fifo_armed[value]) || count == 0)
          fail($sformatf("forced request %0d of %s never met a first cycle", value, board_text));
      end
`endif
    end else if (command == "poll" || command == "watch") begin
      void'($fscanf(command_fd, "%s %h %h %h %f %s", board_text, address, mask, wanted, limit, name));
      interval = 2000.0;
      if (command == "watch") void'($fscanf(command_fd, "%f", interval));
      b = board_of(board_text);
      limit = $realtime + limit;
      do begin
        usb_read(b, address[15:0], status, data);
        if (status == 8'h00 && (data & mask) == wanted) break;
        #(interval);
      end while ($realtime < limit);
      log_line($sformatf("POLL %s %s %04h %02h %08h %0.3f", board_text, name, address[15:0], status, data,
                         $realtime));
      if (status != 8'h00 || (data & mask) != wanted) begin
        fail($sformatf("poll %s %s: %08h after the time limit", board_text, name, data));
        stop("poll failed");
      end
    end else if (command == "raw") begin
      void'($fscanf(command_fd, "%s %d", board_text, count));
      b = board_of(board_text);
      for (int i = 0; i < count; i++) begin
        void'($fscanf(command_fd, "%h", value));
        usb_put(b, value[7:0]);
      end
      void'($fscanf(command_fd, "%d", expected_count));
      for (int i = 0; i < expected_count; i++) begin
        void'($fscanf(command_fd, "%h", value));
        usb_expect(b, value[7:0]);
      end
      usb_exchange(b);
      log_line($sformatf("RAW %s %0.3f", board_text, $realtime));
    end else if (command == "trace") begin
      void'($fscanf(command_fd, "%s %h %d", board_text, address, chunk));
      b = board_of(board_text);
      usb_read(b, address[15:0], status, data);
      log_line($sformatf("TRACEINDEX %s %02h %0d %0.3f", board_text, status, data, $realtime));
      if (status != 8'h00) fail($sformatf("trace index of %s: status %02h", board_text, status));
      count = int'(data & 32'hFFFFF);
      first = 0;
      while (status == 8'h00 && first < count) begin
        value = count - first < chunk ? count - first : chunk;
        usb_trace(b, first, value, status);
        if (status != 8'h00) fail($sformatf("trace read of %s at %0d: status %02h", board_text, first, status));
        first += value;
      end
      log_line($sformatf("TRACEEND %s %0d %0.3f", board_text, first, $realtime));
    end else if (command == "trace_ring") begin
      // Once the ring has wrapped it is read whole, oldest record first, so one read can cross its end.
      void'($fscanf(command_fd, "%s %h %h %d", board_text, address, mask, chunk));
      b = board_of(board_text);
      usb_read(b, mask[15:0], status, data);
      if (status != 8'h00) fail($sformatf("trace status of %s: status %02h", board_text, status));
      wrapped = int'(data[0]);
      usb_read(b, address[15:0], status, data);
      if (status != 8'h00) fail($sformatf("trace index of %s: status %02h", board_text, status));
      first = wrapped != 0 ? int'(data & 32'hFFFFF) : 0;
      count = wrapped != 0 ? TRACE_RING : int'(data & 32'hFFFFF);
      log_line($sformatf("TRACERING %s %0d %0d %0d %0d %0.3f", board_text, TRACE_RING, int'(data & 32'hFFFFF),
                         wrapped, count, $realtime));
      while (status == 8'h00 && count > 0) begin
        value = count < chunk ? count : chunk;
        usb_trace(b, first, value, status);
        if (status != 8'h00) fail($sformatf("trace read of %s at %0d: status %02h", board_text, first, status));
        first = (first + value) % TRACE_RING;
        count -= value;
      end
      log_line($sformatf("TRACEEND %s %0d %0.3f", board_text, first, $realtime));
    end else if (command == "mark") begin
      void'($fscanf(command_fd, "%s", name));
      log_line($sformatf("MARK %s %0.3f", name, $realtime));
    end else if (command == "finish") begin
      report();
      stop("finished");
    end else begin
      fail($sformatf("command line %0d: unknown command %s", line_number, command));
      stop("bad command file");
    end
  endtask

  initial begin
    string log_path, command_path;
    real limit;
    if (!$value$plusargs("log=%s", log_path)) log_path = "fap_tb.log";
    log_fd = $fopen(log_path, "w");
    if (!$value$plusargs("commands=%s", command_path)) command_path = "commands.txt";
    command_fd = $fopen(command_path, "r");
    if (command_fd == 0) begin
      fail($sformatf("cannot open %s", command_path));
      stop("no command file");
    end
    while (!finished && $fscanf(command_fd, "%s", command) == 1) begin
      line_number++;
      run_command();
      // Without answers from the host bridge the rest of the command file means nothing.
      if (g_board[0].u_usb.silent || g_board[1].u_usb.silent) stop("host bridge silent");
    end
    if (!finished) begin
      fail("command file ended without finish");
      stop("no finish command");
    end
  end

  initial begin
    real limit;
    if (!$value$plusargs("timeout_ns=%f", limit)) limit = 20.0e6;
    #(limit);
    if (!finished) begin
      fail($sformatf("simulation time limit of %0.0f ns", limit));
      report();
      stop("time limit");
    end
  end

endmodule
