# GATE WATCH ON A PLANTED FAULT (outside CI)
# A copy of the tree whose queue manager clocks the midhaul yield flag without the gate enable. After the last
# midhaul head of a burst leaves, the flag falls with the head's age while the gate is already closed, so the
# queue manager's watch must fail mh_bound_65x4. The case takes about ten minutes after a testbench build.
GATES_PLANTED     := $(BUILD)/gates_planted
GATES_PLANT_CASE  ?= mh_bound_65x4
GATES_PLANT_JOBS  ?= 2
GATES_PLANT_OLD   := else if (clock_on) young <= young_next;
GATES_PLANT_NEW   := else young <= young_next;

.PHONY: gates-planted

gates-planted:
	rm -rf $(GATES_PLANTED)/tree
	mkdir -p $(GATES_PLANTED)/tree
	git ls-files -z | xargs -0 cp --parents -t $(GATES_PLANTED)/tree
	$(PYTHON) -c 'import sys; path, old, new = sys.argv[1:]; text = open(path).read(); \
	  sys.exit("planted fault: the line to change is not in " + path) if text.count(old) != 1 else None; \
	  open(path, "w").write(text.replace(old, new))' \
	  $(GATES_PLANTED)/tree/rtl/uplink/fap_queue_manager.sv '$(GATES_PLANT_OLD)' '$(GATES_PLANT_NEW)'
	FAP_TB_BUILD=$(abspath $(GATES_PLANTED))/tb $(PYTHON) $(GATES_PLANTED)/tree/scripts/run_tb.py run $(GATES_PLANT_CASE) \
	  --jobs $(GATES_PLANT_JOBS) > $(GATES_PLANTED)/run.log 2>&1; true
	grep -E "^(PASS|FAIL)|gate . queue" $(GATES_PLANTED)/run.log | head -8
	if grep -q "^PASS $(GATES_PLANT_CASE)" $(GATES_PLANTED)/run.log; then \
	  echo "the gate watch passed a flop clocked while its gate is closed"; exit 1; fi
	grep -q "gate . queue: state changed while the clock gate was closed" $(GATES_PLANTED)/run.log
	@echo "rejected a queue manager flop clocked while its gate is closed"

# GATE WATCH COVERAGE
# Every flop clocked by a unit's gated clock must be named in a watch bound into the unit. The watches of release
# 1.0, which miss the queue manager's midhaul state, and binds without the queue manager must both be rejected.
.PHONY: gate-watch-check

gate-watch-check:
	$(PYTHON) scripts/check_gate_watch.py
	@for bad in tests/cases/gate_watch_bad/*.sv; do \
	  if $(PYTHON) scripts/check_gate_watch.py --binds $$bad >/dev/null 2>&1; then echo "gate watch check passed bad case $$bad"; exit 1; fi; \
	  echo "rejected $$bad"; \
	done
