# RELEASE (outside CI)
# Every check and run of the release from a clean checkout, three steps at a time. Each step leaves its log and exit
# status in build/release, and the summary fails on a step that failed or left no status. Expected misses that are
# listed in the README (hold-case-capture) are not steps. It takes about five hours on this machine, most of it the
# full-length runs.
RELEASE       := $(BUILD)/release
RELEASE_STEPS := test full ooc tb-all tb-coverage io-timing tb-trace-compare netlist-smoke four-state tb-long

release_target_test             := test
release_target_full             := full
release_target_ooc              := ooc-uplink ooc-qm ooc-client ooc-rgmii ooc-trunk ooc-lvds ooc-host
release_target_tb-all           := tb-build tb-all
release_target_tb-coverage      := tb-coverage
release_target_io-timing        := io-timing
release_target_tb-trace-compare := tb-trace-compare
release_target_netlist-smoke    := netlist-smoke netlist-smoke-planted
release_target_four-state       := four-state
release_target_tb-long          := tb-long

.PHONY: release release-summary

release:
	mkdir -p $(RELEASE)
	rm -f $(RELEASE)/*.status
	-$(MAKE) -k -j3 $(addprefix release-step-,$(RELEASE_STEPS))
	$(MAKE) release-summary

release-step-%:
	@echo "release: $* started $$(date -u +%H:%M)"
	@$(MAKE) $(release_target_$*) > $(RELEASE)/$*.log 2>&1; echo $$? > $(RELEASE)/$*.status
	@echo "release: $* ended $$(date -u +%H:%M) with status $$(cat $(RELEASE)/$*.status)"

release-summary:
	$(PYTHON) scripts/release_summary.py $(RELEASE) $(RELEASE_STEPS)
