IO_TIMING_LOG ?= $(BUILD)/pnr/nextpnr-$(SEED).log
IO_TIMING_BAD := tests/cases/io_timing_bad
IO_TIMING_OUT := $(BUILD)/io_timing

.PHONY: io-timing io-timing-check

# Database figures and the margins of every interface; needs a routed log (make pnr).
io-timing:
	mkdir -p $(IO_TIMING_OUT)
	$(PYTHON) scripts/io_timing.py --log $(IO_TIMING_LOG) > $(IO_TIMING_OUT)/margins.txt; \
	  status=$$?; cat $(IO_TIMING_OUT)/margins.txt; exit $$status

# Database figures alone, then every bad database and log, each of which must fail with its expected message.
io-timing-check:
	mkdir -p $(IO_TIMING_OUT)
	$(PYTHON) scripts/io_timing.py > $(IO_TIMING_OUT)/cells.txt
	! $(PYTHON) scripts/io_timing.py --cells $(IO_TIMING_OUT)/no_such_file.json > /dev/null
	@for case in $(IO_TIMING_BAD)/*.json $(IO_TIMING_BAD)/*.log; do \
	  expect=$$(cat $${case%.*}.expect); \
	  case $$case in *.json) option=--cells ;; *) option=--log ;; esac; \
	  if $(PYTHON) scripts/io_timing.py $$option $$case > $(IO_TIMING_OUT)/bad_case.txt; then \
	    cat $(IO_TIMING_OUT)/bad_case.txt; echo "FAIL $$case passed the I/O timing check"; exit 1; fi; \
	  if ! grep -qF "$$expect" $(IO_TIMING_OUT)/bad_case.txt; then \
	    cat $(IO_TIMING_OUT)/bad_case.txt; echo "FAIL $$case did not report '$$expect'"; exit 1; fi; \
	  echo "rejected $$case: $$expect"; \
	done
