# LINE COVERAGE (outside CI)
# Every case of the list all on a build with Verilator line coverage, merged over the files of rtl/. Eight cases run
# side by side, which took 64 minutes after the build (runs/31).
COVERAGE_BUILD    ?= $(BUILD)/coverage
COVERAGE_PARALLEL ?= 8
COVERAGE_WALL     ?= 14400

.PHONY: tb-coverage coverage-report coverage-report-check

# A failing case still leaves its coverage; the report names it. A run that did not finish leaves none and the
# report fails.
tb-coverage:
	mkdir -p $(COVERAGE_BUILD)
	-FAP_TB_COVERAGE=1 FAP_TB_BUILD=$(abspath $(COVERAGE_BUILD)) $(TB_PYTHON) scripts/run_tb.py run --list all \
	  --jobs $(TB_JOBS) --parallel $(COVERAGE_PARALLEL) --wall-limit $(COVERAGE_WALL) > $(COVERAGE_BUILD).log 2>&1; \
	  grep -E "^(PASS|FAIL) |passed," $(COVERAGE_BUILD).log
	$(MAKE) coverage-report

coverage-report:
	$(TB_PYTHON) scripts/coverage_report.py --runs $(COVERAGE_BUILD)/runs --out $(COVERAGE_BUILD)/report \
	  --binary $(abspath $(COVERAGE_BUILD))/obj/fap_tb

# The report must refuse a missing run, an empty coverage file and one without a coverage point.
coverage-report-check:
	@for bad in tests/cases/coverage_bad/*; do \
	  if $(TB_PYTHON) scripts/coverage_report.py --runs $$bad --out $(BUILD)/coverage_bad --expect one two \
	    >/dev/null 2>&1; then echo "coverage report passed bad case $$bad"; exit 1; fi; \
	  echo "rejected $$bad"; \
	done
