# Out-of-context synthesis and timing of the uplink and the queue manager, core clock at 52 MHz.

OOC_UPLINK_DIR := build/uplink/ooc
OOC_DEVICE     := --85k --package CABGA554 --speed 7
OOC_PKG        := rtl/pkg/fap_pkg.sv rtl/pkg/fap_ecc_pkg.sv
OOC_COMMON     := rtl/common/fap_clock_gate.sv rtl/common/fap_counter.sv rtl/common/fap_counter_bank.sv rtl/common/fap_mem_sdp.sv rtl/common/fap_ecc_encode.sv rtl/common/fap_ecc_inject.sv \
                  rtl/common/fap_ecc_correct.sv

UPLINK_SOURCES := $(OOC_PKG) $(OOC_COMMON) rtl/uplink/fap_uplink_calendar.sv rtl/uplink/fap_uplink_read_mux.sv \
                  rtl/uplink/fap_uplink_scheduler.sv rtl/uplink/fap_uplink.sv
QM_SOURCES     := $(OOC_PKG) $(OOC_COMMON) rtl/uplink/fap_queue_manager.sv

.PHONY: ooc-uplink ooc-qm

ooc-uplink: $(OOC_UPLINK_DIR)/fap_uplink_pnr.log
	grep -E "Max frequency for clock" $< | tail -1
	grep -E "LUT4|TRELLIS_FF|DP16KD|CCU2C|TRELLIS_DPR16X4" $(OOC_UPLINK_DIR)/fap_uplink_stat.txt

ooc-qm: $(OOC_UPLINK_DIR)/fap_queue_manager_pnr.log
	grep -E "Max frequency for clock" $< | tail -1
	grep -E "LUT4|TRELLIS_FF|DP16KD|CCU2C|TRELLIS_DPR16X4" $(OOC_UPLINK_DIR)/fap_queue_manager_stat.txt

# SYNTHESIS
# The per-module figures come from a second run that keeps the hierarchy.
$(OOC_UPLINK_DIR)/fap_uplink.json: $(UPLINK_SOURCES)
	mkdir -p $(@D)
	yosys -q -l $(OOC_UPLINK_DIR)/fap_uplink_yosys.log \
	  -p "read_slang $(UPLINK_SOURCES) --top fap_uplink" \
	  -p "synth_ecp5 -nowidelut -top fap_uplink -json $@" \
	  -p "tee -o $(OOC_UPLINK_DIR)/fap_uplink_stat.txt stat"
	yosys -q -l $(OOC_UPLINK_DIR)/fap_uplink_hier_yosys.log \
	  -p "read_slang $(UPLINK_SOURCES) --top fap_uplink --keep-hierarchy" \
	  -p "synth_ecp5 -nowidelut -noflatten -top fap_uplink" \
	  -p "tee -o $(OOC_UPLINK_DIR)/fap_uplink_hier_stat.txt stat"

$(OOC_UPLINK_DIR)/fap_queue_manager.json: $(QM_SOURCES)
	mkdir -p $(@D)
	yosys -q -l $(OOC_UPLINK_DIR)/fap_queue_manager_yosys.log \
	  -p "read_slang $(QM_SOURCES) --top fap_queue_manager" \
	  -p "synth_ecp5 -nowidelut -top fap_queue_manager -json $@" \
	  -p "tee -o $(OOC_UPLINK_DIR)/fap_queue_manager_stat.txt stat"

# PLACE AND ROUTE
# nextpnr exits with an error when the clock misses 52 MHz.
$(OOC_UPLINK_DIR)/%_pnr.log: $(OOC_UPLINK_DIR)/%.json
	nextpnr-ecp5 $(OOC_DEVICE) --out-of-context --placer static --freq 52 --seed 1 --quiet --json $< \
	  --report $(OOC_UPLINK_DIR)/$*_report.json --log $@.tmp
	mv $@.tmp $@
