# HyperRAM controller alone with the HyperRAM model. The bench checks the CS# low clocks of each burst kind
# against the specification's figures and prints PASS or FAIL. A second run expects a wrong write figure and
# must fail on it.
HRAM_UNIT_SOURCES := tb/fap_tb_pkg.sv sim/ecp5/ODDRX1F.v sim/ecp5/IDDRX1F.v sim/ecp5/DELAYF.v \
                     rtl/trace/fap_hyperram.sv rtl/trace/fap_hyperram_io.sv tb/models/fap_tb_hyperram.sv \
                     tests/unit/fap_hyperram_burst_tb.sv
HRAM_UNIT_DIR     := $(BUILD)/unit/hram

.PHONY: unit-hram
unit-hram:
	mkdir -p $(HRAM_UNIT_DIR)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j 2 --Mdir $(HRAM_UNIT_DIR) \
	  -o fap_hyperram_burst_tb --top-module fap_hyperram_burst_tb $(HRAM_UNIT_SOURCES) \
	  > $(HRAM_UNIT_DIR)/build.log 2>&1 || { tail -20 $(HRAM_UNIT_DIR)/build.log; exit 1; }
	$(HRAM_UNIT_DIR)/fap_hyperram_burst_tb > $(HRAM_UNIT_DIR)/bursts.log 2>&1; grep -E "^(BURST|MISS|ERROR|PASS|FAIL)" $(HRAM_UNIT_DIR)/bursts.log
	grep -qx PASS $(HRAM_UNIT_DIR)/bursts.log
	$(HRAM_UNIT_DIR)/fap_hyperram_burst_tb +write_clocks=84 > $(HRAM_UNIT_DIR)/wrong_figure.log 2>&1; true
	if grep -qx PASS $(HRAM_UNIT_DIR)/wrong_figure.log; then echo "the bench passed a wrong write figure"; exit 1; fi
	grep -q "^MISS write burst held CS# low for 83 clocks, expected 84" $(HRAM_UNIT_DIR)/wrong_figure.log
	@echo "rejected a wrong write figure"
