# HOLD CHECK CASES
# Each design is placed and routed alone and must be flagged by the hold check of nextpnr and by the summary.
# launch_late runs in CI. capture_late, the real violation, is not flagged by nextpnr-ecp5 0.11, which applies the
# delay between two related clocks with the sign reversed, so its target fails and stays listed as a miss.
HOLD_CASES := tests/cases/hold

.PHONY: hold-case-launch hold-case-capture

hold-case-launch: CASE := launch
hold-case-capture: CASE := capture

hold-case-launch hold-case-capture:
	mkdir -p $(BUILD)/hold
	yosys -q -l $(BUILD)/hold/$(CASE)_late_synth.log -p "read_verilog $(HOLD_CASES)/$(CASE)_late.v; synth_ecp5 -top $(CASE)_late -json $(BUILD)/hold/$(CASE)_late.json"
	if nextpnr-ecp5 --85k --package CABGA554 --speed 7 --json $(BUILD)/hold/$(CASE)_late.json --lpf $(HOLD_CASES)/hold.lpf \
	  --log $(BUILD)/hold/$(CASE)_late.log > /dev/null 2>&1; then echo "nextpnr accepted $(CASE)_late"; exit 1; fi
	if $(PYTHON) scripts/pnr_summary.py $(BUILD)/hold/$(CASE)_late.log > $(BUILD)/hold/$(CASE)_late.txt 2>&1; then \
	  echo "pnr summary passed $(CASE)_late"; exit 1; fi
	grep -x "hold: 1 violations in the routed timing analysis" $(BUILD)/hold/$(CASE)_late.txt
