// RGMII speed bridge of one client port: receive and transmit crossings, link status, counters.
module fap_rgmii_bridge
  import fap_pkg::*;
#(
  parameter int PORT               = 0,
  parameter int RX_FIFO_DEPTH_LOG2 = 4,
  parameter int TX_FIFO_DEPTH_LOG2 = 4,
  parameter int RX_DELAY_TAPS      = 13,
  parameter bit DELAY_UP           = 1'b0   // DELAYF DIRECTION value that adds delay
) (
  input  logic        clk,                 // core
  input  logic        rst_n,

  input  logic        reg_phase,
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [11:0] reg_addr,
  /* verilator lint_off UNUSEDSIGNAL */    // only the delay register takes data
  input  logic [31:0] reg_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        reg_ack,
  output logic        reg_error,
  output logic [31:0] reg_rdata,

  output logic        rx_valid,
  output logic [31:0] rx_data,
  output logic [3:0]  rx_ctrl,
  output logic        rx_flush,

  input  logic        tx_valid,
  input  logic [31:0] tx_data,
  input  logic [3:0]  tx_ctrl,
  output logic        tx_ready,

  input  logic        rgmii_rx_clk,
  input  logic        rgmii_rx_rst_n,
  input  logic [3:0]  rxd_rise,
  input  logic [3:0]  rxd_fall,
  input  logic        rx_ctl_rise,
  input  logic        rx_ctl_fall,
  output logic        rx_delay_load,
  output logic        rx_delay_move,
  output logic        rx_delay_direction,

  input  logic        rgmii_tx_clk,
  input  logic        rgmii_tx_rst_n,     // asynchronous, released here through u_tx_reset
  output logic [3:0]  txd_rise,
  output logic [3:0]  txd_fall,
  output logic        tx_ctl_rise,
  output logic        tx_ctl_fall
);

  // LOCAL RESETS
  // The receive reset comes from its synchronizer in the clock unit, far from the pins, and the transmit reset
  // as the clock unit's asynchronous request. Each bridge releases its own flops through a synchronizer of its
  // own, so the net that reaches them stays inside the bridge and only the three flops here load the long one.
  // Assertion stays asynchronous.
  // The transmit synchronizer holds the active-high reset, which is what the flops' reset pins take, so its last
  // flop drives them with no inverter between. That flop then has about a hundred loads inside the bridge, which
  // keep it next to them; with an inverter after it, the placer put all eight synchronizers next to the shared
  // request in the middle of the device.
  logic       rx_rst_n, tx_rst_n;
  logic [2:0] tx_reset;

  fap_reset_sync u_rx_reset (.clk(rgmii_rx_clk), .rst_n_in(rgmii_rx_rst_n), .rst_n_out(rx_rst_n));

  (* keep *)
  always_ff @(posedge rgmii_tx_clk or negedge rgmii_tx_rst_n) begin
    if (!rgmii_tx_rst_n) tx_reset <= '1;
    else                 tx_reset <= {tx_reset[1:0], 1'b0};
  end

  assign tx_rst_n = !tx_reset[2];

  // RECEIVE
  logic        rx_fifo_wr_en, rx_fifo_wr_ready, rx_fifo_wr_flush;
  logic [35:0] rx_fifo_wr_data;
  logic        rx_fifo_rd_valid, rx_fifo_rd_flush;
  logic [35:0] rx_fifo_rd_data;
  logic        link, duplex, port_up;
  logic [1:0]  speed;
  logic        rx_event_frame, rx_event_error, rx_event_preamble, rx_event_overflow, rx_event_down;

  fap_rgmii_rx u_rx (
    .clk(rgmii_rx_clk), .rst_n(rx_rst_n),
    .rxd_rise, .rxd_fall, .rx_ctl_rise, .rx_ctl_fall,
    .fifo_wr_en(rx_fifo_wr_en), .fifo_wr_data(rx_fifo_wr_data),
    .fifo_wr_ready(rx_fifo_wr_ready), .fifo_wr_flush(rx_fifo_wr_flush),
    .link, .speed, .duplex, .port_up,
    .event_frame(rx_event_frame), .event_rx_error(rx_event_error), .event_preamble(rx_event_preamble),
    .event_overflow(rx_event_overflow), .event_down(rx_event_down)
  );

  fap_async_fifo #(.WIDTH(36), .DEPTH_LOG2(RX_FIFO_DEPTH_LOG2)) u_rx_fifo (
    .wr_clk(rgmii_rx_clk), .wr_rst_n(rx_rst_n),
    .wr_en(rx_fifo_wr_en), .wr_data(rx_fifo_wr_data), .wr_ready(rx_fifo_wr_ready),
    .wr_flush(rx_fifo_wr_flush),
    .rd_clk(clk), .rd_rst_n(rst_n),
    .rd_en(rx_fifo_rd_valid), .rd_valid(rx_fifo_rd_valid), .rd_data(rx_fifo_rd_data),
    .rd_flush(rx_fifo_rd_flush)
  );

  // Every word is taken as soon as it is visible, so the client sees the line rate without pacing.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rx_valid <= 1'b0;
      rx_data  <= '0;
      rx_ctrl  <= '0;
      rx_flush <= 1'b1;
    end else begin
      rx_valid <= rx_fifo_rd_valid;
      rx_data  <= rx_fifo_rd_data[31:0];
      rx_ctrl  <= rx_fifo_rd_data[35:32];
      rx_flush <= rx_fifo_rd_flush;
    end
  end

  // TRANSMIT
  logic        tx_fifo_wr_flush;
  logic        tx_fifo_rd_valid, tx_fifo_rd_en, tx_fifo_rd_flush;
  logic [37:0] tx_fifo_rd_data;
  logic        tx_event_frame, tx_event_underrun;
  logic        tx_start, tx_idle;

  // Lane 0 of each word is classified here on the core clock, which keeps the compares out of the
  // 125 MHz queue logic behind the FIFO.
  assign tx_start = tx_ctrl[0] && tx_data[7:0] == XGMII_START;
  assign tx_idle  = tx_ctrl[0] && tx_data[7:0] != XGMII_START && tx_data[7:0] != XGMII_TERM;

  fap_async_fifo #(.WIDTH(38), .DEPTH_LOG2(TX_FIFO_DEPTH_LOG2)) u_tx_fifo (
    .wr_clk(clk), .wr_rst_n(rst_n),
    .wr_en(tx_valid), .wr_data({tx_idle, tx_start, tx_ctrl, tx_data}), .wr_ready(tx_ready),
    .wr_flush(tx_fifo_wr_flush),
    .rd_clk(rgmii_tx_clk), .rd_rst_n(tx_rst_n),
    .rd_en(tx_fifo_rd_en), .rd_valid(tx_fifo_rd_valid), .rd_data(tx_fifo_rd_data), .rd_flush(tx_fifo_rd_flush)
  );

  fap_rgmii_tx u_tx (
    .clk(rgmii_tx_clk), .rst_n(tx_rst_n),
    .fifo_rd_valid(tx_fifo_rd_valid), .fifo_rd_data(tx_fifo_rd_data), .fifo_rd_en(tx_fifo_rd_en),
    .fifo_rd_flush(tx_fifo_rd_flush),
    .txd_rise, .txd_fall, .tx_ctl_rise, .tx_ctl_fall,
    .event_frame(tx_event_frame), .event_underrun(tx_event_underrun)
  );

  // STATUS TO THE CORE
  logic       link_core, duplex_core, up_core;
  logic [1:0] speed_core;

  fap_sync #(.WIDTH(5)) u_status_sync (
    .clk, .rst_n, .d({port_up, duplex, speed, link}), .q({up_core, duplex_core, speed_core, link_core})
  );

  // COUNTERS
  typedef enum int {
    CNT_RX_FRAMES = 0, CNT_RX_ERRORS, CNT_PREAMBLE, CNT_OVERFLOW, CNT_DOWN, CNT_FLUSH,
    CNT_TX_FRAMES, CNT_UNDERRUN, CNT_COUNT
  } counter_e;

  logic [CNT_COUNT-1:0] count_event;
  logic                 count_access;
  logic [2:0]           count_index;
  logic [31:0]          count_value;
  logic [4:0]           rx_source;
  logic [1:0]           tx_source;
  logic                 flush_seen;

  assign rx_source = {rx_event_down, rx_event_overflow, rx_event_preamble, rx_event_error, rx_event_frame};
  assign tx_source = {tx_event_underrun, tx_event_frame};

  for (genvar i = 0; i < 5; i++) begin : g_rx_event
    fap_rgmii_event u_event (
      .src_clk(rgmii_rx_clk), .src_rst_n(rx_rst_n), .src_event(rx_source[i]),
      .dst_clk(clk), .dst_rst_n(rst_n), .dst_resync(rx_fifo_rd_flush), .dst_event(count_event[i])
    );
  end

  for (genvar i = 0; i < 2; i++) begin : g_tx_event
    fap_rgmii_event u_event (
      .src_clk(rgmii_tx_clk), .src_rst_n(tx_rst_n), .src_event(tx_source[i]),
      .dst_clk(clk), .dst_rst_n(rst_n), .dst_resync(tx_fifo_wr_flush),
      .dst_event(count_event[CNT_TX_FRAMES + i])
    );
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) flush_seen <= 1'b1;
    else        flush_seen <= rx_fifo_rd_flush;
  end

  assign count_event[CNT_FLUSH] = rx_fifo_rd_flush && !flush_seen;

  // The crossings pass at most one event per cycle and register requests are at least four cycles apart, so
  // every counter is updated within 11 cycles, before its 15 pending events fill.
  fap_counter_bank #(.COUNTERS(CNT_COUNT)) u_counters (
    .clk, .rst_n, .event_in(count_event), .access(count_access), .clear(reg_write),
    .access_index(count_index), .value(count_value)
  );

  // REGISTERS
  localparam logic [11:0] ADDR_STATUS   = 12'h000;
  localparam logic [11:0] ADDR_RX_DELAY = 12'h004;
  localparam logic [11:0] ADDR_COUNTERS = 12'h010;
  localparam logic [11:0] ADDR_UNDERRUN = 12'h02C;

  logic        request, reg_pending;
  logic [31:0] read_value;
  logic        is_status, is_counter, is_delay;
  logic [6:0]  delay_setting, delay_taps;
  logic        delay_moving;

  assign request      = reg_req && reg_phase;
  assign is_status    = reg_addr == ADDR_STATUS;
  assign is_delay     = reg_addr == ADDR_RX_DELAY;
  assign is_counter   = reg_addr[1:0] == 2'd0 && reg_addr >= ADDR_COUNTERS && reg_addr <= ADDR_UNDERRUN;
  assign count_index  = 3'(reg_addr[5:2] - 4'd4);
  assign count_access = request && is_counter;

  always_comb begin
    read_value = '0;
    if (is_status)
      read_value = {1'b0, 3'(PORT), 21'd0, tx_fifo_wr_flush, rx_fifo_rd_flush, up_core, duplex_core,
                    speed_core, link_core};
    else if (is_delay)
      read_value = {15'd0, delay_moving, 1'b0, delay_taps, 1'b0, delay_setting};
    else if (is_counter)
      read_value = count_value;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reg_pending <= 1'b0;
      reg_error   <= 1'b0;
      reg_rdata   <= '0;
    end else begin
      if (reg_ack) reg_pending <= 1'b0;
      if (request) begin
        reg_pending <= 1'b1;
        reg_rdata   <= read_value;
        reg_error   <= !is_counter && !is_delay && (!is_status || reg_write);
      end
    end
  end

  assign reg_ack = reg_pending && reg_phase;

  // RECEIVE DATA DELAY
  // The DELAYF cells count their own taps but report only the ends, so the count is kept here and the cells are
  // stepped one tap at a time towards the setting. DIRECTION is set a cycle ahead of MOVE and held over the
  // pulse, and each step takes three core cycles. A core reset loads RX_DELAY_TAPS into the cells through LOADN.
  typedef enum logic [1:0] {DELAY_IDLE, DELAY_RAISE, DELAY_LOWER} delay_state_e;

  delay_state_e delay_state;

  assign delay_moving = delay_state != DELAY_IDLE || delay_taps != delay_setting;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      delay_setting      <= 7'(RX_DELAY_TAPS);
      delay_taps         <= 7'(RX_DELAY_TAPS);
      delay_state        <= DELAY_IDLE;
      rx_delay_load      <= 1'b1;
      rx_delay_move      <= 1'b0;
      rx_delay_direction <= DELAY_UP;
    end else begin
      rx_delay_load <= 1'b0;
      if (request && is_delay && reg_write) delay_setting <= reg_wdata[6:0];

      case (delay_state)
        DELAY_IDLE: begin
          if (!rx_delay_load && delay_taps != delay_setting) begin
            rx_delay_direction <= delay_setting > delay_taps ? DELAY_UP : !DELAY_UP;
            delay_state        <= DELAY_RAISE;
          end
        end
        DELAY_RAISE: begin
          rx_delay_move <= 1'b1;
          delay_state   <= DELAY_LOWER;
        end
        default: begin
          rx_delay_move <= 1'b0;
          delay_taps    <= rx_delay_direction == DELAY_UP ? delay_taps + 7'd1 : delay_taps - 7'd1;
          delay_state   <= DELAY_IDLE;
        end
      endcase
    end
  end

endmodule
