.PHONY: tb-trace-compare tb-trace-compare-check

# Runs side by side (make release takes three).
COMPARE_PARALLEL ?= 2
COMPARE_WALL     ?= 5400

# The saturated acceptance run with trace capture on, off and with the HyperRAM held in reset; every trunk word and
# its cycle must be equal on both boards. Outside CI: a build and three long runs, two at a time.
tb-trace-compare: tb-trace-compare-check
	$(TB_PYTHON) scripts/trace_compare.py run trace_compare --jobs 2 --parallel $(COMPARE_PARALLEL) --wall-limit $(COMPARE_WALL)

# The comparison on dumps written for it: the good pair must pass and every bad one must fail. Both are held to
# holding midhaul words, as the comparison with its midhaul ports is.
tb-trace-compare-check:
	$(TB_PYTHON) scripts/trace_compare.py compare --midhaul tests/cases/trunk_dump_good/one tests/cases/trunk_dump_good/two
	@for bad in tests/cases/trunk_dump_bad/*; do \
	  result=$$($(TB_PYTHON) scripts/trace_compare.py compare --midhaul $$bad/one $$bad/two 2>&1 | tail -1); \
	  case "$$result" in \
	    "FAIL trunk words equal"*) echo "rejected $$bad";; \
	    *) echo "trunk dump compare did not reject bad case $$bad: $$result"; exit 1;; \
	  esac; \
	done
