# Out-of-context lint, synthesis and timing of the trunk receive unit with its client transmitters.

OOC_TRUNK_DIR := build/trunk/ooc

TRUNK_RX_SOURCES := rtl/pkg/fap_pkg.sv rtl/pkg/fap_ecc_pkg.sv rtl/common/fap_clock_gate.sv rtl/common/fap_mem_sdp.sv rtl/common/fap_sum_counter.sv \
                    rtl/common/fap_counter_bank.sv rtl/common/fap_ecc_encode.sv rtl/common/fap_ecc_inject.sv rtl/common/fap_ecc_correct.sv \
                    $(sort $(wildcard rtl/trunk/fap_trunk_rx*.sv)) rtl/client/fap_client_tx.sv

.PHONY: ooc-trunk

ooc-trunk: $(OOC_TRUNK_DIR)/fap_trunk_rx_pnr.log
	grep -E "Max frequency for clock" $< | tail -1
	grep -E "LUT4|TRELLIS_FF|DP16KD|CCU2C|TRELLIS_DPR16X4|MULT18X18D" $(OOC_TRUNK_DIR)/fap_trunk_rx_stat.txt

$(OOC_TRUNK_DIR)/fap_trunk_rx_lint.log: $(TRUNK_RX_SOURCES) flow/lint.vlt
	mkdir -p $(@D)
	verilator --lint-only -Wall flow/lint.vlt $(TRUNK_RX_SOURCES) --top-module fap_trunk_rx > $@.tmp 2>&1
	mv $@.tmp $@

# CORE CLOCK, a third above 39.0625 MHz
$(OOC_TRUNK_DIR)/fap_trunk_rx.json: $(TRUNK_RX_SOURCES) $(OOC_TRUNK_DIR)/fap_trunk_rx_lint.log
	yosys -q -l $(OOC_TRUNK_DIR)/fap_trunk_rx_yosys.log \
	  -p "read_slang $(TRUNK_RX_SOURCES) --top fap_trunk_rx" \
	  -p "synth_ecp5 -nowidelut -top fap_trunk_rx -json $@" \
	  -p "tee -o $(OOC_TRUNK_DIR)/fap_trunk_rx_stat.txt stat"

$(OOC_TRUNK_DIR)/fap_trunk_rx_pnr.log: $(OOC_TRUNK_DIR)/fap_trunk_rx.json
	nextpnr-ecp5 -q --85k --package CABGA554 --speed 7 --out-of-context --placer static --freq 52 --seed 1 \
	  --json $< --report $(OOC_TRUNK_DIR)/fap_trunk_rx_report.json --log $@.tmp
	mv $@.tmp $@
