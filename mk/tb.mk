TB_PYTHON ?= $(if $(PYTHON),$(PYTHON),python3)
TB_JOBS   ?= 4

.PHONY: tb-build tb-short tb-accept tb-all tb-models

# The build and every run go below build/tb. A test whose RTL is missing fails at the build.
tb-build:
	$(TB_PYTHON) scripts/run_tb.py build --jobs $(TB_JOBS)

tb-short:
	$(TB_PYTHON) scripts/run_tb.py run --list short --jobs $(TB_JOBS) --parallel 4

tb-accept:
	$(TB_PYTHON) scripts/run_tb.py run --list accept --jobs $(TB_JOBS)

tb-all:
	$(TB_PYTHON) scripts/run_tb.py run --list all --jobs $(TB_JOBS) --parallel 7

tb-models:
	$(TB_PYTHON) scripts/run_tb.py run models ref_model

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
