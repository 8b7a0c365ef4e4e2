# Crossing FIFO alone with two unrelated clocks, built with a model of fap_sync that delays each input net by its
# routed figure and lets the first flop take the old or new value of a bit that changes within a window of the
# edge. Each side is reset alone at offsets swept in 0.05 ns steps around an edge of the far clock, with the FIFO
# empty, part full and full and the far side trying to transfer, and then both sides together. The reader must never
# pop a word twice, out of order, lost behind a word of the same epoch or older than its last flush, rd_valid and
# rd_flush must never be high together, words must pass again within 64 cycles of the slower clock after every
# release, and after a reset of both sides the FIFO must come back empty. The bench prints PASS or FAIL.
#
# Runs: the writer faster (RGMII receive), the reader faster (host response), clocks 0.1% apart, the routed figures
# of the trunk receive crossing (1.28 ns pointer, 1.31 ns request), and the pointer nets 0.5 ns slower than the
# request. The other runs put the request and acknowledge nets 0.5 ns behind the pointer nets. The depth 4 build of
# the command FIFOs runs the USB clock against the core clock.
FIFO_UNIT_DIR   := $(BUILD)/unit/fifo
FIFO_UNIT_BUILD := verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY -j 2 \
                   --top-module fap_async_fifo_tb -o fap_async_fifo_tb
FIFO_UNIT_LINES := grep -E "^(SETTINGS|RESETS|SYNC|WORDS|MISS|ERROR|PASS|FAIL)"

FIFO_RUNS                := writer_faster reader_faster near_equal routed pointer_late
FIFO_RUN_writer_faster   := +wr_period=8.0008 +rd_period=25.6 +seed=1
FIFO_RUN_reader_faster   := +wr_period=25.6 +rd_period=16.667 +seed=2
FIFO_RUN_near_equal      := +wr_period=25.6 +rd_period=25.63 +seed=3
FIFO_RUN_routed          := +wr_period=11.667 +rd_period=25.6 +handshake_delay=1.31 +seed=4
FIFO_RUN_pointer_late    := +wr_period=25.6 +rd_period=11.667 +pointer_delay=1.78 +handshake_delay=1.28 +seed=5
FIFO_RUN_depth4          := +wr_period=16.6667 +rd_period=25.6 +seed=6

.PHONY: unit-fifo $(addprefix unit-fifo-,$(FIFO_RUNS) depth4)

$(FIFO_UNIT_DIR)/depth16/fap_async_fifo_tb: rtl/common/fap_async_fifo.sv tests/unit/fap_async_fifo_tb.sv
	mkdir -p $(FIFO_UNIT_DIR)
	$(FIFO_UNIT_BUILD) --Mdir $(FIFO_UNIT_DIR)/depth16 tests/unit/fap_async_fifo_tb.sv rtl/common/fap_async_fifo.sv \
	  > $(FIFO_UNIT_DIR)/depth16_build.log 2>&1 || { tail -20 $(FIFO_UNIT_DIR)/depth16_build.log; exit 1; }

$(FIFO_UNIT_DIR)/depth4/fap_async_fifo_tb: rtl/common/fap_async_fifo.sv tests/unit/fap_async_fifo_tb.sv
	mkdir -p $(FIFO_UNIT_DIR)
	$(FIFO_UNIT_BUILD) -GDEPTH_LOG2=2 --Mdir $(FIFO_UNIT_DIR)/depth4 tests/unit/fap_async_fifo_tb.sv \
	  rtl/common/fap_async_fifo.sv > $(FIFO_UNIT_DIR)/depth4_build.log 2>&1 || { tail -20 $(FIFO_UNIT_DIR)/depth4_build.log; exit 1; }

unit-fifo: $(addprefix unit-fifo-,$(FIFO_RUNS) depth4)

$(addprefix unit-fifo-,$(FIFO_RUNS)): unit-fifo-%: $(FIFO_UNIT_DIR)/depth16/fap_async_fifo_tb
	timeout 300 $< $(FIFO_RUN_$*) > $(FIFO_UNIT_DIR)/$*.log 2>&1; $(FIFO_UNIT_LINES) $(FIFO_UNIT_DIR)/$*.log | head -30
	grep -qx PASS $(FIFO_UNIT_DIR)/$*.log

unit-fifo-depth4: $(FIFO_UNIT_DIR)/depth4/fap_async_fifo_tb
	timeout 300 $< $(FIFO_RUN_depth4) > $(FIFO_UNIT_DIR)/depth4.log 2>&1; $(FIFO_UNIT_LINES) $(FIFO_UNIT_DIR)/depth4.log | head -30
	grep -qx PASS $(FIFO_UNIT_DIR)/depth4.log

# A copy of the cell with each side's pointer cleared asynchronously by its own reset again must fail the
# writer-faster run, by popping a word of the last run again after a write reset.
FIFO_PLANTED         := async
FIFO_PLANT_async     := /always_ff @(posedge \(wr\|rd\)_clk) begin/{N;s/always_ff @(posedge \(wr\|rd\)_clk) begin\n    if (\(wr\|rd\)_clear) begin/always_ff @(posedge \1_clk or negedge \1_rst_n) begin\n    if (!\1_rst_n) begin\n      \1_binary <= '0;\n      \1_gray   <= '0;\n    end else if (\1_clear) begin/}

.PHONY: unit-fifo-planted $(addprefix unit-fifo-planted-,$(FIFO_PLANTED))

unit-fifo-planted: $(addprefix unit-fifo-planted-,$(FIFO_PLANTED))

$(FIFO_UNIT_DIR)/planted_async/fap_async_fifo.sv: rtl/common/fap_async_fifo.sv
	mkdir -p $(@D)
	sed "$(FIFO_PLANT_async)" $< > $@
	! cmp -s $< $@
	test "$$(grep -c 'negedge .._rst_n) begin' $@)" -gt "$$(grep -c 'negedge .._rst_n) begin' $<)"

$(addprefix unit-fifo-planted-,$(FIFO_PLANTED)): unit-fifo-planted-%: $(FIFO_UNIT_DIR)/planted_%/fap_async_fifo.sv \
                                                 tests/unit/fap_async_fifo_tb.sv
	$(FIFO_UNIT_BUILD) --Mdir $(FIFO_UNIT_DIR)/planted_$*/obj tests/unit/fap_async_fifo_tb.sv $< \
	  > $(FIFO_UNIT_DIR)/planted_$*/build.log 2>&1 || { tail -20 $(FIFO_UNIT_DIR)/planted_$*/build.log; exit 1; }
	timeout 300 $(FIFO_UNIT_DIR)/planted_$*/obj/fap_async_fifo_tb $(FIFO_RUN_writer_faster) > $(FIFO_UNIT_DIR)/planted_$*.log 2>&1; \
	  grep -E "^(MISS|PASS|FAIL)" $(FIFO_UNIT_DIR)/planted_$*.log | head -4
	if grep -qx PASS $(FIFO_UNIT_DIR)/planted_$*.log; then echo "the bench passed the planted fault $*"; exit 1; fi
	grep -q "^MISS .*write reset.*(twice or out of order)" $(FIFO_UNIT_DIR)/planted_$*.log
	@echo "the bench rejected the planted fault $*"
