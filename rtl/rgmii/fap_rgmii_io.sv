// RGMII pin cells of one client port: DDR input and output registers and the forwarded transmit clock.
module fap_rgmii_io #(
  parameter int RX_DELAY_TAPS = 13          // data delay after LOADN
) (
  input  logic       rx_clk,
  /* verilator lint_off UNUSEDSIGNAL */    // the receive cells have no reset
  input  logic       rx_rst_n,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [3:0] rgmii_rxd,
  input  logic       rgmii_rx_ctl,
  output logic [3:0] rxd_rise,
  output logic [3:0] rxd_fall,
  output logic       rx_ctl_rise,
  output logic       rx_ctl_fall,
  input  logic       rx_delay_load,         // high loads RX_DELAY_TAPS into every data delay
  input  logic       rx_delay_move,         // one step at the falling edge
  input  logic       rx_delay_direction,

  input  logic       tx_clk,
  /* verilator lint_off UNUSEDSIGNAL */    // the transmit cells have no reset
  input  logic       tx_rst_n,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [3:0] txd_rise,
  input  logic [3:0] txd_fall,
  input  logic       tx_ctl_rise,
  input  logic       tx_ctl_fall,
  output logic [3:0] rgmii_txd,
  output logic       rgmii_tx_ctl,
  output logic       rgmii_txc
);

  // RECEIVE
  // The PHY launches the data at the RXC edges and adds no clock delay. The primary network delays RXC by about
  // 2 ns inside the device, which sets the capture point, and a DELAYF on each data input centres the data on it.
  // The delays share their controls, which the bridge drives from the core clock, so all five move together.
  // The cells have no reset: the receive logic behind them is held in reset by the bridge and ignores what
  // they sample, and a reset here would be one more net from the clock unit to the pins.
  logic [4:0] rx_pad, rx_delayed, rx_rise, rx_fall;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [4:0] rx_delay_limit;               // the bridge counts the taps itself
  /* verilator lint_on UNUSEDSIGNAL */

  assign rx_pad = {rgmii_rx_ctl, rgmii_rxd};

  for (genvar i = 0; i < 5; i++) begin : g_rx
    DELAYF #(.DEL_MODE("USER_DEFINED"), .DEL_VALUE(RX_DELAY_TAPS)) u_delay (
      .A(rx_pad[i]), .LOADN(!rx_delay_load), .MOVE(rx_delay_move), .DIRECTION(rx_delay_direction),
      .Z(rx_delayed[i]), .CFLAG(rx_delay_limit[i])
    );
    IDDRX1F u_iddr (.D(rx_delayed[i]), .SCLK(rx_clk), .RST(1'b0), .Q0(rx_rise[i]), .Q1(rx_fall[i]));
  end

  assign {rx_ctl_rise, rxd_rise} = rx_rise;
  assign {rx_ctl_fall, rxd_fall} = rx_fall;

  // TRANSMIT
  // TXC leaves edge-aligned with the data through the same cell type. The PHY adds the 2 ns clock delay.
  // The cells have no reset, because an asynchronous reset would move TXD and TX_CTL at any point of the
  // TXC period and break the PHY's hold time. In reset the transmit logic presents idle on its own
  // registers, the cells take it on a clock edge and TXC keeps running.
  for (genvar i = 0; i < 4; i++) begin : g_txd
    ODDRX1F u_oddr (.SCLK(tx_clk), .RST(1'b0), .D0(txd_rise[i]), .D1(txd_fall[i]), .Q(rgmii_txd[i]));
  end

  ODDRX1F u_tx_ctl (.SCLK(tx_clk), .RST(1'b0), .D0(tx_ctl_rise), .D1(tx_ctl_fall), .Q(rgmii_tx_ctl));
  ODDRX1F u_txc (.SCLK(tx_clk), .RST(1'b0), .D0(1'b1), .D1(1'b0), .Q(rgmii_txc));

endmodule
