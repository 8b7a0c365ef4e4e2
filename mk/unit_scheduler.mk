# Trunk scheduler alone against a random fronthaul calendar and a model of the queue heads: every commit is the
# reference pick with the hold on qh_held and the deferral of a young midhaul head, no backhaul frame is committed
# while a held bit was high, a deferred head starts in the slot that an earlier commit would have given it, midhaul
# words take the free slots in order as announced, and idle words keep their spacing. With split backhaul the bench
# drives qh_due by the queue manager's rule from each frame's enqueue cycle, with BACKHAUL_SPLIT_WAIT changing every
# 30,000 cycles (the reset value, 0, 40 and 400): a due oldest head is committed whole if it fits and split
# otherwise, ahead of younger heads that fit, never at gap zero, with a midhaul head valid or after a held bit, and
# a split frame takes the free slots like a midhaul frame with no idle word after it. It runs with queues 0 to 3
# set to midhaul and with none, and once with the wait at 0, where every decision is that of release 2.0. The bench
# prints PASS or FAIL.
#
# The forced idle cases (+forced_idle) fill every slot with kind 3 frames and commit a midhaul frame of two or three
# words 1,020, 1,021 or 1,022 cycles after the idle word, at 1,020 also with fronthaul in slot t+4 or in t+4 and t+5.
# Each is followed by a midhaul frame, a due backhaul frame that does not fit and a backhaul frame that fits, 21 cases
# in all. No kind 3 word may take a slot 1,024 or more cycles after the idle word. The first such slot that fronthaul
# leaves free must stay idle, and the next frame must start in the first free slot after the short frame's words and
# that slot. The exception is a whole backhaul frame committed while no forced slot is pending and no word of the
# short frame needs that slot: it must start in the first free slot after those words, and its own idle word restarts
# the count. forced_idle_event must pulse once for each slot left idle 1,024 or more cycles after the idle word, and
# no backhaul word may take the slot once it has pulsed. They run with the scheduler's assertions, which report
# without stopping the run so that the bench's own checks report too, and any assertion line fails the run. A second
# build without the assertions runs them again, so the bench's checks alone must catch the fault.
SCHEDULER_UNIT_RTL := rtl/pkg/fap_pkg.sv rtl/uplink/fap_uplink_scheduler.sv

.PHONY: unit-scheduler unit-scheduler-planted

unit-scheduler:
	mkdir -p $(BUILD)/unit
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j 2 --Mdir $(BUILD)/unit/scheduler \
	  -o fap_uplink_scheduler_tb --top-module fap_uplink_scheduler_tb $(SCHEDULER_UNIT_RTL) \
	  tests/unit/fap_uplink_scheduler_tb.sv > $(BUILD)/unit/scheduler_build.log 2>&1 \
	  || { tail -20 $(BUILD)/unit/scheduler_build.log; exit 1; }
	$(BUILD)/unit/scheduler/fap_uplink_scheduler_tb +midhaul=0F > $(BUILD)/unit/scheduler_midhaul.log 2>&1; \
	  tail -5 $(BUILD)/unit/scheduler_midhaul.log
	grep -qx PASS $(BUILD)/unit/scheduler_midhaul.log
	$(BUILD)/unit/scheduler/fap_uplink_scheduler_tb +midhaul=00 > $(BUILD)/unit/scheduler_backhaul.log 2>&1; \
	  tail -5 $(BUILD)/unit/scheduler_backhaul.log
	grep -qx PASS $(BUILD)/unit/scheduler_backhaul.log
	$(BUILD)/unit/scheduler/fap_uplink_scheduler_tb +midhaul=00 +split_wait=0 > $(BUILD)/unit/scheduler_no_split.log 2>&1; \
	  tail -5 $(BUILD)/unit/scheduler_no_split.log
	grep -qx PASS $(BUILD)/unit/scheduler_no_split.log
	$(BUILD)/unit/scheduler/fap_uplink_scheduler_tb +forced_idle +verilator+error+limit+1000 \
	  > $(BUILD)/unit/scheduler_forced_idle.log 2>&1; \
	  grep -m 20 -E '^ERROR|%Error' $(BUILD)/unit/scheduler_forced_idle.log; \
	  grep -E '^(case|errors|PASS|FAIL)' $(BUILD)/unit/scheduler_forced_idle.log
	verilator --binary --timing --timescale 1ns/1ps --no-assert -Wno-fatal -Wno-lint -Wno-style -j 2 \
	  --Mdir $(BUILD)/unit/scheduler_no_assert -o fap_uplink_scheduler_tb --top-module fap_uplink_scheduler_tb \
	  $(SCHEDULER_UNIT_RTL) tests/unit/fap_uplink_scheduler_tb.sv > $(BUILD)/unit/scheduler_no_assert_build.log 2>&1 \
	  || { tail -20 $(BUILD)/unit/scheduler_no_assert_build.log; exit 1; }
	$(BUILD)/unit/scheduler_no_assert/fap_uplink_scheduler_tb +forced_idle > $(BUILD)/unit/scheduler_forced_idle_no_assert.log 2>&1; \
	  grep -m 20 '^ERROR' $(BUILD)/unit/scheduler_forced_idle_no_assert.log; \
	  grep -E '^(case|errors|PASS|FAIL)' $(BUILD)/unit/scheduler_forced_idle_no_assert.log
	grep -qx PASS $(BUILD)/unit/scheduler_forced_idle.log
	! grep -q %Error $(BUILD)/unit/scheduler_forced_idle.log
	grep -qx PASS $(BUILD)/unit/scheduler_forced_idle_no_assert.log

# Copies of the scheduler with a fault, and on each the bench must fail. They are built without the scheduler's
# assertions, because the split assertions stop the inverted yield before the bench can report it:
# the yield inverted, backhaul no longer held back by qh_held, a young midhaul head committed while the gap is
# zero, and qh_due tied low inside the scheduler, so that no head is ever due and nothing is split.
SCHEDULER_PLANTED     := yield hold defer split
SCHEDULER_PLANT_yield := s/assign yield_now      = young \&\& any_fit;/assign yield_now      = !young \&\& any_fit;/
SCHEDULER_PLANT_hold  := s/fit\[q\] = allow \&\& !held \&\& head_backhaul\[q\]/fit[q] = allow \&\& head_backhaul[q]/
SCHEDULER_PLANT_defer := s/assign defer          = young \&\& gap == .0;/assign defer          = 1'b0;/
SCHEDULER_PLANT_split := 0,/^);/!s/\bqh_due\b/due_ignored/g;0,/^);/s/^);/);\n\n  logic [PORTS-1:0] due_ignored;\n  assign due_ignored = '0;/

.PHONY: $(addprefix unit-scheduler-planted-,$(SCHEDULER_PLANTED))

unit-scheduler-planted: $(addprefix unit-scheduler-planted-,$(SCHEDULER_PLANTED))

$(addprefix unit-scheduler-planted-,$(SCHEDULER_PLANTED)): unit-scheduler-planted-%:
	mkdir -p $(BUILD)/unit/scheduler_planted_$*
	sed "$(SCHEDULER_PLANT_$*)" rtl/uplink/fap_uplink_scheduler.sv > $(BUILD)/unit/scheduler_planted_$*/fap_uplink_scheduler.sv
	! cmp -s rtl/uplink/fap_uplink_scheduler.sv $(BUILD)/unit/scheduler_planted_$*/fap_uplink_scheduler.sv
	verilator --binary --timing --timescale 1ns/1ps --no-assert -Wno-fatal -Wno-lint -Wno-style -j 2 \
	  --Mdir $(BUILD)/unit/scheduler_planted_$*/obj -o fap_uplink_scheduler_tb --top-module fap_uplink_scheduler_tb \
	  rtl/pkg/fap_pkg.sv $(BUILD)/unit/scheduler_planted_$*/fap_uplink_scheduler.sv tests/unit/fap_uplink_scheduler_tb.sv \
	  > $(BUILD)/unit/scheduler_planted_$*/build.log 2>&1 || { tail -20 $(BUILD)/unit/scheduler_planted_$*/build.log; exit 1; }
	$(BUILD)/unit/scheduler_planted_$*/obj/fap_uplink_scheduler_tb +midhaul=0F > $(BUILD)/unit/scheduler_planted_$*.log 2>&1; \
	  tail -5 $(BUILD)/unit/scheduler_planted_$*.log
	grep -qx FAIL $(BUILD)/unit/scheduler_planted_$*.log
	@echo "the bench rejected the planted fault $*"
