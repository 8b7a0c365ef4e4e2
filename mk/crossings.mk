# CLOCK CROSSINGS
# Every routed path between two clocks of a seed, checked against its synchronizer's bound. The table of the
# released seed is committed as doc/crossing_table.rst.
.PHONY: crossings crossings-check crossing-table crossing-excerpt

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

# The good case of the check is the latest record of every row of a seed, written here.
crossing-excerpt: crossings
	$(PYTHON) scripts/crossing_report.py $(BUILD)/pnr/crossings-$(SEED).json --excerpt tests/cases/crossings/good.json \
	  > /dev/null

# The report passes its excerpt and fails each of seven planted faults. The committed excerpt is of routed seed 4
# of release 3.3. The case design is synthesized, packed and searched for
# crossings like the whole device, and only its level taken into the core without a synchronizer may fail.
CROSSING_CASE := rtl/common/fap_sync.sv rtl/common/fap_reset_sync.sv rtl/common/fap_async_fifo.sv \
  rtl/trunk/fap_lvds_reg_cross.sv tests/cases/crossings/crossing_case.sv

crossings-check:
	mkdir -p $(BUILD)/crossings
	$(PYTHON) scripts/crossing_report.py tests/cases/crossings/good.json > $(BUILD)/crossings/good.txt
	! $(PYTHON) scripts/crossing_report.py tests/cases/crossings/bad.json > $(BUILD)/crossings/bad.txt
	test "$$(grep -c '^MISS' $(BUILD)/crossings/bad.txt)" = 7
	grep -q '^MISS payload u_lvds_rx.link_up_q_TRELLIS_FF_Q takes .* with nothing to hold it still' \
	  $(BUILD)/crossings/bad.txt
	echo '[]' > $(BUILD)/crossings/empty.json
	! $(PYTHON) scripts/crossing_report.py $(BUILD)/crossings/empty.json 2> /dev/null
	yosys -q -l $(BUILD)/crossings/case_synth.log \
	  -p "read_slang $(CROSSING_CASE) --top crossing_case; synth_ecp5 -top crossing_case -json $(BUILD)/crossings/case.json"
	nextpnr-ecp5 --85k --package CABGA554 --speed 7 --json $(BUILD)/crossings/case.json --pack-only \
	  --write $(BUILD)/crossings/case_packed.json --log $(BUILD)/crossings/case_pack.log > /dev/null
	FAP_CROSSING_OUT=$(BUILD)/crossings/case_paths.json nextpnr-ecp5 --85k --package CABGA554 --speed 7 \
	  --json $(BUILD)/crossings/case_packed.json --run flow/crossing_paths.py --log $(BUILD)/crossings/case_paths.log \
	  > /dev/null
	! $(PYTHON) scripts/crossing_report.py $(BUILD)/crossings/case_paths.json > $(BUILD)/crossings/case.txt
	test "$$(grep -c '^MISS' $(BUILD)/crossings/case.txt)" = 1
	grep -q '^MISS payload link_up_q_TRELLIS_FF_Q takes up_TRELLIS_FF_Q from posedge trunk_rx_clk' \
	  $(BUILD)/crossings/case.txt
	test "$$(grep -c ' payload .* u_fifo.memory$$' $(BUILD)/crossings/case.txt)" = 1
	test "$$(grep -c ' payload .* u_cross.held_addr$$' $(BUILD)/crossings/case.txt)" = 1
	@echo "crossings check: good excerpt passes, 7 planted faults and an empty list fail," \
	  "the case design fails on its unsynchronized level alone"
