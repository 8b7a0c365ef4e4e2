# Destination table alone with a lookup in every cycle, which the two-board testbench cannot make because the far
# uplink never sends frames shorter than two words. The bench prints PASS or FAIL.
LOOKUP_UNIT_RTL := rtl/common/fap_mem_sdp.sv rtl/common/fap_ecc_inject.sv rtl/trunk/fap_trunk_rx_lookup.sv

.PHONY: unit-lookup unit-lookup-unchecked
unit-lookup:
	mkdir -p $(BUILD)/unit
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j 2 --Mdir $(BUILD)/unit/lookup \
	  -o fap_trunk_rx_lookup_tb --top-module fap_trunk_rx_lookup_tb $(LOOKUP_UNIT_RTL) tests/unit/fap_trunk_rx_lookup_tb.sv \
	  > $(BUILD)/unit/lookup_build.log 2>&1 || { tail -20 $(BUILD)/unit/lookup_build.log; exit 1; }
	$(BUILD)/unit/lookup/fap_trunk_rx_lookup_tb > $(BUILD)/unit/lookup.log 2>&1; tail -8 $(BUILD)/unit/lookup.log
	grep -qx PASS $(BUILD)/unit/lookup.log

# The same bench with the slice parity ignored must fail on its planted faults.
unit-lookup-unchecked:
	mkdir -p $(BUILD)/unit
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j 2 --Mdir $(BUILD)/unit/lookup_unchecked \
	  -GCHECK=0 -o fap_trunk_rx_lookup_tb --top-module fap_trunk_rx_lookup_tb $(LOOKUP_UNIT_RTL) \
	  tests/unit/fap_trunk_rx_lookup_tb.sv > $(BUILD)/unit/lookup_unchecked_build.log 2>&1 \
	  || { tail -20 $(BUILD)/unit/lookup_unchecked_build.log; exit 1; }
	$(BUILD)/unit/lookup_unchecked/fap_trunk_rx_lookup_tb > $(BUILD)/unit/lookup_unchecked.log 2>&1; \
	  grep -E "^FAIL" $(BUILD)/unit/lookup_unchecked.log | head -8
	grep -q "^FAIL .*errors" $(BUILD)/unit/lookup_unchecked.log
