// Pin cells of one RGMII port on the pins of port 0, routed alone.
module rgmii_io_probe (
  input  logic       rgmii_rxc,
  input  logic       rgmii_rx_ctl,
  input  logic [3:0] rgmii_rxd,
  output logic       rgmii_txc,
  output logic       rgmii_tx_ctl,
  output logic [3:0] rgmii_txd
);

  logic [3:0] rxd_rise, rxd_fall;
  logic       rx_ctl_rise, rx_ctl_fall;
  logic [7:0] count = '0;

  // Fabric drives the delay controls, as the bridge does in the design.
  always_ff @(posedge rgmii_rxc) count <= count + 8'd1;

  // The received nibbles go straight back out, so every cell has a load.
  fap_rgmii_io u_io (
    .rx_clk(rgmii_rxc), .rx_rst_n(1'b1), .rgmii_rxd, .rgmii_rx_ctl,
    .rxd_rise, .rxd_fall, .rx_ctl_rise, .rx_ctl_fall,
    .rx_delay_load(count[7]), .rx_delay_move(count[0]), .rx_delay_direction(count[6]),
    .tx_clk(rgmii_rxc), .tx_rst_n(1'b1),
    .txd_rise(rxd_rise), .txd_fall(rxd_fall), .tx_ctl_rise(rx_ctl_rise), .tx_ctl_fall(rx_ctl_fall),
    .rgmii_txd, .rgmii_tx_ctl, .rgmii_txc
  );

endmodule
