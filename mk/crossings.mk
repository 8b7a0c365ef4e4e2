# CLOCK CROSSINGS
# Every routed path between two clocks of a seed, checked against its synchronizer's bound. The table of the
# released seed is committed as doc/crossing_table.rst.
.PHONY: crossings crossings-check crossing-table

CROSSING_RUN ?= seed $(SEED)

crossings:
	FAP_CROSSING_OUT=$(BUILD)/pnr/crossings-$(SEED).json nextpnr-ecp5 --85k --package CABGA554 --speed 7 \
	  --json $(BUILD)/pnr/routed-$(SEED).json --lpf constraints/fap_top.lpf --run flow/crossing_paths.py \
	  --log $(BUILD)/pnr/crossings-$(SEED).log > /dev/null
	$(PYTHON) scripts/crossing_report.py $(BUILD)/pnr/crossings-$(SEED).json --run "$(CROSSING_RUN)" \
	  --rst $(BUILD)/pnr/crossings-$(SEED).rst > $(BUILD)/pnr/crossings-$(SEED).txt; \
	  status=$$?; tail -1 $(BUILD)/pnr/crossings-$(SEED).txt; grep '^MISS' $(BUILD)/pnr/crossings-$(SEED).txt; exit $$status

crossing-table: crossings
	cp $(BUILD)/pnr/crossings-$(SEED).rst doc/crossing_table.rst

# The report passes an excerpt of a routed seed and fails each of five planted faults.
crossings-check:
	mkdir -p $(BUILD)/crossings
	$(PYTHON) scripts/crossing_report.py tests/cases/crossings/good.json > $(BUILD)/crossings/good.txt
	! $(PYTHON) scripts/crossing_report.py tests/cases/crossings/bad.json > $(BUILD)/crossings/bad.txt
	test "$$(grep -c '^MISS' $(BUILD)/crossings/bad.txt)" = 5
	echo '[]' > $(BUILD)/crossings/empty.json
	! $(PYTHON) scripts/crossing_report.py $(BUILD)/crossings/empty.json 2> /dev/null
	@echo "crossings check: good excerpt passes, 5 planted faults and an empty list fail"
