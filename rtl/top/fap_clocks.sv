// Prototype clock generation and the reset of every clock domain.
module fap_clocks (
  input  logic        osc_clk,             // 25 MHz board oscillator on W2
  input  logic        board_rst_n,         // reset pin, asynchronous
  output logic        core_clk,            // 39.0625 MHz
  output logic        rgmii_tx_clk,        // 125 MHz
  output logic        trunk_tx_eclk,       // 300 MHz, to the transmit edge clock
  output logic        hram_clk,            // 100 MHz
  output logic        hram_clk90,          // 100 MHz, 90 degrees late, HyperRAM CK only
  output logic [1:0]  pll_locked,          // asynchronous: [0] PLL A, [1] PLL B
  input  logic [7:0]  rgmii_rx_clk,
  input  logic        trunk_tx_clk,        // 85.714 MHz from the transmit CLKDIVF
  input  logic        trunk_rx_clk,        // 85.714 MHz from the receive CLKDIVF
  input  logic        usb_clk,
  input  logic [13:0] soft_reset,          // core domain, from fap_regs
  input  logic [9:0]  clock_loss,          // core domain, from the clock monitors
  output logic        core_rst_n,
  output logic        rgmii_tx_rst_n,
  output logic        rgmii_tx_rst_request_n,  // the same reset before its synchronizer, asynchronous
  output logic [7:0]  rgmii_rx_rst_n,
  output logic        trunk_tx_rst_n,
  output logic        trunk_rx_rst_n,
  output logic        hram_rst_n,
  output logic        usb_rst_n,
  output logic [13:0] domain_in_reset      // core domain
);

  localparam int DOMAINS = 14;

  // PLL A: CORE AND RGMII TRANSMIT
  // The oscillator pin feeds PLL B on its dedicated input and reaches PLL A over fabric routing,
  // which keeps a primary clock free.
  logic pll_a_op, pll_a_os, pll_a_lock;
  /* verilator lint_off UNUSEDSIGNAL */
  logic pll_a_os2, pll_a_os3, pll_a_intlock, pll_a_refclk, pll_a_intfb;   // unused PLL outputs
  /* verilator lint_on UNUSEDSIGNAL */

  (* FREQUENCY_PIN_CLKI = "25" *)
  (* FREQUENCY_PIN_CLKOP = "125" *)
  (* FREQUENCY_PIN_CLKOS = "39.0625" *)
  (* ICP_CURRENT = "12" *) (* LPF_RESISTOR = "8" *) (* MFG_ENABLE_FILTEROPAMP = "1" *) (* MFG_GMCREF_SEL = "2" *)
  EHXPLLL #(
    .PLLRST_ENA("DISABLED"), .INTFB_WAKE("DISABLED"), .STDBY_ENABLE("DISABLED"), .DPHASE_SOURCE("DISABLED"),
    .OUTDIVIDER_MUXA("DIVA"), .OUTDIVIDER_MUXB("DIVB"), .OUTDIVIDER_MUXC("DIVC"), .OUTDIVIDER_MUXD("DIVD"),
    .CLKI_DIV(1), .CLKFB_DIV(5), .FEEDBK_PATH("CLKOP"),
    .CLKOP_ENABLE("ENABLED"), .CLKOP_DIV(5), .CLKOP_CPHASE(2), .CLKOP_FPHASE(0),
    .CLKOS_ENABLE("ENABLED"), .CLKOS_DIV(16), .CLKOS_CPHASE(2), .CLKOS_FPHASE(0)
  ) u_pll_a (
    .CLKI(osc_clk), .CLKFB(pll_a_op), .RST(1'b0), .STDBY(1'b0),
    .PHASESEL0(1'b0), .PHASESEL1(1'b0), .PHASEDIR(1'b1), .PHASESTEP(1'b1), .PHASELOADREG(1'b1),
    .PLLWAKESYNC(1'b0), .ENCLKOP(1'b0), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
    .CLKOP(pll_a_op), .CLKOS(pll_a_os), .CLKOS2(pll_a_os2), .CLKOS3(pll_a_os3),
    .LOCK(pll_a_lock), .INTLOCK(pll_a_intlock), .REFCLK(pll_a_refclk), .CLKINTFB(pll_a_intfb)
  );

  assign rgmii_tx_clk = pll_a_op;
  assign core_clk     = pll_a_os;

  // PLL B: TRUNK TRANSMIT EDGE CLOCK AND HYPERRAM
  logic pll_b_op, pll_b_os, pll_b_os2, pll_b_lock;
  /* verilator lint_off UNUSEDSIGNAL */
  logic pll_b_os3, pll_b_intlock, pll_b_refclk, pll_b_intfb;              // unused PLL outputs
  /* verilator lint_on UNUSEDSIGNAL */

  (* FREQUENCY_PIN_CLKI = "25" *)
  (* FREQUENCY_PIN_CLKOP = "300" *)
  (* FREQUENCY_PIN_CLKOS = "100" *)
  (* FREQUENCY_PIN_CLKOS2 = "100" *)
  (* ICP_CURRENT = "12" *) (* LPF_RESISTOR = "8" *) (* MFG_ENABLE_FILTEROPAMP = "1" *) (* MFG_GMCREF_SEL = "2" *)
  EHXPLLL #(
    .PLLRST_ENA("DISABLED"), .INTFB_WAKE("DISABLED"), .STDBY_ENABLE("DISABLED"), .DPHASE_SOURCE("DISABLED"),
    .OUTDIVIDER_MUXA("DIVA"), .OUTDIVIDER_MUXB("DIVB"), .OUTDIVIDER_MUXC("DIVC"), .OUTDIVIDER_MUXD("DIVD"),
    .CLKI_DIV(1), .CLKFB_DIV(12), .FEEDBK_PATH("CLKOP"),
    .CLKOP_ENABLE("ENABLED"), .CLKOP_DIV(2), .CLKOP_CPHASE(1), .CLKOP_FPHASE(0),
    .CLKOS_ENABLE("ENABLED"), .CLKOS_DIV(6), .CLKOS_CPHASE(1), .CLKOS_FPHASE(0),
    .CLKOS2_ENABLE("ENABLED"), .CLKOS2_DIV(6), .CLKOS2_CPHASE(2), .CLKOS2_FPHASE(4)
  ) u_pll_b (
    .CLKI(osc_clk), .CLKFB(pll_b_op), .RST(1'b0), .STDBY(1'b0),
    .PHASESEL0(1'b0), .PHASESEL1(1'b0), .PHASEDIR(1'b1), .PHASESTEP(1'b1), .PHASELOADREG(1'b1),
    .PLLWAKESYNC(1'b0), .ENCLKOP(1'b0), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
    .CLKOP(pll_b_op), .CLKOS(pll_b_os), .CLKOS2(pll_b_os2), .CLKOS3(pll_b_os3),
    .LOCK(pll_b_lock), .INTLOCK(pll_b_intlock), .REFCLK(pll_b_refclk), .CLKINTFB(pll_b_intfb)
  );

  assign trunk_tx_eclk = pll_b_op;
  assign hram_clk      = pll_b_os;
  assign hram_clk90    = pll_b_os2;
  assign pll_locked    = {pll_b_lock, pll_a_lock};

  // HOLD REQUESTS
  // The hold flops see only the board reset and PLL A, so a core reset that software requests
  // still ends: the stretcher that holds it keeps counting while the core domain is in reset.
  logic       board_core_rst_n;
  logic [DOMAINS-1:0] hold;
  logic [2:0] core_stretch;

  fap_reset_sync u_board_core (.clk(core_clk), .rst_n_in(board_rst_n && pll_a_lock), .rst_n_out(board_core_rst_n));

  always_ff @(posedge core_clk or negedge board_core_rst_n) begin
    if (!board_core_rst_n) begin
      hold         <= '0;
      core_stretch <= '0;
    end else begin
      if (soft_reset[0])          core_stretch <= '1;
      else if (core_stretch != 0) core_stretch <= core_stretch - 1'b1;
      hold[0]    <= soft_reset[0] || (core_stretch != 0);
      hold[1]    <= soft_reset[1];
      hold[9:2]  <= soft_reset[9:2] | clock_loss[7:0];
      hold[10]   <= soft_reset[10];
      hold[11]   <= soft_reset[11] | clock_loss[8];
      hold[12]   <= soft_reset[12];
      hold[13]   <= soft_reset[13] | clock_loss[9];
    end
  end

  // RESET SYNCHRONIZERS
  logic [DOMAINS-1:0] domain_clk;
  logic [DOMAINS-1:0] domain_lock;
  logic [DOMAINS-1:0] domain_rst_n;

  assign domain_clk  = {usb_clk, hram_clk, trunk_rx_clk, trunk_tx_clk, rgmii_rx_clk, rgmii_tx_clk, core_clk};
  assign domain_lock = {1'b1, pll_b_lock, 1'b1, pll_b_lock, 8'hFF, pll_a_lock, pll_a_lock};

  for (genvar d = 0; d < DOMAINS; d++) begin : g_domain
    fap_reset_sync u_reset (
      .clk(domain_clk[d]),
      .rst_n_in(board_rst_n && domain_lock[d] && !hold[d]),
      .rst_n_out(domain_rst_n[d])
    );
  end

  // The core reset loads about 18,000 flops over the whole device. It runs on a primary clock network,
  // the sixteenth after the fifteen clocks, so that it takes no fabric routing and reaches every flop
  // within the network's skew. The buffer carries the active-high reset, which is what the flops' reset
  // pins take, so no inverter sits after it.
  logic core_reset, core_reset_global;

  assign core_reset = !domain_rst_n[0];

  DCCA u_core_reset_buffer (.CLKI(core_reset), .CE(1'b1), .CLKO(core_reset_global));

  assign core_rst_n     = !core_reset_global;
  assign rgmii_tx_rst_n = domain_rst_n[1];

  // The eight RGMII bridges synchronize the transmit reset next to their pins. They take the request, not the
  // synchronized reset, so that no net of the 125 MHz domain runs from here to the edges of the device.
  assign rgmii_tx_rst_request_n = board_rst_n && domain_lock[1] && !hold[1];
  assign rgmii_rx_rst_n = domain_rst_n[9:2];
  assign trunk_tx_rst_n = domain_rst_n[10];
  assign trunk_rx_rst_n = domain_rst_n[11];
  assign hram_rst_n     = domain_rst_n[12];
  assign usb_rst_n      = domain_rst_n[13];

  // STATUS IN THE CORE DOMAIN
  fap_sync #(.WIDTH(DOMAINS), .RESET_VALUE({DOMAINS{1'b1}})) u_status (
    .clk(core_clk), .rst_n(board_core_rst_n), .d(~domain_rst_n), .q(domain_in_reset)
  );

endmodule
