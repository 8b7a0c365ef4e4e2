# The host bridge routed alone (mk/ooc_host.mk, read after this file) gives the USB half-clock path.
HOST_BUILD     ?= build/host
# The released seed of make full when it has left one, otherwise SEED.
IO_TIMING_SEED ?= $(or $(shell cat $(BUILD)/pnr/release-seed 2>/dev/null),$(SEED))
IO_TIMING_LOG  ?= $(BUILD)/pnr/nextpnr-$(IO_TIMING_SEED).log
IO_TIMING_BAD  := tests/cases/io_timing_bad
IO_TIMING_GOOD := tests/cases/io_timing_good
IO_TIMING_RGMII := tests/cases/io_timing_rgmii
IO_TIMING_OUT  := $(BUILD)/io_timing
IO_PROBE       := tests/cases/io_probe

.PHONY: io-timing io-timing-check io-probe

# A PCLK clock with I/O cells and slice flops, routed alone, gives the pad and clock arcs that nextpnr models.
io-probe:
	mkdir -p $(IO_TIMING_OUT)
	yosys -q -p "read_verilog -sv $(IO_PROBE)/probe.v; synth_ecp5 -top probe -json $(IO_TIMING_OUT)/probe.json"
	nextpnr-ecp5 --85k --package CABGA554 --speed 7 --json $(IO_TIMING_OUT)/probe.json --lpf $(IO_PROBE)/probe.lpf \
	  --post-route $(IO_PROBE)/sinks.py --log $(IO_TIMING_OUT)/probe.log > $(IO_TIMING_OUT)/probe.txt 2>&1 || \
	  { tail -20 $(IO_TIMING_OUT)/probe.txt; exit 1; }
	grep "^PROBE" $(IO_TIMING_OUT)/probe.txt

# Database figures and the margins of every interface; needs a routed log (make pnr). It fails while a window of
# the design as built does not close.
io-timing: io-probe $(HOST_BUILD)/ooc/fap_host_bridge.log
	$(PYTHON) scripts/io_timing.py --strict --log $(IO_TIMING_LOG) --probe $(IO_TIMING_OUT)/probe.txt \
	  --host-ooc $(HOST_BUILD)/ooc/fap_host_bridge.log > $(IO_TIMING_OUT)/margins.txt; \
	  status=$$?; cat $(IO_TIMING_OUT)/margins.txt; exit $$status

# The database with a good log, probe and bridge log, which must pass in strict mode now that every window of the
# design as built closes, then every bad database, log, probe and bridge log, each of which must fail with its
# expected message. A probe with 0.25 ns more on the data path must move the RGMII receive window as built off the
# assumed insertion range, and the HyperRAM calibration without its second sweep must leave 19 of 200 read round
# trips without a window.
IO_TIMING_INPUTS := --log $(IO_TIMING_GOOD)/routed.log --probe $(IO_TIMING_GOOD)/probe.txt \
                    --host-ooc $(IO_TIMING_GOOD)/host_bridge_ooc.log

io-timing-check:
	mkdir -p $(IO_TIMING_OUT)
	$(PYTHON) scripts/io_timing.py $(IO_TIMING_INPUTS) > $(IO_TIMING_OUT)/check.txt
	! $(PYTHON) scripts/io_timing.py --log $(IO_TIMING_GOOD)/routed.log > /dev/null
	! $(PYTHON) scripts/io_timing.py --log $(IO_TIMING_GOOD)/routed.log --probe $(IO_TIMING_GOOD)/probe.txt > /dev/null
	$(PYTHON) scripts/io_timing.py --strict $(IO_TIMING_INPUTS) > /dev/null
	! $(PYTHON) scripts/io_timing.py --cells $(IO_TIMING_OUT)/no_such_file.json > /dev/null
	grep -q "DELAYF 13 taps .* closes for insertion .*, as built$$" $(IO_TIMING_OUT)/check.txt
	$(PYTHON) scripts/io_timing.py --log $(IO_TIMING_GOOD)/routed.log --probe $(IO_TIMING_RGMII)/probe_late_data.txt \
	  --host-ooc $(IO_TIMING_GOOD)/host_bridge_ooc.log > $(IO_TIMING_OUT)/rgmii_late.txt
	grep -q "DELAYF 13 taps .*NOT OVER THE ASSUMED RANGE" $(IO_TIMING_OUT)/rgmii_late.txt
	@echo "rejected $(IO_TIMING_RGMII)/probe_late_data.txt: RGMII receive window not over the assumed insertion"
	grep -q "^  0 of 200 round-trip positions left without a window of 16 taps" $(IO_TIMING_OUT)/check.txt
	! $(PYTHON) scripts/io_timing.py --strict --hram-shift 0 $(IO_TIMING_INPUTS) > $(IO_TIMING_OUT)/hram_one_sweep.txt
	grep -q "^  19 of 200 round-trip positions left without a window of 16 taps" $(IO_TIMING_OUT)/hram_one_sweep.txt
	@echo "rejected the first HyperRAM calibration sweep alone: 19 of 200 round-trip positions without a window"
	@for case in $(IO_TIMING_BAD)/*.json $(IO_TIMING_BAD)/*.log $(IO_TIMING_BAD)/*.txt $(IO_TIMING_BAD)/*.ooc; do \
	  expect=$$(cat $${case%.*}.expect); \
	  case $$case in \
	    *.json) option="--cells $$case" ;; \
	    *.log)  option="--log $$case --probe $(IO_TIMING_GOOD)/probe.txt --host-ooc $(IO_TIMING_GOOD)/host_bridge_ooc.log" ;; \
	    *.ooc)  option="--log $(IO_TIMING_GOOD)/routed.log --probe $(IO_TIMING_GOOD)/probe.txt --host-ooc $$case" ;; \
	    *)      option="--log $(IO_TIMING_GOOD)/routed.log --probe $$case --host-ooc $(IO_TIMING_GOOD)/host_bridge_ooc.log" ;; \
	  esac; \
	  if $(PYTHON) scripts/io_timing.py $$option > $(IO_TIMING_OUT)/bad_case.txt; then \
	    cat $(IO_TIMING_OUT)/bad_case.txt; echo "FAIL $$case passed the I/O timing check"; exit 1; fi; \
	  if ! grep -qF "$$expect" $(IO_TIMING_OUT)/bad_case.txt; then \
	    cat $(IO_TIMING_OUT)/bad_case.txt; echo "FAIL $$case did not report '$$expect'"; exit 1; fi; \
	  echo "rejected $$case: $$expect"; \
	done
