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

# The trunk receive unit alone with midhaul frames cut by kind 1 frames, every midhaul outcome with its counter
# steps, a midhaul start refused while both page return banks drain, and all pages free after each case. A kind 3
# frame of 1522 bytes for a backhaul destination, started at the shared limit of four 27-page reserves while the
# kind 1 context holds the 6 spare pages of a dropped frame, must be refused at its start word or arrive whole
# (release 2.0 admits it and cuts it at its fifth page). The bench prints PASS or FAIL.
TRUNK_MH_UNIT_RTL := rtl/pkg/fap_pkg.sv rtl/pkg/fap_ecc_pkg.sv rtl/common/fap_clock_gate.sv rtl/common/fap_mem_sdp.sv \
                     rtl/common/fap_sum_counter.sv rtl/common/fap_counter_bank.sv rtl/common/fap_ecc_encode.sv \
                     rtl/common/fap_ecc_inject.sv rtl/common/fap_ecc_correct.sv rtl/client/fap_client_tx.sv \
                     $(sort $(wildcard rtl/trunk/fap_trunk_rx*.sv))

.PHONY: unit-trunk-mh unit-trunk-mh-planted
unit-trunk-mh:
	mkdir -p $(BUILD)/unit
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j 2 --Mdir $(BUILD)/unit/trunk_mh \
	  -o fap_trunk_rx_midhaul_tb --top-module fap_trunk_rx_midhaul_tb $(TRUNK_MH_UNIT_RTL) \
	  tests/unit/fap_trunk_rx_midhaul_tb.sv > $(BUILD)/unit/trunk_mh_build.log 2>&1 \
	  || { tail -20 $(BUILD)/unit/trunk_mh_build.log; exit 1; }
	$(BUILD)/unit/trunk_mh/fap_trunk_rx_midhaul_tb > $(BUILD)/unit/trunk_mh.log 2>&1; tail -40 $(BUILD)/unit/trunk_mh.log
	grep -qx PASS $(BUILD)/unit/trunk_mh.log

# The same bench on a copy of the unit whose midhaul frame is dropped by any kind 1 word, so it is never
# suspended. The bench must fail there.
TRUNK_MH_PLANTED := $(BUILD)/unit/trunk_mh_planted
TRUNK_MH_SUSPEND := midhaul_abort     = midhaul_flushed || (midhaul_framing && midhaul_start);
TRUNK_MH_NO_SUSPEND := midhaul_abort     = midhaul_flushed || (midhaul_framing && (midhaul_start || in_valid));

unit-trunk-mh-planted:
	mkdir -p $(TRUNK_MH_PLANTED)/rtl
	cp $(TRUNK_MH_UNIT_RTL) $(TRUNK_MH_PLANTED)/rtl/
	$(PYTHON) -c 'import sys; path, old, new = sys.argv[1:]; text = open(path).read(); \
	  sys.exit("planted fault: the line to change is not in " + path) if text.count(old) != 1 else None; \
	  open(path, "w").write(text.replace(old, new))' \
	  $(TRUNK_MH_PLANTED)/rtl/fap_trunk_rx.sv '$(TRUNK_MH_SUSPEND)' '$(TRUNK_MH_NO_SUSPEND)'
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j 2 --Mdir $(TRUNK_MH_PLANTED)/obj \
	  -o fap_trunk_rx_midhaul_tb --top-module fap_trunk_rx_midhaul_tb $(addprefix $(TRUNK_MH_PLANTED)/rtl/,$(notdir $(TRUNK_MH_UNIT_RTL))) \
	  tests/unit/fap_trunk_rx_midhaul_tb.sv > $(TRUNK_MH_PLANTED)/build.log 2>&1 \
	  || { tail -20 $(TRUNK_MH_PLANTED)/build.log; exit 1; }
	$(TRUNK_MH_PLANTED)/obj/fap_trunk_rx_midhaul_tb > $(TRUNK_MH_PLANTED)/run.log 2>&1; \
	  grep -E "^FAIL" $(TRUNK_MH_PLANTED)/run.log | head -8
	grep -q "^FAIL with" $(TRUNK_MH_PLANTED)/run.log
