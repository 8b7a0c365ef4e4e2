# FULL-LENGTH RUNS (outside CI)
# Both builds of the testbench, every full-length case side by side, then the table of figures.
# A case that fails still leaves its figures, and the summary then fails on them.
LONG_BUILD    ?= $(abspath $(BUILD))/long
LONG_CASES    := long_min64 long_max1522 long_trunk65 long_train long_midhaul long_split
LONG_PARALLEL ?= 6
LONG_RUN       = FAP_TB_BUILD=$(LONG_BUILD) $(TB_PYTHON) scripts/run_long.py

# A run is stopped when its simulated time stands still for LONG_STALL seconds, or when its finish, projected from
# its own rate, lies beyond LONG_WALL seconds. The stop is an error in its figures.
LONG_STALL ?= 900
LONG_WALL  ?= 43200

.PHONY: tb-long tb-long-build tb-long-summary tb-long-check

tb-long: tb-long-build
	-$(MAKE) -k -j$(LONG_PARALLEL) $(addprefix long-run-,$(LONG_CASES))
	$(MAKE) tb-long-summary

tb-long-build:
	$(MAKE) -j2 long-build-128 long-build-1024

long-build-%:
	$(LONG_RUN) build --marker $* --jobs 2

long-run-%:
	mkdir -p $(LONG_BUILD)
	$(LONG_RUN) run $* --stall-limit $(LONG_STALL) --wall-limit $(LONG_WALL) > $(LONG_BUILD)/$*.out 2>&1; \
	  status=$$?; tail -4 $(LONG_BUILD)/$*.out; exit $$status

tb-long-summary:
	$(TB_PYTHON) scripts/long_summary.py $(LONG_BUILD)/runs

# The summary must pass the committed figures of the full-length runs, and fail with each bad excerpt put in
# place of its run's figures, on its own failure line rather than by a crash. The wall-clock limits must stop
# stand-in runs that stall, run too slowly, run too long or write a line that is not a time, and let a steady one
# finish.
tb-long-check:
	FAP_TB_BUILD=$(abspath $(BUILD))/long-check $(TB_PYTHON) scripts/run_long.py check-limits tests/cases/long_limits.json
	$(TB_PYTHON) scripts/long_summary.py --length-from-log tests/cases/long_good > /dev/null
	@for bad in tests/cases/long_bad/*/; do \
	  result=$$($(TB_PYTHON) scripts/long_summary.py --length-from-log tests/cases/long_good $$bad 2>&1 | tail -1); \
	  case "$$result" in \
	    "long runs: "*" failures") echo "rejected $$bad";; \
	    *) echo "long summary did not reject bad case $$bad: $$result"; exit 1;; \
	  esac; \
	done
