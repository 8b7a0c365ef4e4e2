`verilator_config
lint_off -rule UNDRIVEN -file "*flow/fap_sram_sdp.sv"
lint_off -rule UNUSEDSIGNAL -file "*flow/fap_sram_sdp.sv"
