# Lint of the silicon form: clock gate cells, divided clocks and SRAM macros in place of their prototype forms.
.PHONY: lint-silicon

lint-silicon:
	verilator --lint-only -Wall -Wno-ZERODLY --timescale 1ns/1ps +define+FAP_SILICON flow/lint.vlt flow/lint_silicon.vlt \
	  -y sim/ecp5 flow/fap_sram_sdp.sv $(RTL_FILES) --top-module $(TOP)
	mkdir -p $(BUILD)/lint
	yosys -q -l $(BUILD)/lint/slang_silicon.log -p "read_slang -D FAP_SILICON -v $(ECP5_CELLS) -v flow/ecp5_io_cells.v \
	  -v flow/fap_sram_sdp.sv $(RTL_FILES) --top $(TOP); hierarchy -check -top $(TOP)"
