// RGMII pin cells of one client port: DDR input and output registers and the forwarded transmit clock.
module fap_rgmii_io (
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
  // The PHY delays RXC by 2 ns, so the rising edge samples the low nibble and RX_DV in the eye centre.
  // The cells have no reset: the receive logic behind them is held in reset by the bridge and ignores what
  // they sample, and a reset here would be one more net from the clock unit to the pins.
  for (genvar i = 0; i < 4; i++) begin : g_rxd
    IDDRX1F u_iddr (.D(rgmii_rxd[i]), .SCLK(rx_clk), .RST(1'b0), .Q0(rxd_rise[i]), .Q1(rxd_fall[i]));
  end

  IDDRX1F u_rx_ctl (.D(rgmii_rx_ctl), .SCLK(rx_clk), .RST(1'b0), .Q0(rx_ctl_rise), .Q1(rx_ctl_fall));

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
