# RELEASE (outside CI)
# Every check and run of the release from a clean checkout, all steps side by side. Each step leaves its log and exit
# status in build/release, and the summary fails on a step that failed or left no status. Expected misses that are
# listed in the README (hold-case-capture) are not steps.
#
# The full-length runs are the longest step, so they start first and keep the normal priority, as do the routed seeds,
# which stop at PNR_TIMEOUT. A full-length run stops on its own progress (LONG_STALL, LONG_WALL in mk/long.mk) rather
# than at a fixed time, which a loaded machine could reach before the run ends. The three testbench batches run at
# nice 10 and take the cores that are left; as they wait for cores, their wall-clock limit is four hours a simulation
# (one hour for the list and an hour and a half for the trace comparison when run alone). Steps that share a build
# folder are ordered: synthesis before the steps that read its netlist, the routed log of seed 1 and the host bridge's
# out-of-context log before the I/O budgets, and the CI checks (which build the netlist BRAM models and the four-state
# logs) before the netlist and four-state steps. The list and the trace comparison build the testbench in folders of
# their own, apart from CI's build/tb. The targets of one step run one after another, because the jobserver of the
# release would otherwise start the fixed path check beside the list whose logs it reads.
RELEASE       := $(BUILD)/release
RELEASE_STEPS := tb-long synth full test tb-all tb-coverage tb-trace-compare ooc netlist-smoke four-state io-timing
RELEASE_JOBS  ?= $(words $(RELEASE_STEPS))

release_target_tb-long          := tb-long
release_target_synth            := synth
release_target_full             := full
release_target_test             := test
release_target_tb-all           := tb-build tb-all tb-fixed-path
release_target_tb-coverage      := tb-coverage
release_target_tb-trace-compare := tb-trace-compare
release_target_ooc              := ooc-uplink ooc-qm ooc-client ooc-rgmii ooc-trunk ooc-lvds ooc-host
release_target_netlist-smoke    := netlist-smoke netlist-smoke-planted
release_target_four-state       := four-state four-state-planted
release_target_io-timing        := io-timing

release_env_tb-all              := FAP_TB_BUILD=$(abspath $(RELEASE))/tb-all TB_ALL_WALL=14400
release_env_tb-trace-compare    := FAP_TB_BUILD=$(abspath $(RELEASE))/tb-compare COMPARE_PARALLEL=3 COMPARE_WALL=14400
release_nice_tb-all             := nice -n 10
release_nice_tb-coverage        := nice -n 10
release_nice_tb-trace-compare   := nice -n 10

release-step-full release-step-test: release-step-synth
release-step-netlist-smoke release-step-four-state: release-step-test
release-step-io-timing: release-step-full release-step-ooc

.PHONY: release release-summary

# A missing tool or Python package stops the release before any step starts.
release:
	bash scripts/prerequisites.sh
	mkdir -p $(RELEASE)
	rm -f $(RELEASE)/*.status
	-$(MAKE) -k -j$(RELEASE_JOBS) $(addprefix release-step-,$(RELEASE_STEPS))
	$(MAKE) release-summary

release-step-%:
	@echo "release: $* started $$(date -u +%H:%M)"
	@$(release_nice_$*) env $(release_env_$*) $(MAKE) -k -j1 $(release_target_$*) > $(RELEASE)/$*.log 2>&1; \
	  echo $$? > $(RELEASE)/$*.status
	@echo "release: $* ended $$(date -u +%H:%M) with status $$(cat $(RELEASE)/$*.status)"

release-summary:
	$(PYTHON) scripts/release_summary.py $(RELEASE) $(RELEASE_STEPS)

# The summary must reject a step that passed without its figure lines.
.PHONY: release-summary-check
release-summary-check:
	$(PYTHON) scripts/release_summary.py tests/cases/release_summary/good four-state
	@if $(PYTHON) scripts/release_summary.py tests/cases/release_summary/bad four-state >/dev/null; then \
	  echo "release summary passed a step with no figures"; exit 1; fi
	@echo "release summary rejects tests/cases/release_summary/bad"
