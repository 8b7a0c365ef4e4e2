// Device top of the prototype: clocks, I/O cells, speed bridges, host bridge, trace and the core.
module fap_top
  import fap_pkg::*;
#(
  parameter int TRACE_RING_LOG2 = 20
) (
  // BOARD
  input  logic        clk_osc,
  input  logic        rst_n_pin,
  output logic [3:0]  led,

  // RGMII PORTS
  input  logic [7:0]  rgmii_rxc,
  input  logic [7:0]  rgmii_rx_ctl,
  input  logic [31:0] rgmii_rxd,
  output logic [7:0]  rgmii_txc,
  output logic [7:0]  rgmii_tx_ctl,
  output logic [31:0] rgmii_txd,
  output logic        mdc,
  inout  wire         mdio,
  output logic        phy_rst_n,

  // TRUNK
  output logic [18:0] lvds_tx_p,
  input  logic [18:0] lvds_rx_p,

  // HYPERRAM
  output logic        hram_ck,
  output logic        hram_ck_n,
  output logic        hram_cs_n,
  inout  wire         hram_rwds,
  inout  wire  [7:0]  hram_dq,
  output logic        hram_rst_n,

  // USB FIFO
  input  logic        usb_clk,
  inout  wire  [7:0]  usb_data,
  input  logic        usb_rxf_n,
  input  logic        usb_txe_n,
  output logic        usb_rd_n,
  output logic        usb_wr_n,
  output logic        usb_oe_n,
  output logic        usb_siwu_n
);

  localparam int UNITS        = 23;
  localparam int UNIT_LVDS_TX = 11;
  localparam int UNIT_LVDS_RX = 12;
  localparam int UNIT_TRACE   = 13;
  localparam int UNIT_RGMII   = 14;
  localparam int UNIT_MDIO    = 22;

  // CLOCKS AND RESETS
  logic        core_clk, rgmii_tx_clk, trunk_tx_eclk, hram_clk, hram_clk90;
  logic [1:0]  pll_locked;
  logic        trunk_tx_clk, trunk_rx_clk;
  logic        rgmii_tx_rst_request_n;
  logic        core_rst_n, rgmii_tx_rst_n, trunk_tx_rst_n, trunk_rx_rst_n, hram_domain_rst_n, usb_rst_n;
  logic [7:0]  rgmii_rx_rst_n;
  logic [13:0] soft_reset, domain_in_reset;
  logic [9:0]  clock_loss, loss_event;
  logic [7:0]  measured [10];

  fap_clocks u_clocks (
    .osc_clk(clk_osc), .board_rst_n(rst_n_pin),
    .core_clk, .rgmii_tx_clk, .trunk_tx_eclk, .hram_clk, .hram_clk90, .pll_locked,
    .rgmii_rx_clk(rgmii_rxc), .trunk_tx_clk, .trunk_rx_clk, .usb_clk,
    .soft_reset, .clock_loss,
    .core_rst_n, .rgmii_tx_rst_n, .rgmii_tx_rst_request_n, .rgmii_rx_rst_n, .trunk_tx_rst_n, .trunk_rx_rst_n,
    .hram_rst_n(hram_domain_rst_n), .usb_rst_n, .domain_in_reset
  );

  // CLOCK MONITORS
  // The monitors run from the board reset so that a monitored domain's own reset never hides its clock.
  logic board_core_rst_n;

  fap_reset_sync u_board_core_reset (.clk(core_clk), .rst_n_in(rst_n_pin && pll_locked[0]), .rst_n_out(board_core_rst_n));

  for (genvar port = 0; port < 8; port++) begin : g_rx_monitor
    fap_clock_monitor #(.MONITORED_KHZ(125000)) u_monitor (
      .mon_clk(rgmii_rxc[port]), .mon_rst_n(rst_n_pin), .clk(core_clk), .rst_n(board_core_rst_n),
      .clock_loss(clock_loss[port]), .loss_event(loss_event[port]), .measured(measured[port])
    );
  end

  fap_clock_monitor #(.MONITORED_KHZ(85714)) u_trunk_rx_monitor (
    .mon_clk(trunk_rx_clk), .mon_rst_n(rst_n_pin), .clk(core_clk), .rst_n(board_core_rst_n),
    .clock_loss(clock_loss[8]), .loss_event(loss_event[8]), .measured(measured[8])
  );

  fap_clock_monitor #(.MONITORED_KHZ(60000)) u_usb_monitor (
    .mon_clk(usb_clk), .mon_rst_n(rst_n_pin), .clk(core_clk), .rst_n(board_core_rst_n),
    .clock_loss(clock_loss[9]), .loss_event(loss_event[9]), .measured(measured[9])
  );

  // REGISTER DECODER AND HOST BRIDGE
  logic        host_req, host_write, host_ack, host_error, host_timeout;
  logic [15:0] host_addr;
  logic [31:0] host_wdata, host_rdata;
  logic        reg_phase, reg_write;
  logic [UNITS-1:0] reg_req, reg_ack, reg_error, unit_in_reset;
  logic [11:0] reg_addr;
  logic [31:0] reg_wdata;
  logic [31:0] reg_rdata [UNITS];

  fap_regs #(.UNITS(UNITS)) u_regs (
    .clk(core_clk), .rst_n(core_rst_n),
    .host_req, .host_write, .host_addr, .host_wdata, .host_ack, .host_error, .host_rdata,
    .reg_phase, .reg_req, .reg_write, .reg_addr, .reg_wdata, .reg_ack, .reg_error, .reg_rdata,
    .unit_in_reset, .host_timeout,
    .soft_reset, .domain_in_reset, .pll_locked, .clock_loss, .loss_event, .measured
  );

  // REGISTER BUS STAGES
  // The units outside the core take the register bus through a flop stage each (fap_reg_stage); the core
  // stages its own units.
  logic        unit_phase [UNITS];
  logic        unit_req   [UNITS];
  logic        unit_write [UNITS];
  logic [11:0] unit_addr  [UNITS];
  logic [31:0] unit_wdata [UNITS];

  for (genvar u = UNIT_LVDS_TX; u < UNITS; u++) begin : g_reg_stage
    fap_reg_stage u_stage (
      .clk(core_clk), .rst_n(core_rst_n), .phase_in(reg_phase), .req_in(reg_req[u]), .write_in(reg_write),
      .addr_in(reg_addr), .wdata_in(reg_wdata), .phase(unit_phase[u]), .req(unit_req[u]), .write(unit_write[u]),
      .addr(unit_addr[u]), .wdata(unit_wdata[u])
    );
  end

  // Core units share the core reset, so only the bridges and the trace can be in reset alone.
  always_comb begin
    unit_in_reset = '0;
    unit_in_reset[UNIT_LVDS_TX] = domain_in_reset[10];
    unit_in_reset[UNIT_LVDS_RX] = domain_in_reset[11];
    unit_in_reset[UNIT_TRACE]   = domain_in_reset[12];
    for (int port = 0; port < 8; port++)
      unit_in_reset[UNIT_RGMII + port] = domain_in_reset[2 + port];
  end

  logic [7:0] usb_data_in, usb_data_out, usb_data_tristate;
  logic        trace_read_req, trace_read_ready, trace_read_ack, trace_read_error, trace_read_valid;
  logic [19:0] trace_read_start;
  logic [15:0] trace_read_count;
  logic [63:0] trace_read_record;

  fap_usb_io u_usb_io (.data_out(usb_data_out), .data_tristate(usb_data_tristate), .data_in(usb_data_in), .usb_data);

  fap_host_bridge u_host_bridge (
    .usb_clk, .usb_rst_n, .usb_data_in, .usb_data_out, .usb_data_tristate,
    .usb_rxf_n, .usb_txe_n, .usb_rd_n, .usb_wr_n, .usb_oe_n, .usb_siwu_n,
    .clk(core_clk), .rst_n(core_rst_n),
    .host_req, .host_write, .host_addr, .host_wdata, .host_timeout, .host_ack, .host_error, .host_rdata,
    .trace_read_req, .trace_read_start, .trace_read_count, .trace_read_ack, .trace_read_error,
    .trace_read_valid, .trace_read_record, .trace_read_ready
  );

  // RGMII PORTS
  logic [7:0]  client_rx_valid, client_rx_flush, client_tx_valid, client_tx_ready;
  logic [31:0] client_rx_data [8];
  logic [3:0]  client_rx_ctrl [8];
  logic [31:0] client_tx_data [8];
  logic [3:0]  client_tx_ctrl [8];

  for (genvar port = 0; port < 8; port++) begin : g_rgmii
    logic [3:0] rxd_rise, rxd_fall, txd_rise, txd_fall;
    logic       rx_ctl_rise, rx_ctl_fall, tx_ctl_rise, tx_ctl_fall;
    logic       rx_delay_load, rx_delay_move, rx_delay_direction;

    fap_rgmii_io u_io (
      .rx_clk(rgmii_rxc[port]), .rx_rst_n(rgmii_rx_rst_n[port]),
      .rgmii_rxd(rgmii_rxd[4*port +: 4]), .rgmii_rx_ctl(rgmii_rx_ctl[port]),
      .rxd_rise, .rxd_fall, .rx_ctl_rise, .rx_ctl_fall, .rx_delay_load, .rx_delay_move, .rx_delay_direction,
      .tx_clk(rgmii_tx_clk), .tx_rst_n(rgmii_tx_rst_n),
      .txd_rise, .txd_fall, .tx_ctl_rise, .tx_ctl_fall,
      .rgmii_txd(rgmii_txd[4*port +: 4]), .rgmii_tx_ctl(rgmii_tx_ctl[port]), .rgmii_txc(rgmii_txc[port])
    );

    fap_rgmii_bridge #(.PORT(port)) u_bridge (
      .clk(core_clk), .rst_n(core_rst_n),
      .reg_phase(unit_phase[UNIT_RGMII + port]), .reg_req(unit_req[UNIT_RGMII + port]),
      .reg_write(unit_write[UNIT_RGMII + port]), .reg_addr(unit_addr[UNIT_RGMII + port]),
      .reg_wdata(unit_wdata[UNIT_RGMII + port]),
      .reg_ack(reg_ack[UNIT_RGMII + port]), .reg_error(reg_error[UNIT_RGMII + port]),
      .reg_rdata(reg_rdata[UNIT_RGMII + port]),
      .rx_valid(client_rx_valid[port]), .rx_data(client_rx_data[port]), .rx_ctrl(client_rx_ctrl[port]),
      .rx_flush(client_rx_flush[port]),
      .tx_valid(client_tx_valid[port]), .tx_data(client_tx_data[port]), .tx_ctrl(client_tx_ctrl[port]),
      .tx_ready(client_tx_ready[port]),
      .rgmii_rx_clk(rgmii_rxc[port]), .rgmii_rx_rst_n(rgmii_rx_rst_n[port]),
      .rxd_rise, .rxd_fall, .rx_ctl_rise, .rx_ctl_fall, .rx_delay_load, .rx_delay_move, .rx_delay_direction,
      .rgmii_tx_clk, .rgmii_tx_rst_n(rgmii_tx_rst_request_n),
      .txd_rise, .txd_fall, .tx_ctl_rise, .tx_ctl_fall
    );
  end

  // PHY MANAGEMENT
  logic mdio_out, mdio_oe, mdio_in;

  fap_mdio u_mdio (
    .clk(core_clk), .rst_n(core_rst_n),
    .reg_phase(unit_phase[UNIT_MDIO]), .reg_req(unit_req[UNIT_MDIO]), .reg_write(unit_write[UNIT_MDIO]),
    .reg_addr(unit_addr[UNIT_MDIO]), .reg_wdata(unit_wdata[UNIT_MDIO]),
    .reg_ack(reg_ack[UNIT_MDIO]), .reg_error(reg_error[UNIT_MDIO]), .reg_rdata(reg_rdata[UNIT_MDIO]),
    .mdc, .mdio_out, .mdio_oe, .mdio_in
  );

  fap_mdio_io u_mdio_io (.data_out(mdio_out), .data_oe(mdio_oe), .data_in(mdio_in), .mdio);

  assign phy_rst_n = board_core_rst_n;

  // TRUNK TRANSMIT
  logic         trunk_tx_valid;
  logic [269:0] trunk_tx_word;
  logic [6:0]   tx_lane_bits [19];
  logic         tx_link_rst_n;

  fap_lvds_tx_io u_lvds_tx_io (
    .eclk_in(trunk_tx_eclk), .sync_clk(core_clk), .sync_rst_n(board_core_rst_n && pll_locked[1]),
    .link_clk(trunk_tx_clk), .link_rst_n(tx_link_rst_n), .lane_bits(tx_lane_bits), .lane_pad(lvds_tx_p)
  );

  fap_lvds_tx u_lvds_tx (
    .core_clk, .core_rst_n, .core_valid(trunk_tx_valid), .core_word(trunk_tx_word),
    .link_clk(trunk_tx_clk), .link_rst_n(tx_link_rst_n && trunk_tx_rst_n), .lane_bits(tx_lane_bits),
    .reg_phase(unit_phase[UNIT_LVDS_TX]), .reg_req(unit_req[UNIT_LVDS_TX]), .reg_write(unit_write[UNIT_LVDS_TX]),
    .reg_addr(unit_addr[UNIT_LVDS_TX]), .reg_wdata(unit_wdata[UNIT_LVDS_TX]),
    .reg_ack(reg_ack[UNIT_LVDS_TX]), .reg_error(reg_error[UNIT_LVDS_TX]), .reg_rdata(reg_rdata[UNIT_LVDS_TX])
  );

  // TRUNK RECEIVE
  // While the forwarded clock is lost the receive edge clock group is restarted every 4,096 core cycles,
  // because its divided clock is also the clock that the monitor watches.
  logic [11:0]  restart_count;
  logic         rx_sync_rst_n;
  logic         trunk_rx_valid, trunk_rx_flush, trunk_link_up, rx_link_rst_n;
  logic [269:0] trunk_rx_word;
  logic [6:0]   rx_lane_bits [18];
  logic [17:0]  delay_move, delay_direction, delay_load, delay_cflag, bitslip;

  always_ff @(posedge core_clk or negedge board_core_rst_n) begin
    if (!board_core_rst_n) restart_count <= '0;
    else                   restart_count <= restart_count + 1'b1;
  end

  assign rx_sync_rst_n = board_core_rst_n && !(clock_loss[8] && restart_count[11:4] == '0);

  fap_lvds_rx_io u_lvds_rx_io (
    .clock_pad(lvds_rx_p[18]), .lane_pad(lvds_rx_p[17:0]),
    .sync_clk(core_clk), .sync_rst_n(rx_sync_rst_n),
    .link_clk(trunk_rx_clk), .link_rst_n(rx_link_rst_n), .lane_bits(rx_lane_bits),
    .delay_move, .delay_direction, .delay_load, .delay_cflag, .bitslip
  );

  fap_lvds_rx u_lvds_rx (
    .link_clk(trunk_rx_clk), .link_rst_n(rx_link_rst_n && trunk_rx_rst_n), .lane_bits(rx_lane_bits),
    .delay_move, .delay_direction, .delay_load, .delay_cflag, .bitslip,
    .core_clk, .core_rst_n, .core_valid(trunk_rx_valid), .core_word(trunk_rx_word),
    .core_flush(trunk_rx_flush), .link_up(trunk_link_up),
    .reg_phase(unit_phase[UNIT_LVDS_RX]), .reg_req(unit_req[UNIT_LVDS_RX]), .reg_write(unit_write[UNIT_LVDS_RX]),
    .reg_addr(unit_addr[UNIT_LVDS_RX]), .reg_wdata(unit_wdata[UNIT_LVDS_RX]),
    .reg_ack(reg_ack[UNIT_LVDS_RX]), .reg_error(reg_error[UNIT_LVDS_RX]), .reg_rdata(reg_rdata[UNIT_LVDS_RX])
  );

  // CORE
  logic        trace_frame_valid, trace_drop_valid;
  logic [63:0] trace_frame_record;
  logic [2:0]  trace_drop_port;
  logic [1:0]  trace_drop_reason;
  logic [7:0]  trace_client_drop_valid;
  logic [3:0]  trace_client_drop_reason [8];
  logic [31:0] now;

  fap_core u_core (
    .clk(core_clk), .rst_n(core_rst_n), .now,
    .client_rx_valid, .client_rx_data, .client_rx_ctrl, .client_rx_flush,
    .client_tx_valid, .client_tx_data, .client_tx_ctrl, .client_tx_ready,
    .trunk_tx_valid, .trunk_tx_word, .trunk_rx_valid, .trunk_rx_word, .trunk_rx_flush,
    .reg_phase, .reg_req(reg_req[10:0]), .reg_write, .reg_addr, .reg_wdata,
    .reg_ack(reg_ack[10:0]), .reg_error(reg_error[10:0]), .reg_rdata(reg_rdata[0:10]),
    .trace_frame_valid, .trace_frame_record,
    .trace_drop_valid, .trace_drop_port, .trace_drop_reason, .trace_client_drop_valid, .trace_client_drop_reason
  );

  // TRACE AND HYPERRAM
  logic        memory_ready, burst_valid, burst_write, burst_ready, write_pop;
  logic        memory_read_valid, read_fault;
  logic [19:0] burst_record;
  logic [4:0]  burst_records;
  logic [63:0] write_record, memory_read_record;
  logic        io_reset_n, io_cs_n, io_ck_enable, io_dq_oe, io_rwds_rise, io_rwds_fall, io_rwds_oe;
  logic        io_rwds_in_rise, io_rwds_in_fall;
  logic [7:0]  io_dq_rise, io_dq_fall, io_dq_in_rise, io_dq_in_fall;
  logic        calibrate, calibrating, calibration_failed, io_delay_load_n, io_delay_move, io_delay_direction;
  logic        ck_shifted, io_ck_delay_load_n, io_ck_delay_move;
  logic [6:0]  window_first, window_last, delay_tap;

  fap_trace #(.RING_LOG2(TRACE_RING_LOG2)) u_trace (
    .clk(core_clk), .rst_n(core_rst_n), .now,
    .reg_phase(unit_phase[UNIT_TRACE]), .reg_req(unit_req[UNIT_TRACE]), .reg_write(unit_write[UNIT_TRACE]),
    .reg_addr(unit_addr[UNIT_TRACE]), .reg_wdata(unit_wdata[UNIT_TRACE]),
    .reg_ack(reg_ack[UNIT_TRACE]), .reg_error(reg_error[UNIT_TRACE]), .reg_rdata(reg_rdata[UNIT_TRACE]),
    .frame_valid(trace_frame_valid), .frame_record(trace_frame_record),
    .qm_drop_valid(trace_drop_valid), .qm_drop_port(trace_drop_port), .qm_drop_reason(trace_drop_reason),
    .client_drop_valid(trace_client_drop_valid), .client_drop_reason(trace_client_drop_reason),
    .read_req(trace_read_req), .read_start(trace_read_start), .read_count(trace_read_count),
    .read_ack(trace_read_ack), .read_error(trace_read_error), .read_valid(trace_read_valid),
    .read_record(trace_read_record), .read_ready(trace_read_ready),
    .hram_clk, .hram_rst_n(hram_domain_rst_n), .memory_ready, .burst_valid, .burst_write, .burst_record,
    .burst_records, .burst_ready, .write_pop, .write_record,
    .memory_read_valid, .memory_read_record, .read_fault,
    .calibrate, .calibrating, .calibration_failed, .window_first, .window_last, .delay_tap, .ck_shifted
  );

  fap_hyperram u_hyperram (
    .clk(hram_clk), .rst_n(hram_domain_rst_n), .memory_ready,
    .burst_valid, .burst_write, .burst_record, .burst_records, .burst_ready, .write_pop, .write_record,
    .read_valid(memory_read_valid), .read_record(memory_read_record), .read_fault,
    .calibrate, .calibrating, .calibration_failed, .window_first, .window_last, .delay_tap, .ck_shifted,
    .io_reset_n, .io_cs_n, .io_ck_enable, .io_dq_rise, .io_dq_fall, .io_dq_oe,
    .io_rwds_rise, .io_rwds_fall, .io_rwds_oe, .io_dq_in_rise, .io_dq_in_fall, .io_rwds_in_rise, .io_rwds_in_fall,
    .io_delay_load_n, .io_delay_move, .io_delay_direction, .io_ck_delay_load_n, .io_ck_delay_move
  );

  fap_hyperram_io u_hyperram_io (
    .clk(hram_clk), .clk90(hram_clk90), .io_reset_n, .io_cs_n, .io_ck_enable,
    .io_dq_rise, .io_dq_fall, .io_dq_oe, .io_rwds_rise, .io_rwds_fall, .io_rwds_oe,
    .io_delay_load_n, .io_delay_move, .io_delay_direction, .io_ck_delay_load_n, .io_ck_delay_move,
    .io_dq_in_rise, .io_dq_in_fall, .io_rwds_in_rise, .io_rwds_in_fall,
    .hram_ck, .hram_ck_n, .hram_cs_n, .hram_rst_n, .hram_dq, .hram_rwds
  );

  // STATUS LEDS
  logic [24:0] heartbeat;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) heartbeat <= '0;
    else             heartbeat <= heartbeat + 1'b1;
  end

  assign led = {heartbeat[24], |(~clock_loss[7:0]), trunk_link_up, &pll_locked};

endmodule
