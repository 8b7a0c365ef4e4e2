.PHONY: tb-trace-compare tb-trace-compare-check

# Runs side by side (make release takes three).
COMPARE_PARALLEL ?= 2
COMPARE_WALL     ?= 5400

# The saturated acceptance run with trace capture on, off and with the HyperRAM held in reset; every trunk word and
# its cycle must be equal on both boards. Outside CI: a build and three long runs, two at a time.
tb-trace-compare: tb-trace-compare-check
	$(TB_PYTHON) scripts/trace_compare.py run trace_compare --jobs 2 --parallel $(COMPARE_PARALLEL) --wall-limit $(COMPARE_WALL)

# The comparison on dumps written for it: the good pair must pass and every bad one must fail.
tb-trace-compare-check:
	$(TB_PYTHON) scripts/trace_compare.py compare tests/cases/trunk_dump_good/one tests/cases/trunk_dump_good/two
	@for bad in tests/cases/trunk_dump_bad/*; do \
	  if $(TB_PYTHON) scripts/trace_compare.py compare $$bad/one $$bad/two >/dev/null 2>&1; then \
	    echo "trunk dump compare passed bad case $$bad"; exit 1; fi; \
	  echo "rejected $$bad"; \
	done
