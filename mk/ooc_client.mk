# Out-of-context synthesis and timing of the client port receive and the RGMII bridge.

OOC_CLIENT_DIR := build/client/ooc
OOC_DEVICE     := --85k --package CABGA554 --speed 7
OOC_PKG        := rtl/pkg/fap_pkg.sv rtl/pkg/fap_ecc_pkg.sv

CLIENT_RX_SOURCES := $(OOC_PKG) rtl/common/fap_clock_gate.sv rtl/common/fap_counter_bank.sv rtl/common/fap_mem_sdp.sv \
                     rtl/common/fap_ecc_encode.sv rtl/common/fap_ecc_inject.sv rtl/common/fap_sum_counter.sv \
                     $(sort $(wildcard rtl/client/fap_client_rx*.sv))
RGMII_SOURCES     := $(OOC_PKG) rtl/common/fap_sync.sv rtl/common/fap_reset_sync.sv rtl/common/fap_async_fifo.sv \
                     rtl/common/fap_counter_bank.sv rtl/rgmii/fap_rgmii_bridge.sv rtl/rgmii/fap_rgmii_rx.sv \
                     rtl/rgmii/fap_rgmii_tx.sv rtl/rgmii/fap_rgmii_event.sv

.PHONY: ooc-client ooc-rgmii

ooc-client: $(OOC_CLIENT_DIR)/fap_client_rx_pnr.log
	grep -E "Max frequency for clock" $< | tail -1
	grep -E "LUT4|TRELLIS_FF|DP16KD|CCU2C|TRELLIS_DPR16X4" $(OOC_CLIENT_DIR)/fap_client_rx_stat.txt

ooc-rgmii: $(OOC_CLIENT_DIR)/fap_rgmii_bridge_pnr.log $(OOC_CLIENT_DIR)/fap_rgmii_io_pnr.log
	grep -E "Max frequency for clock" $< | tail -3
	grep -E "LUT4|TRELLIS_FF|DP16KD|CCU2C|TRELLIS_DPR16X4" $(OOC_CLIENT_DIR)/fap_rgmii_bridge_stat.txt
	grep -E "IDDRX1F|ODDRX1F|DELAYF" $(OOC_CLIENT_DIR)/fap_rgmii_io_stat.txt
	grep -E "IOLOGIC|SIOLOGIC|TRELLIS_IO" $(OOC_CLIENT_DIR)/fap_rgmii_io_pnr.log | tail -3

# CLIENT PORT RECEIVE, core clock a third above 39.0625 MHz
$(OOC_CLIENT_DIR)/fap_client_rx.json: $(CLIENT_RX_SOURCES)
	mkdir -p $(@D)
	yosys -q -l $(OOC_CLIENT_DIR)/fap_client_rx_yosys.log \
	  -p "read_slang $(CLIENT_RX_SOURCES) --top fap_client_rx" \
	  -p "synth_ecp5 -nowidelut -top fap_client_rx -json $@" \
	  -p "tee -o $(OOC_CLIENT_DIR)/fap_client_rx_stat.txt stat"

$(OOC_CLIENT_DIR)/fap_client_rx_pnr.log: $(OOC_CLIENT_DIR)/fap_client_rx.json
	nextpnr-ecp5 $(OOC_DEVICE) --out-of-context --placer static --freq 52 --json $< \
	  --report $(OOC_CLIENT_DIR)/fap_client_rx_report.json --log $@.tmp
	mv $@.tmp $@

# RGMII BRIDGE, 125 MHz domains at 166 MHz and the core side at 52 MHz
# fap_async_fifo reads its read pointer above the declaration, which slang refuses by default.
$(OOC_CLIENT_DIR)/fap_rgmii_bridge.json: $(RGMII_SOURCES)
	mkdir -p $(@D)
	yosys -q -l $(OOC_CLIENT_DIR)/fap_rgmii_bridge_yosys.log \
	  -p "read_slang --allow-use-before-declare $(RGMII_SOURCES) --top fap_rgmii_bridge" \
	  -p "synth_ecp5 -nowidelut -top fap_rgmii_bridge -json $@" \
	  -p "tee -o $(OOC_CLIENT_DIR)/fap_rgmii_bridge_stat.txt stat"

$(OOC_CLIENT_DIR)/rgmii_clocks.py:
	mkdir -p $(@D)
	printf '%s\n' 'ctx.addClock("clk", 52)' 'ctx.addClock("rgmii_rx_clk", 166)' \
	  'ctx.addClock("rgmii_tx_clk", 166)' > $@

$(OOC_CLIENT_DIR)/fap_rgmii_bridge_pnr.log: $(OOC_CLIENT_DIR)/fap_rgmii_bridge.json \
                                          $(OOC_CLIENT_DIR)/rgmii_clocks.py
	nextpnr-ecp5 $(OOC_DEVICE) --out-of-context --placer static \
	  --pre-pack $(OOC_CLIENT_DIR)/rgmii_clocks.py \
	  --json $< --report $(OOC_CLIENT_DIR)/fap_rgmii_bridge_report.json --log $@.tmp
	mv $@.tmp $@

# The pin cells of one port are placed and routed on the pins of port 0, so that a DELAYF that cannot share its
# I/O cell with the IDDRX1F fails here.
RGMII_PROBE := tests/cases/rgmii_probe

$(OOC_CLIENT_DIR)/fap_rgmii_io_stat.txt: rtl/rgmii/fap_rgmii_io.sv $(RGMII_PROBE)/probe.sv
	mkdir -p $(@D)
	yosys -q -l $(OOC_CLIENT_DIR)/fap_rgmii_io_yosys.log \
	  -p "read_slang -v $(ECP5_CELLS) -v flow/ecp5_io_cells.v rtl/rgmii/fap_rgmii_io.sv $(RGMII_PROBE)/probe.sv \
	      --top rgmii_io_probe" \
	  -p "synth_ecp5 -nowidelut -top rgmii_io_probe -json $(OOC_CLIENT_DIR)/fap_rgmii_io.json" \
	  -p "tee -o $@ stat"

$(OOC_CLIENT_DIR)/fap_rgmii_io_pnr.log: $(OOC_CLIENT_DIR)/fap_rgmii_io_stat.txt $(RGMII_PROBE)/probe.lpf
	nextpnr-ecp5 $(OOC_DEVICE) --json $(OOC_CLIENT_DIR)/fap_rgmii_io.json --lpf $(RGMII_PROBE)/probe.lpf \
	  --freq 166 --log $@.tmp
	mv $@.tmp $@
