PYTHON    ?= python3
BUILD     ?= build
TOP       ?= fap_top
SEED      ?= 1
RTL_FILES := $(shell cat flow/rtl_files.f)
STAGE     := $(PYTHON) scripts/stage.py --stamps $(BUILD)/stamps
ECP5_CELLS ?= $(shell yosys-config --datdir)/ecp5/cells_bb.v

.PHONY: test ci-checks lint pins-check docs-check synth pack pnr full utilization clean

# CI: lint, pin and document checks, the short top-level testbench, synthesis and packing, and the planted faults.
# The checks share nothing but their inputs, so they run side by side; each one's output is printed when it ends.
CI_JOBS ?= 8

test:
	$(MAKE) -j$(CI_JOBS) --output-sync=target ci-checks

ci-checks: lint lint-silicon pins-check docs-check release-summary-check flow-checks gate-watch-check io-timing-check tb-short unit-rgmii unit-hram unit-lvds unit-qm unit-qm-next unit-scheduler unit-scheduler-planted unit-qm-planted unit-qm-split unit-qm-split-planted unit-lookup unit-lookup-unchecked unit-trunk-mh unit-trunk-mh-planted unit-client-drop unit-trace-merge unit-fifo unit-fifo-planted tb-trace-compare-check tb-trace-loss-check crossings-check four-state-logs netlist-bram coverage-report-check tb-long-check synth pack mutants

lint:
	verilator --lint-only -Wall -Wno-ZERODLY --timescale 1ns/1ps flow/lint.vlt -y sim/ecp5 $(RTL_FILES) --top-module $(TOP)
	mkdir -p $(BUILD)/lint
	yosys -q -l $(BUILD)/lint/slang.log -p "read_slang -v $(ECP5_CELLS) -v flow/ecp5_io_cells.v $(RTL_FILES) --top $(TOP); hierarchy -check -top $(TOP)"

# SYNTHESIS AND PACKING
$(BUILD)/synth/$(TOP).json: $(RTL_FILES) flow/synth.tcl FORCE
	mkdir -p $(BUILD)/synth
	$(STAGE) synth --inputs $(RTL_FILES) flow/synth.tcl flow/rtl_files.f --outputs $@ -- \
	  yosys -l $(BUILD)/synth/yosys.log -c flow/synth.tcl

synth: $(BUILD)/synth/$(TOP).json

pack: synth
	mkdir -p $(BUILD)/pack
	nextpnr-ecp5 --85k --package CABGA554 --speed 7 --json $(BUILD)/synth/$(TOP).json \
	  --lpf constraints/fap_top.lpf --pack-only --write $(BUILD)/pack/packed.json --log $(BUILD)/pack/nextpnr.log
	$(PYTHON) scripts/check_pack.py $(BUILD)/pack/nextpnr.log
	$(PYTHON) scripts/check_usb_io.py $(BUILD)/pack/packed.json

# FULL DEVICE (outside CI)
# A run that misses timing still leaves its log and report; the summary says which clocks failed.
SEEDS ?= 1 2 3 4

# Router1, nextpnr's rip-up router. Router2 brought the overuse of this design down to a few hundred wires within
# 50 to 90 iterations and then let it grow again, whatever its weights, seeds or floorplans (runs/09, runs/11);
# router1 finishes a seed in 16 to 27 minutes (runs/11, runs/12).
PNR_ROUTER   ?= router1
# A seed that does not route is stopped after four hours, and its summary says it did not route. Four seeds side
# by side on a machine shared with testbench runs took about 20 minutes to place and, with the queue manager's head
# fetch copy, 9,566 to 10,583 s to route (runs/55).
PNR_TIMEOUT  ?= 14400
# More nextpnr options, for instance --no-tmdriv (run 09 names the runs that used it).
PNR_EXTRA    ?=

pnr: synth
	mkdir -p $(BUILD)/pnr
	-$(STAGE) pnr-$(SEED) --inputs $(BUILD)/synth/$(TOP).json constraints/fap_top.lpf flow/floorplan.py \
	  --outputs $(BUILD)/pnr/report-$(SEED).json -- \
	  timeout $(PNR_TIMEOUT) nextpnr-ecp5 --85k --package CABGA554 --speed 7 --json $(BUILD)/synth/$(TOP).json \
	  --lpf constraints/fap_top.lpf --pre-place flow/floorplan.py --placer static --router $(PNR_ROUTER) \
	  --seed $(SEED) $(PNR_EXTRA) \
	  --report $(BUILD)/pnr/report-$(SEED).json --write $(BUILD)/pnr/routed-$(SEED).json \
	  --textcfg $(BUILD)/pnr/$(TOP)-$(SEED).config --log $(BUILD)/pnr/nextpnr-$(SEED).log
	$(PYTHON) scripts/pnr_summary.py $(BUILD)/pnr/nextpnr-$(SEED).log > $(BUILD)/pnr/summary-$(SEED).txt; \
	  status=$$?; cat $(BUILD)/pnr/summary-$(SEED).txt; exit $$status

# Packs the routed configuration of SEED and never places again: a seed stopped at PNR_TIMEOUT leaves no stamp, and a
# dependency on pnr would place it anew and overwrite its log. A seed without a configuration fails here.
bitstream:
	test -f $(BUILD)/pnr/$(TOP)-$(SEED).config || { echo "no routed configuration of seed $(SEED)"; exit 1; }
	ecppack --compress $(BUILD)/pnr/$(TOP)-$(SEED).config $(BUILD)/pnr/$(TOP)-$(SEED).bit

# The bitstream, crossing check, utilization and placement picture are made from the released seed: the first of SEEDS
# whose summary passes (routed, every clock met, no hold violation). Its number is left in $(BUILD)/pnr/release-seed
# for the I/O budgets. With no such seed the step fails.
full: synth
	-$(MAKE) -k -j4 $(addprefix pnr-seed-,$(SEEDS))
	rm -f $(BUILD)/pnr/release-seed
	for seed in $(SEEDS); do \
	  if $(PYTHON) scripts/pnr_summary.py $(BUILD)/pnr/nextpnr-$$seed.log > /dev/null 2>&1; then \
	    echo $$seed > $(BUILD)/pnr/release-seed; break; fi; \
	done; \
	test -s $(BUILD)/pnr/release-seed || { echo "full: no seed of $(SEEDS) passed its summary"; exit 1; }; \
	seed=$$(cat $(BUILD)/pnr/release-seed); echo "full: released seed $$seed"; \
	$(PYTHON) scripts/placement_png.py $(BUILD)/pnr/routed-$$seed.json $(BUILD)/pnr/placement-$$seed.png && \
	$(MAKE) bitstream SEED=$$seed && $(MAKE) crossings SEED=$$seed && $(MAKE) utilization SEED=$$seed

# Logic cells, flops and block RAMs of each unit in a routed seed; the total must equal the log's.
utilization:
	$(PYTHON) scripts/unit_utilization.py $(BUILD)/pnr/routed-$(SEED).json --log $(BUILD)/pnr/nextpnr-$(SEED).log \
	  > $(BUILD)/pnr/utilization-$(SEED).txt; status=$$?; cat $(BUILD)/pnr/utilization-$(SEED).txt; exit $$status

pnr-seed-%:
	$(MAKE) pnr SEED=$*

FORCE:

clean:
	rm -rf $(BUILD)/*

-include mk/*.mk

# the reference model's planted copies (mk/model.mk)
ci-checks: model-planted

docs-check:
	$(PYTHON) scripts/check_docs.py doc
	$(PYTHON) scripts/midhaul_bound.py --check doc/specification.rst
	@for bad in tests/cases/bound_bad/*.rst; do \
	  if $(PYTHON) scripts/midhaul_bound.py --check $$bad >/dev/null 2>&1; then echo "bound check passed bad case $$bad"; exit 1; fi; \
	  echo "rejected $$bad"; \
	done
	@for bad in tests/cases/docs_bad/*.rst; do \
	  if $(PYTHON) scripts/check_docs.py $$bad >/dev/null 2>&1; then echo "docs check passed bad case $$bad"; exit 1; fi; \
	  echo "rejected $$bad"; \
	done

# PLANTED FAULTS
# Each row of tests/mutants.csv is applied to a copy of the tree, and the check it names must fail there.
MUTANT_JOBS ?= 4

mutants:
	$(PYTHON) scripts/mutants.py run --build $(BUILD) --python $(PYTHON) --parallel $(MUTANT_JOBS)

# FLOW CHECKS ON BAD INPUT
# The summary must pass a good routed log and fail each bad one, and the hold check must flag a hold case.
flow-checks: hold-case-launch
	bash scripts/prerequisites.sh
	@if env PATH=/nonexistent /bin/bash scripts/prerequisites.sh >/dev/null 2>&1; then \
	  echo "prerequisites check passed with no tools on the path"; exit 1; fi; echo "rejected an empty path"
	$(PYTHON) scripts/pnr_summary.py tests/cases/flow_good/pnr_routed.log > /dev/null
	$(PYTHON) scripts/midhaul_fixed_path.py tests/cases/fixed_path_good/run.log > /dev/null
	@for bad in tests/cases/fixed_path_bad/*.log; do \
	  if $(PYTHON) scripts/midhaul_fixed_path.py $$bad >/dev/null 2>&1; then echo "fixed path check passed bad case $$bad"; exit 1; fi; \
	  echo "rejected $$bad"; \
	done
	@for bad in tests/cases/flow_bad/pack_*.log; do \
	  if $(PYTHON) scripts/check_pack.py $$bad >/dev/null 2>&1; then echo "pack check passed bad case $$bad"; exit 1; fi; \
	  echo "rejected $$bad"; \
	done
	$(PYTHON) scripts/check_usb_io.py tests/cases/flow_good/usb_io_packed.json > /dev/null
	@for bad in tests/cases/flow_bad/usb_io_*.json; do \
	  if $(PYTHON) scripts/check_usb_io.py $$bad >/dev/null 2>&1; then echo "USB I/O check passed bad case $$bad"; exit 1; fi; \
	  echo "rejected $$bad"; \
	done
	@for bad in tests/cases/flow_bad/pnr_*.log; do \
	  if $(PYTHON) scripts/pnr_summary.py $$bad >/dev/null 2>&1; then echo "pnr summary passed bad case $$bad"; exit 1; fi; \
	  echo "rejected $$bad"; \
	done
	@if $(PYTHON) scripts/stage.py flow-check-missing --stamps $(BUILD)/stamps --inputs tests/cases/flow_bad/absent.v -- true >/dev/null 2>&1; then \
	  echo "stage passed a missing input"; exit 1; fi; echo "rejected a stage with a missing input"
	$(PYTHON) scripts/unit_utilization.py tests/cases/utilization/routed.json --log tests/cases/utilization/good.log > /dev/null
	@for bad in tests/cases/utilization/bad_*.log; do \
	  if $(PYTHON) scripts/unit_utilization.py tests/cases/utilization/routed.json --log $$bad >/dev/null 2>&1; then \
	    echo "unit utilization passed bad case $$bad"; exit 1; fi; \
	  echo "rejected $$bad"; \
	done
