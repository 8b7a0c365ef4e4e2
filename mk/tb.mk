TB_PYTHON ?= $(if $(PYTHON),$(PYTHON),python3)
TB_JOBS   ?= 8
# Wall-clock limit of one simulation of the list; make release raises it, as its steps share the machine.
TB_ALL_WALL ?= 3600

.PHONY: tb-build tb-short tb-accept tb-all tb-score tb-models tb-fixed-path

# The build and every run go below build/tb. A test whose RTL is missing fails at the build.
tb-build:
	$(TB_PYTHON) scripts/run_tb.py build --jobs $(TB_JOBS)

tb-short:
	$(TB_PYTHON) scripts/run_tb.py run --list short --jobs $(TB_JOBS) --parallel 4

tb-accept:
	$(TB_PYTHON) scripts/run_tb.py run --list accept --jobs $(TB_JOBS)

tb-all:
	$(TB_PYTHON) scripts/run_tb.py run --list all --jobs $(TB_JOBS) --parallel 7 --wall-limit $(TB_ALL_WALL)

# Every stored run of the list scored again with this tree's scoreboard; a missing run fails.
tb-score:
	$(TB_PYTHON) scripts/run_tb.py score --list all

tb-models:
	$(TB_PYTHON) scripts/run_tb.py run models ref_model

# The fixed path of the midhaul delay derivation, from the lone frames of the midhaul cases of the list.
TB_RUNS ?= $(if $(FAP_TB_BUILD),$(FAP_TB_BUILD),$(BUILD)/tb)/runs

tb-fixed-path:
	$(TB_PYTHON) scripts/midhaul_fixed_path.py $(TB_RUNS)/mh_smoke/run.log $(TB_RUNS)/mh_bound_65/run.log

# RGMII receive bridge alone against a stalling core clock: every frame delivered whole, cut or dropped, and the
# counters agree. The two-board testbench never fills the receive FIFO. The bench prints PASS or FAIL.
RGMII_UNIT_RTL := rtl/pkg/fap_pkg.sv rtl/common/fap_sync.sv rtl/common/fap_reset_sync.sv rtl/common/fap_async_fifo.sv \
                  rtl/common/fap_counter_bank.sv rtl/rgmii/fap_rgmii_bridge.sv rtl/rgmii/fap_rgmii_rx.sv \
                  rtl/rgmii/fap_rgmii_tx.sv rtl/rgmii/fap_rgmii_event.sv

.PHONY: unit-rgmii
unit-rgmii:
	mkdir -p $(BUILD)/unit
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j 4 --Mdir $(BUILD)/unit/rgmii \
	  -o fap_rgmii_overflow_tb --top-module fap_rgmii_overflow_tb $(RGMII_UNIT_RTL) tests/unit/fap_rgmii_overflow_tb.sv \
	  > $(BUILD)/unit/rgmii_build.log 2>&1 || { tail -20 $(BUILD)/unit/rgmii_build.log; exit 1; }
	$(BUILD)/unit/rgmii/fap_rgmii_overflow_tb > $(BUILD)/unit/rgmii_stall.log 2>&1; tail -4 $(BUILD)/unit/rgmii_stall.log
	grep -qx PASS $(BUILD)/unit/rgmii_stall.log
	$(BUILD)/unit/rgmii/fap_rgmii_overflow_tb +reset=1 > $(BUILD)/unit/rgmii_reset.log 2>&1; tail -4 $(BUILD)/unit/rgmii_reset.log
	grep -qx PASS $(BUILD)/unit/rgmii_reset.log

# Client port receive alone with framing, preamble, abort, flush, enable and buffer-full cases: every counted drop
# leaves once on the drop strobe with its reason, pairs of drops in one cycle included. The bench prints PASS or FAIL.
CLIENT_UNIT_RTL := rtl/pkg/fap_pkg.sv rtl/pkg/fap_ecc_pkg.sv rtl/common/fap_counter_bank.sv rtl/common/fap_mem_sdp.sv \
                   rtl/common/fap_ecc_encode.sv rtl/common/fap_ecc_inject.sv rtl/common/fap_sum_counter.sv \
                   rtl/common/fap_clock_gate.sv \
                   $(sort $(wildcard rtl/client/fap_client_rx*.sv))

.PHONY: unit-client-drop
unit-client-drop:
	mkdir -p $(BUILD)/unit
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j 2 --Mdir $(BUILD)/unit/client_drop \
	  -o fap_client_rx_drop_tb --top-module fap_client_rx_drop_tb $(CLIENT_UNIT_RTL) tests/unit/fap_client_rx_drop_tb.sv \
	  > $(BUILD)/unit/client_drop_build.log 2>&1 || { tail -20 $(BUILD)/unit/client_drop_build.log; exit 1; }
	$(BUILD)/unit/client_drop/fap_client_rx_drop_tb > $(BUILD)/unit/client_drop.log 2>&1; tail -12 $(BUILD)/unit/client_drop.log
	grep -qx PASS $(BUILD)/unit/client_drop.log

# Trace capture alone under a storm of records from every source, with a stub HyperRAM controller: every record
# offered is captured or counted in DROPPED, the loss records add up to DROPPED, frame records survive a burst
# that the record FIFO holds, and each client port's records keep their order. The bench prints PASS or FAIL.
TRACE_UNIT_RTL := rtl/pkg/fap_pkg.sv rtl/common/fap_sync.sv rtl/common/fap_reset_sync.sv rtl/common/fap_counter.sv \
                  rtl/common/fap_mem_sdp.sv rtl/common/fap_async_fifo.sv rtl/common/fap_clock_gate.sv rtl/trace/fap_trace.sv

.PHONY: unit-trace-merge
unit-trace-merge:
	mkdir -p $(BUILD)/unit
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j 2 --Mdir $(BUILD)/unit/trace_merge \
	  -o fap_trace_merge_tb --top-module fap_trace_merge_tb $(TRACE_UNIT_RTL) tests/unit/fap_trace_merge_tb.sv \
	  > $(BUILD)/unit/trace_merge_build.log 2>&1 || { tail -20 $(BUILD)/unit/trace_merge_build.log; exit 1; }
	$(BUILD)/unit/trace_merge/fap_trace_merge_tb > $(BUILD)/unit/trace_merge.log 2>&1; tail -10 $(BUILD)/unit/trace_merge.log
	grep -qx PASS $(BUILD)/unit/trace_merge.log
