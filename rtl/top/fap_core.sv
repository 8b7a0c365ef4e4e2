// Everything that runs on the core clock between the speed bridges.
module fap_core
  import fap_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  output logic [31:0]  now,

  // CLIENT PORTS
  input  logic [7:0]   client_rx_valid,
  input  logic [31:0]  client_rx_data [8],
  input  logic [3:0]   client_rx_ctrl [8],
  input  logic [7:0]   client_rx_flush,
  output logic [7:0]   client_tx_valid,
  output logic [31:0]  client_tx_data [8],
  output logic [3:0]   client_tx_ctrl [8],
  input  logic [7:0]   client_tx_ready,

  // TRUNK
  output logic         trunk_tx_valid,
  output logic [269:0] trunk_tx_word,
  input  logic         trunk_rx_valid,
  input  logic [269:0] trunk_rx_word,
  input  logic         trunk_rx_flush,

  // REGISTER BUS, units 0 to 10
  input  logic         reg_phase,
  input  logic [10:0]  reg_req,
  input  logic         reg_write,
  input  logic [11:0]  reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic [10:0]  reg_ack,
  output logic [10:0]  reg_error,
  output logic [31:0]  reg_rdata [11],

  // TRACE SOURCES
  output logic         trace_frame_valid,
  output logic [63:0]  trace_frame_record,
  output logic         trace_drop_valid,
  output logic [2:0]   trace_drop_port,
  output logic [1:0]   trace_drop_reason,
  output logic [7:0]   trace_client_drop_valid,
  output logic [3:0]   trace_client_drop_reason [8]
);

  localparam int UNIT_UPLINK   = 8;
  localparam int UNIT_QUEUE    = 9;
  localparam int UNIT_TRUNK_RX = 10;

  // TIME BASE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) now <= '0;
    else        now <= now + 1'b1;
  end

  // CLIENT PORT RECEIVE
  logic [7:0]   cmpl_valid;
  fap_desc_t    cmpl_desc [8];
  logic [7:0]   head_valid;
  fap_desc_t    head_desc [8];
  logic [7:0]   head_pop;
  logic [7:0]   buf_rd_en;
  logic [8:0]   buf_rd_addr [8];
  logic [287:0] buf_rd_data [8];
  logic [1:0]   port_class [8];
  /* verilator lint_off UNUSEDSIGNAL */
  logic [7:0]   port_enable;        // status only, read through the client registers
  /* verilator lint_on UNUSEDSIGNAL */
  logic [7:0]   port_is_fronthaul;
  logic [7:0]   port_is_midhaul;
  logic [7:0]   port_class_ready;
  logic [7:0]   queue_idle;

  // REGISTER BUS STAGES
  // Each unit takes the register bus through a flop stage of its own (fap_reg_stage).
  localparam int CORE_UNITS = 11;

  logic        unit_phase [CORE_UNITS];
  logic        unit_req   [CORE_UNITS];
  logic        unit_write [CORE_UNITS];
  logic [11:0] unit_addr  [CORE_UNITS];
  logic [31:0] unit_wdata [CORE_UNITS];

  for (genvar u = 0; u < CORE_UNITS; u++) begin : g_reg_stage
    fap_reg_stage u_stage (
      .clk, .rst_n, .phase_in(reg_phase), .req_in(reg_req[u]), .write_in(reg_write), .addr_in(reg_addr),
      .wdata_in(reg_wdata), .phase(unit_phase[u]), .req(unit_req[u]), .write(unit_write[u]), .addr(unit_addr[u]),
      .wdata(unit_wdata[u])
    );
  end

  for (genvar port = 0; port < PORTS; port++) begin : g_client
    fap_client_rx #(.PORT(port)) u_client_rx (
      .clk, .rst_n, .now,
      .reg_phase(unit_phase[port]), .reg_req(unit_req[port]), .reg_write(unit_write[port]), .reg_addr(unit_addr[port]),
      .reg_wdata(unit_wdata[port]),
      .reg_ack(reg_ack[port]), .reg_error(reg_error[port]), .reg_rdata(reg_rdata[port]),
      .rx_valid(client_rx_valid[port]), .rx_data(client_rx_data[port]), .rx_ctrl(client_rx_ctrl[port]),
      .rx_flush(client_rx_flush[port]),
      .cmpl_valid(cmpl_valid[port]), .cmpl_desc(cmpl_desc[port]),
      .drop_valid(trace_client_drop_valid[port]), .drop_reason(trace_client_drop_reason[port]),
      .head_valid(head_valid[port]), .head_desc(head_desc[port]), .head_pop(head_pop[port]),
      .buf_rd_en(buf_rd_en[port]), .buf_rd_addr(buf_rd_addr[port]), .buf_rd_data(buf_rd_data[port]),
      .port_class(port_class[port]), .port_enable(port_enable[port]), .class_ready(port_class_ready[port]),
      .queue_idle(queue_idle[port])
    );

    assign port_is_fronthaul[port] = (port_class[port] == CLASS_FRONTHAUL);
    assign port_is_midhaul[port]   = (port_class[port] == CLASS_MIDHAUL);
  end

  // UPLINK AND QUEUE MANAGER
  logic             qm_wr_valid;
  logic [2:0]       qm_wr_port;
  logic [269:0]     qm_wr_word;
  fap_desc_t        qm_wr_desc;
  logic [7:0]       qm_accept;
  logic [7:0]       qh_valid;
  logic [5:0]       qh_words [8];
  logic [10:0]      qh_order [8];
  logic             qm_commit;
  logic [2:0]       qm_commit_port;
  logic             qm_rd_valid;
  logic [269:0]     qm_rd_word;
  logic [31:0]      qm_rd_stamp;
  logic [7:0]       qh_midhaul;
  logic [7:0]       qh_young;
  logic [7:0]       qh_held;
  logic [7:0]       qh_due;
  logic             qm_commit_split;
  logic [2:0]       qm_mh_slot;

  fap_uplink u_uplink (
    .clk, .rst_n, .now,
    .reg_phase(unit_phase[UNIT_UPLINK]), .reg_req(unit_req[UNIT_UPLINK]), .reg_write(unit_write[UNIT_UPLINK]),
    .reg_addr(unit_addr[UNIT_UPLINK]), .reg_wdata(unit_wdata[UNIT_UPLINK]),
    .reg_ack(reg_ack[UNIT_UPLINK]), .reg_error(reg_error[UNIT_UPLINK]), .reg_rdata(reg_rdata[UNIT_UPLINK]),
    .cmpl_valid, .cmpl_desc, .head_valid, .head_desc, .head_pop,
    .buf_rd_en, .buf_rd_addr, .buf_rd_data,
    .qm_wr_valid, .qm_wr_port, .qm_wr_word, .qm_wr_desc, .qm_accept,
    .qh_valid, .qh_words, .qh_order, .qh_midhaul, .qh_young, .qh_held, .qh_due, .qm_commit, .qm_commit_port,
    .qm_commit_split, .qm_mh_slot, .port_midhaul(port_is_midhaul),
    .qm_rd_valid, .qm_rd_word, .qm_rd_stamp,
    .trunk_tx_valid, .trunk_tx_word,
    .trace_valid(trace_frame_valid), .trace_record(trace_frame_record)
  );

  fap_queue_manager u_queue_manager (
    .clk, .rst_n, .now,
    .reg_phase(unit_phase[UNIT_QUEUE]), .reg_req(unit_req[UNIT_QUEUE]), .reg_write(unit_write[UNIT_QUEUE]),
    .reg_addr(unit_addr[UNIT_QUEUE]), .reg_wdata(unit_wdata[UNIT_QUEUE]),
    .reg_ack(reg_ack[UNIT_QUEUE]), .reg_error(reg_error[UNIT_QUEUE]), .reg_rdata(reg_rdata[UNIT_QUEUE]),
    .qm_wr_valid, .qm_wr_port, .qm_wr_word, .qm_wr_desc, .qm_accept,
    .qh_valid, .qh_words, .qh_order, .qh_midhaul, .qh_young, .qh_held, .qh_due,
    .port_midhaul(port_is_midhaul), .queue_idle,
    .qm_commit, .qm_commit_split, .qm_commit_port, .qm_mh_slot,
    .qm_rd_valid, .qm_rd_word, .qm_rd_stamp,
    .drop_valid(trace_drop_valid), .drop_port(trace_drop_port), .drop_reason(trace_drop_reason)
  );

  // TRUNK RECEIVE AND DOWNLINK
  fap_trunk_rx u_trunk_rx (
    .clk, .rst_n, .now,
    .reg_phase(unit_phase[UNIT_TRUNK_RX]), .reg_req(unit_req[UNIT_TRUNK_RX]), .reg_write(unit_write[UNIT_TRUNK_RX]),
    .reg_addr(unit_addr[UNIT_TRUNK_RX]), .reg_wdata(unit_wdata[UNIT_TRUNK_RX]),
    .reg_ack(reg_ack[UNIT_TRUNK_RX]), .reg_error(reg_error[UNIT_TRUNK_RX]), .reg_rdata(reg_rdata[UNIT_TRUNK_RX]),
    .rx_valid(trunk_rx_valid), .rx_word(trunk_rx_word), .rx_flush(trunk_rx_flush),
    .tx_valid(client_tx_valid), .tx_data(client_tx_data), .tx_ctrl(client_tx_ctrl), .tx_ready(client_tx_ready),
    .port_is_fronthaul, .port_is_midhaul, .port_class_ready
  );

endmodule
