# Queue manager alone with split backhaul: every cycle of qh_due against the enqueue cycle of the head's frame and
# BACKHAUL_SPLIT_WAIT (5, 20, 40, 64, 100, 200 and 300, and a clear to 0 while heads are due), split and whole
# backhaul commits and midhaul commits read out and checked word by word on random slots, queue_idle and the midhaul
# count under a split frame, RING_INJECT into the enqueue table (corrected, and uncorrectable without a rebuild), a
# rebuild from the ring itself, FRAMES_OUT, and a head kept for 2^20 cycles. Seeds 2 and 3 start the cycle count
# 3,000 and 6,000 cycles before a wrap of its 20 low bits. Four planted copies must fail: the due flag one cycle
# late, split commits read out whole, an uncorrectable enqueue cycle ignored, and the flag not kept.
QM_SPLIT_DIR    := $(BUILD)/unit/qm_split
QM_SPLIT_BUILD  := verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j 2 \
                   --top-module fap_queue_manager_split_tb -o fap_queue_manager_split_tb
QM_SPLIT_LINES  := grep -E "^(PHASE|REG|MISS|DONE|PASS|FAIL)"

.PHONY: unit-qm-split unit-qm-split-planted

$(QM_SPLIT_DIR)/obj/fap_queue_manager_split_tb: $(QM_UNIT_COMMON) rtl/uplink/fap_queue_manager.sv \
                                               tests/unit/fap_queue_manager_split_tb.sv
	mkdir -p $(QM_SPLIT_DIR)
	$(QM_SPLIT_BUILD) --Mdir $(QM_SPLIT_DIR)/obj $(QM_UNIT_COMMON) rtl/uplink/fap_queue_manager.sv \
	  tests/unit/fap_queue_manager_split_tb.sv > $(QM_SPLIT_DIR)/build.log 2>&1 || { tail -20 $(QM_SPLIT_DIR)/build.log; exit 1; }

unit-qm-split: $(QM_SPLIT_DIR)/obj/fap_queue_manager_split_tb
	for seed in 1 2 3; do \
	  $< +seed=$$seed +now_start=$$(( (seed - 1) * 1045576 )) > $(QM_SPLIT_DIR)/seed$$seed.log 2>&1; $(QM_SPLIT_LINES) $(QM_SPLIT_DIR)/seed$$seed.log | grep -v "^REG"; \
	  grep -qx PASS $(QM_SPLIT_DIR)/seed$$seed.log || exit 1; \
	done

QM_SPLIT_PLANTED       := late whole lost sticky
QM_SPLIT_PLANT_late    := s/due_age\[q\] >= 20'(split_wait)/due_age[q] > 20'(split_wait)/g
QM_SPLIT_PLANT_whole   := s/commit_slots   <= queue_midhaul\[qm_commit_port\] || qm_commit_split;/commit_slots   <= queue_midhaul[qm_commit_port];/
QM_SPLIT_PLANT_lost    := s/next_enqueue_lost\[q\] <= enqueue_checked\[65\];/next_enqueue_lost[q] <= 1'b0;/
QM_SPLIT_PLANT_sticky  := s/head_valid\[q\] \&\& (due\[q\] || /head_valid[q] \&\& (/
QM_SPLIT_CAUGHT_late   := ^MISS .*qh_due
QM_SPLIT_CAUGHT_whole  := (^MISS .*qm_rd_valid|Assertion failed.*midhaul slot announced)
QM_SPLIT_CAUGHT_lost   := ^MISS .*qh_due\[2\] 0, expected 1
QM_SPLIT_CAUGHT_sticky := ^MISS .*qh_due\[0\] 0, expected 1

.PHONY: $(addprefix unit-qm-split-planted-,$(QM_SPLIT_PLANTED))

unit-qm-split-planted: $(addprefix unit-qm-split-planted-,$(QM_SPLIT_PLANTED))

$(addprefix unit-qm-split-planted-,$(QM_SPLIT_PLANTED)): unit-qm-split-planted-%:
	mkdir -p $(QM_SPLIT_DIR)/planted_$*
	sed "$(QM_SPLIT_PLANT_$*)" rtl/uplink/fap_queue_manager.sv > $(QM_SPLIT_DIR)/planted_$*/fap_queue_manager.sv
	! cmp -s rtl/uplink/fap_queue_manager.sv $(QM_SPLIT_DIR)/planted_$*/fap_queue_manager.sv
	$(QM_SPLIT_BUILD) --Mdir $(QM_SPLIT_DIR)/planted_$*/obj $(QM_UNIT_COMMON) $(QM_SPLIT_DIR)/planted_$*/fap_queue_manager.sv \
	  tests/unit/fap_queue_manager_split_tb.sv > $(QM_SPLIT_DIR)/planted_$*/build.log 2>&1 || \
	  { tail -20 $(QM_SPLIT_DIR)/planted_$*/build.log; exit 1; }
	$(QM_SPLIT_DIR)/planted_$*/obj/fap_queue_manager_split_tb +seed=1 > $(QM_SPLIT_DIR)/planted_$*.log 2>&1; true
	if grep -qx PASS $(QM_SPLIT_DIR)/planted_$*.log; then echo "the bench passed the planted fault $*"; exit 1; fi
	grep -Eq "$(QM_SPLIT_CAUGHT_$*)" $(QM_SPLIT_DIR)/planted_$*.log
	@echo "the bench rejected the planted fault $*"
