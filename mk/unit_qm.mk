# Queue manager alone between a behavioural uplink. The bench checks every committed word against its slot and
# content, the yield and hold flags, queue_idle, the midhaul reserve and age limit, a rebuild under a midhaul read-out,
# and prints PASS or FAIL. Its scheduler holds backhaul back while a qh_held bit was high and defers a young midhaul
# head while slot t+2 is fronthaul. A run with no midhaul port compares every output in every cycle with the queue
# manager of release 1.0, taken from its commit. A copy of the RTL that reads a midhaul frame one word per cycle,
# without waiting for its slots, must fail.
#
# The +ecc run arms ECC_INJECT for five frames in quiet periods: double flips in words 4 and 1 of midhaul frames and
# in words 0 and 5 of backhaul frames, and a single flip in word 3 of a midhaul frame. A double flip must leave its
# word as read and err on the last word of its own frame only, the frame behind and a midhaul frame open while a
# backhaul head takes the flips must leave intact, and CORRECTED and UNCORRECTABLE must step by the reads of the
# flipped word.
#
# The premises of the midhaul delay bound are checked in every phase that meets its assumptions: at a backhaul commit
# in t every stored midhaul frame has t < enqueue + MIDHAUL_YIELD, a midhaul queue with a stored frame shows some
# head (qh_valid, qh_held or qh_young) by 11 cycles after its enqueue, and at most 8 cycles are lost between two
# midhaul commits (a commit allowed, no midhaul head valid and a midhaul frame stored for 12 cycles or more). The
# cycle after a midhaul commit is checked like any other. There qh_held must be high for an old frame behind the
# committed one that is already enqueued or still on its way from the descriptor ring, and a young frame behind
# counts as shown. The +bound runs add saturated backhaul and fresh midhaul at up to line rate, with a backlog of
# 64-byte frames every 10,000 cycles. unit-qm-next runs three of them, one with 60% fronthaul and one with a backlog
# every 1,000 cycles, where most lost cycles arise.
#
# The +abut run sets every port to midhaul in its first four phases. A midhaul frame enqueued in e must show a head
# for a commit in any allowed cycle t from e + 10 + k on whose slot t+2 is free, k being the other queues that held a
# stored frame at e (at most 7). Every such cycle with no head shown counts in the abut field of the misses. A frame
# of the queue committed in c shows only from c + 2, so a cycle lost in c + 2 after a two-word frame of its own queue
# is excused. The run has five phases, and each prints the frames it judged and the slots lost:
# - 65-byte frames at line rate on every port, then a backlog of 1522-byte frames on three queues
# - backlogs of 65-byte frames in one queue with no other queue waiting
# - a drain of 1400- and 1522-byte frames from three queues with the read mux as fast as the trunk (one word a
#   cycle, no gap) and the trunk held 10 to 50 cycles at the start of each round, so each frame is stored a few tens
#   of cycles before the frame ahead ends
# - backlogs of 64-byte frames in two to four queues in a random enqueue order
# - two to five midhaul ports beside backlogs of 2- to 48-word backhaul frames on the other ports, with young and
#   old midhaul frames offered while the backlog is committed
# A backhaul commit of w words in b reads the next head's two words in b + w - 1 and b + w, and each such pair can
# hold a midhaul frame's read back by two cycles. The frame then need not show before max(e + 10 + k, c + 3) + 2n, n
# counting the pairs that start from the later of e and the commit before c (when it left the descriptor ring) up
# to t - 2. The slots this excuses are counted apart. A phase that judges fewer frames than 30, 1,000, 200, 1,000
# and 1,000 in that order fails. A run longer than the bench's slot map of 2^19 cycles fails.
#
# The checks of the flag and of the premises fail on planted copies in unit-qm-planted: qh_held without the young
# condition (flag check), qh_held never raised (backhaul commits against the yield window), a descriptor ring read
# only every eighth cycle (queue with no head), qh_held without its term for the frame behind a midhaul commit
# (flag check or backhaul commits), and backhaul head prefetches let ahead of a waiting midhaul frame. The last one
# costs at most 5 lost cycles before a commit since the read-ahead takes its next pick in the cycle of word 1, inside
# the bound's 8, so the bench catches it by the queue manager's pick, which must never offer a backhaul head while
# a midhaul frame waits. It runs with a midhaul backlog every 1,000 cycles. Three copies must fail the +abut run: one
# whose read-ahead takes its next pick only in the cycle after word 1, one whose midhaul head reads wait for cycles
# that the read-out port leaves free, and one whose backhaul head read under way keeps waiting for such cycles while
# a midhaul frame waits. Only the phase beside backhaul catches the last one.
#
# qh_due is compared in every run and cycle with the rule of the interface, from each frame's enqueue cycle, for the
# head shown from the second cycle after the commit ahead of it. The +split_cases run checks its rise at the end of
# BACKHAUL_SPLIT_WAIT at the reset value and after writes of 300, 100, 1000, 0 and 128 with heads waiting, a midhaul
# head that is never due, split commits read out on the slots of qm_mh_slot with every word and its order, the
# midhaul word count unchanged by split frames and FREE_WORDS back to 2048, queue_idle low while a split frame is
# open, FRAMES_OUT, and flips in the enqueue time table through RING_INJECT bit 2: a single flip corrected with the
# rise still exact, a double flip counted in RING_UNCORRECTABLE, its head due at once and no rebuild. The double flip
# is then taken in check bits only on every queue set to backhaul, under a wait of 2000, and the flags must clear at a
# wait of 0 and rise again at once. A flip in the cycle bits can put the cycle read back ahead of the present, and its
# age then wraps past any wait, so only the check bit cases need the lost enqueue time. A midhaul head with its
# enqueue time lost is never due. The +split runs commit due backhaul heads split at random, and unit-qm-next checks the premises of the
# midhaul bound with them.
QM_UNIT_DIR     := $(BUILD)/unit/qm
QM_RELEASE      := 9ab1445
QM_UNIT_COMMON  := rtl/pkg/fap_pkg.sv rtl/pkg/fap_ecc_pkg.sv rtl/common/fap_clock_gate.sv rtl/common/fap_counter.sv \
                   rtl/common/fap_counter_bank.sv rtl/common/fap_mem_sdp.sv rtl/common/fap_ecc_encode.sv \
                   rtl/common/fap_ecc_inject.sv rtl/common/fap_ecc_correct.sv
QM_UNIT_BUILD   := verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j 2 \
                   --top-module fap_queue_manager_tb -o fap_queue_manager_tb
QM_UNIT_LINES   := grep -E "^(PHASE|NEXT|PREMISE|ECC|SPLIT|DUE|MISS|DONE|PASS|FAIL)"
QM_BOUND_RUN    := +seed=6 +bound +yield=100 +backhaul=100
QM_HOT_RUN      := $(QM_BOUND_RUN) +backlog_period=1000
QM_ABUT_RUN     := +seed=11 +abut +front=0

.PHONY: unit-qm unit-qm-next unit-qm-planted

$(QM_UNIT_DIR)/obj/fap_queue_manager_tb: $(QM_UNIT_COMMON) rtl/uplink/fap_queue_manager.sv tests/unit/fap_queue_manager_tb.sv
	mkdir -p $(QM_UNIT_DIR)
	git show $(QM_RELEASE):rtl/uplink/fap_queue_manager.sv \
	  | sed 's/^module fap_queue_manager$$/module fap_queue_manager_release/' > $(QM_UNIT_DIR)/fap_queue_manager_release.sv
	grep -q "^module fap_queue_manager_release$$" $(QM_UNIT_DIR)/fap_queue_manager_release.sv
	$(QM_UNIT_BUILD) --Mdir $(QM_UNIT_DIR)/obj $(QM_UNIT_COMMON) rtl/uplink/fap_queue_manager.sv \
	  $(QM_UNIT_DIR)/fap_queue_manager_release.sv tests/unit/fap_queue_manager_tb.sv \
	  > $(QM_UNIT_DIR)/build.log 2>&1 || { tail -20 $(QM_UNIT_DIR)/build.log; exit 1; }

unit-qm: $(QM_UNIT_DIR)/obj/fap_queue_manager_tb
	$< +seed=1 > $(QM_UNIT_DIR)/mixed.log 2>&1; $(QM_UNIT_LINES) $(QM_UNIT_DIR)/mixed.log
	grep -qx PASS $(QM_UNIT_DIR)/mixed.log
	$< +seed=2 +front=70 +first_only > $(QM_UNIT_DIR)/first_only.log 2>&1; \
	  $(QM_UNIT_LINES) $(QM_UNIT_DIR)/first_only.log
	grep -qx PASS $(QM_UNIT_DIR)/first_only.log
	$< +seed=5 +front=0 > $(QM_UNIT_DIR)/no_fronthaul.log 2>&1; \
	  $(QM_UNIT_LINES) $(QM_UNIT_DIR)/no_fronthaul.log
	grep -qx PASS $(QM_UNIT_DIR)/no_fronthaul.log
	$< $(QM_BOUND_RUN) > $(QM_UNIT_DIR)/bound.log 2>&1; $(QM_UNIT_LINES) $(QM_UNIT_DIR)/bound.log
	grep -qx PASS $(QM_UNIT_DIR)/bound.log
	$< +seed=3 +release > $(QM_UNIT_DIR)/release.log 2>&1; $(QM_UNIT_LINES) $(QM_UNIT_DIR)/release.log
	grep -qx PASS $(QM_UNIT_DIR)/release.log
	$< +seed=4 +ecc > $(QM_UNIT_DIR)/ecc.log 2>&1; $(QM_UNIT_LINES) $(QM_UNIT_DIR)/ecc.log
	grep -qx PASS $(QM_UNIT_DIR)/ecc.log
	test "$$(grep -c '^ECC ' $(QM_UNIT_DIR)/ecc.log)" -eq 5
	$< +seed=8 +split_cases > $(QM_UNIT_DIR)/split.log 2>&1; $(QM_UNIT_LINES) $(QM_UNIT_DIR)/split.log
	grep -qx PASS $(QM_UNIT_DIR)/split.log
	test "$$(grep -c '^SPLIT ' $(QM_UNIT_DIR)/split.log)" -eq 8
	mkdir -p $(QM_UNIT_DIR)/planted
	sed 's/midhaul_read     = qm_mh_slot\[2\] && mh_assigned < mh_words;/midhaul_read     = mh_assigned < mh_words;/' \
	  rtl/uplink/fap_queue_manager.sv > $(QM_UNIT_DIR)/planted/fap_queue_manager.sv
	if cmp -s rtl/uplink/fap_queue_manager.sv $(QM_UNIT_DIR)/planted/fap_queue_manager.sv; then \
	  echo "the planted fault found no line to change"; exit 1; fi
	$(QM_UNIT_BUILD) --Mdir $(QM_UNIT_DIR)/planted/obj $(QM_UNIT_COMMON) $(QM_UNIT_DIR)/planted/fap_queue_manager.sv \
	  $(QM_UNIT_DIR)/fap_queue_manager_release.sv tests/unit/fap_queue_manager_tb.sv \
	  > $(QM_UNIT_DIR)/planted/build.log 2>&1 || { tail -20 $(QM_UNIT_DIR)/planted/build.log; exit 1; }
	$(QM_UNIT_DIR)/planted/obj/fap_queue_manager_tb +seed=1 > $(QM_UNIT_DIR)/planted.log 2>&1; true
	if grep -qx PASS $(QM_UNIT_DIR)/planted.log; then echo "the bench passed a read-out that ignores the slots"; exit 1; fi
	grep -q "^MISS .*qm_rd_valid" $(QM_UNIT_DIR)/planted.log
	@echo "rejected a midhaul read-out that ignores qm_mh_slot"

unit-qm-next: $(QM_UNIT_DIR)/obj/fap_queue_manager_tb
	$< +seed=1 +bound +yield=100 +backhaul=100 > $(QM_UNIT_DIR)/next.log 2>&1; $(QM_UNIT_LINES) $(QM_UNIT_DIR)/next.log
	$< +seed=9 +bound +front=60 > $(QM_UNIT_DIR)/next_front60.log 2>&1; $(QM_UNIT_LINES) $(QM_UNIT_DIR)/next_front60.log
	$< $(QM_HOT_RUN) > $(QM_UNIT_DIR)/next_backlog.log 2>&1; $(QM_UNIT_LINES) $(QM_UNIT_DIR)/next_backlog.log
	$< $(QM_BOUND_RUN) +split=50 > $(QM_UNIT_DIR)/next_split.log 2>&1; $(QM_UNIT_LINES) $(QM_UNIT_DIR)/next_split.log
	grep -qx PASS $(QM_UNIT_DIR)/next.log
	grep -qx PASS $(QM_UNIT_DIR)/next_front60.log
	grep -qx PASS $(QM_UNIT_DIR)/next_backlog.log
	grep -qx PASS $(QM_UNIT_DIR)/next_split.log
	$< $(QM_ABUT_RUN) > $(QM_UNIT_DIR)/next_abut.log 2>&1; $(QM_UNIT_LINES) $(QM_UNIT_DIR)/next_abut.log
	grep -qx PASS $(QM_UNIT_DIR)/next_abut.log

QM_PLANTED      := young hold fill behind prefetch readahead fetchport backhaulread
QM_PLANT_young  := s/!head_ready\[q\] \&\& !young\[q\]) || held_behind\[q\])/!head_ready[q]) || held_behind[q])/
QM_PLANT_hold   := s/qh_held\[q\]  = ((queue_midhaul\[q\] \&\& .*;/qh_held[q]  = 1'b0;/
QM_PLANT_fill   := s/if (fill_request\[q\]) begin/if (fill_request[q] \&\& age_scan == 3'd0) begin/
QM_PLANT_behind := s/ || held_behind\[q\]) \&\& !fenced;/) \&\& !fenced;/
QM_PLANT_prefetch := s/if (head_wanted\[q\] \&\& !queue_midhaul\[q\] \&\& !midhaul_pick_valid) begin/if (head_wanted[q] \&\& !queue_midhaul[q]) begin/
QM_CAUGHT_young  := held [1-9]
QM_CAUGHT_hold   := backhaul commit [1-9]
QM_CAUGHT_fill   := no head [1-9]
QM_CAUGHT_behind := (held [1-9]|backhaul commit [1-9])
QM_CAUGHT_prefetch := order [1-9]
QM_RUN_prefetch  := $(QM_HOT_RUN)
QM_PLANT_readahead := s/if (!pf_active || (pf_last \&\& (pf_follow || midhaul_pick_valid))) begin/if (!pf_active) begin/
QM_CAUGHT_readahead := abut [1-9]
QM_RUN_readahead := $(QM_ABUT_RUN)
QM_PLANT_fetchport := s/pf_free = queue_midhaul\[pf_queue\] || midhaul_wanted != '0 ? !fetch_busy :/pf_free = !port_busy \&\&/
QM_CAUGHT_fetchport := abut [1-9]
QM_RUN_fetchport := $(QM_ABUT_RUN)
QM_PLANT_backhaulread := s/pf_free = queue_midhaul\[pf_queue\] || midhaul_wanted != '0 ? !fetch_busy :/pf_free = queue_midhaul[pf_queue] ? !fetch_busy :/
QM_CAUGHT_backhaulread := abut [1-9]
QM_RUN_backhaulread := $(QM_ABUT_RUN)

.PHONY: $(addprefix unit-qm-planted-,$(QM_PLANTED))

unit-qm-planted: $(addprefix unit-qm-planted-,$(QM_PLANTED))

$(addprefix unit-qm-planted-,$(QM_PLANTED)): unit-qm-planted-%: $(QM_UNIT_DIR)/obj/fap_queue_manager_tb
	mkdir -p $(QM_UNIT_DIR)/planted_$*
	sed "$(QM_PLANT_$*)" rtl/uplink/fap_queue_manager.sv > $(QM_UNIT_DIR)/planted_$*/fap_queue_manager.sv
	! cmp -s rtl/uplink/fap_queue_manager.sv $(QM_UNIT_DIR)/planted_$*/fap_queue_manager.sv
	$(QM_UNIT_BUILD) --Mdir $(QM_UNIT_DIR)/planted_$*/obj $(QM_UNIT_COMMON) $(QM_UNIT_DIR)/planted_$*/fap_queue_manager.sv \
	  $(QM_UNIT_DIR)/fap_queue_manager_release.sv tests/unit/fap_queue_manager_tb.sv \
	  > $(QM_UNIT_DIR)/planted_$*/build.log 2>&1 || { tail -20 $(QM_UNIT_DIR)/planted_$*/build.log; exit 1; }
	$(QM_UNIT_DIR)/planted_$*/obj/fap_queue_manager_tb $(or $(QM_RUN_$*),$(QM_BOUND_RUN)) > $(QM_UNIT_DIR)/planted_$*.log 2>&1; \
	  grep -E "^(PREMISE misses|PASS|FAIL)" $(QM_UNIT_DIR)/planted_$*.log
	grep -qx FAIL $(QM_UNIT_DIR)/planted_$*.log
	grep -Eq "^PREMISE misses: .*$(QM_CAUGHT_$*)" $(QM_UNIT_DIR)/planted_$*.log
	@echo "the bench rejected the planted fault $*"
