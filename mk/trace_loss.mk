.PHONY: tb-trace-loss-check

# The loss check of a wrapped trace ring on the view that trace_wrap_loss wrote, and on edited copies that it must
# reject, each for the reason the copy names. A view that cannot be read exits with 2 and is not a rejection.
TRACE_LOSS_GOOD ?= tests/cases/trace_loss_good/ring_a.json

tb-trace-loss-check:
	cd tb && $(TB_PYTHON) scoreboard.py --ring-view ../$(TRACE_LOSS_GOOD) > /dev/null || \
	  { $(TB_PYTHON) scoreboard.py --ring-view ../$(TRACE_LOSS_GOOD) | tail -4; exit 1; }
	@echo "passed $(TRACE_LOSS_GOOD)"
	@for bad in tests/cases/trace_loss_bad/*.json; do \
	  reason=$$($(TB_PYTHON) -c 'import json, sys; print(json.load(open(sys.argv[1]))["rejected_for"])' $$bad) || exit 1; \
	  output=$$(cd tb && $(TB_PYTHON) scoreboard.py --ring-view ../$$bad); status=$$?; \
	  if [ $$status -eq 1 ] && echo "$$output" | grep -qF "$$reason" && echo "$$output" | grep -q "^FAIL trace ring losses"; then \
	    echo "rejected $$bad"; \
	  else echo "trace loss check did not reject $$bad for its reason (status $$status)"; echo "$$output" | tail -3; exit 1; fi; \
	done
