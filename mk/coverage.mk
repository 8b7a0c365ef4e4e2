# LINE COVERAGE (outside CI)
# Every testbench case on a build with Verilator line coverage, merged and reported for the RTL files.
COVERAGE_BUILD ?= $(BUILD)/coverage

.PHONY: tb-coverage coverage-report

tb-coverage:
	-FAP_TB_COVERAGE=1 FAP_TB_BUILD=$(abspath $(COVERAGE_BUILD)) $(TB_PYTHON) scripts/run_tb.py run --list all \
	  --jobs $(TB_JOBS) --parallel 7 > $(COVERAGE_BUILD).log 2>&1; tail -3 $(COVERAGE_BUILD).log
	$(MAKE) coverage-report

coverage-report:
	$(TB_PYTHON) scripts/coverage_report.py --runs $(COVERAGE_BUILD)/runs --out $(COVERAGE_BUILD)/report
