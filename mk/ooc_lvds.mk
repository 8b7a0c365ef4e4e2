# Out-of-context lint, synthesis and timing of the trunk LVDS bridges.

LVDS_BUILD   := build/lvds
LVDS_COMMON  := rtl/pkg/fap_pkg.sv rtl/pkg/fap_ecc_pkg.sv rtl/common/fap_sync.sv \
                rtl/common/fap_reset_sync.sv rtl/common/fap_async_fifo.sv rtl/common/fap_counter.sv
LVDS_RTL     := rtl/trunk/fap_lvds_pkg.sv rtl/trunk/fap_lvds_period.sv \
                rtl/trunk/fap_lvds_reg_cross.sv rtl/trunk/fap_lvds_rx_lane.sv \
                rtl/trunk/fap_lvds_rx_train.sv rtl/trunk/fap_lvds_rx.sv rtl/trunk/fap_lvds_tx.sv
LVDS_MODULES := fap_lvds_tx fap_lvds_rx

# Required per-clock frequencies in MHz: the link clock is 85.714 MHz with margin, the core
# clock 39.0625 MHz with margin.
LVDS_FMAX    := link_clk=114 core_clk=52

.PHONY: ooc-lvds
ooc-lvds: $(LVDS_MODULES:%=$(LVDS_BUILD)/%.timing)

.PRECIOUS: $(LVDS_BUILD)/%.lint $(LVDS_BUILD)/%.json $(LVDS_BUILD)/%.report.json

$(LVDS_BUILD)/%.lint: $(LVDS_COMMON) $(LVDS_RTL) flow/lint.vlt
	mkdir -p $(LVDS_BUILD)
	verilator --lint-only -Wall flow/lint.vlt $(LVDS_COMMON) $(LVDS_RTL) --top-module $*
	touch $@

# fap_async_fifo reads rd_gray before its declaration, which slang only accepts with
# --allow-use-before-declare.
$(LVDS_BUILD)/%.json: $(LVDS_BUILD)/%.lint
	yosys -q -l $(LVDS_BUILD)/$*.yosys.log \
	  -p "read_slang --allow-use-before-declare $(LVDS_COMMON) $(LVDS_RTL) --top $*" \
	  -p "synth_ecp5 -nowidelut -top $* -json $@" \
	  -p "tee -q -o $(LVDS_BUILD)/$*.stat stat"

# Each clock gets its own target, because a single --freq would hold the core clock to the link
# clock's figure and fail it.
$(LVDS_BUILD)/clocks.py: mk/ooc_lvds.mk
	mkdir -p $(@D)
	for clock in $(LVDS_FMAX); do echo "ctx.addClock(\"$${clock%%=*}\", $${clock##*=})"; done > $@

$(LVDS_BUILD)/%.report.json: $(LVDS_BUILD)/%.json $(LVDS_BUILD)/clocks.py
	nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context --placer static \
	  --pre-pack $(LVDS_BUILD)/clocks.py --json $< --report $@ --log $(LVDS_BUILD)/$*.pnr.log

# A clock missing from the report, or a report that cannot be read, fails like a slow clock.
$(LVDS_BUILD)/%.timing: $(LVDS_BUILD)/%.report.json
	python3 -c 'import json, sys; \
	fmax = json.load(open(sys.argv[1]))["fmax"]; \
	need = dict((k, float(v)) for k, v in (a.split("=") for a in sys.argv[2:])); \
	bad = [k for k in need if k not in fmax or fmax[k]["achieved"] < need[k]]; \
	[print("%s %-8s %7.2f MHz, %s %.0f" % (sys.argv[1], k, fmax[k]["achieved"] if k in fmax else 0.0, \
	  "needs" if k in bad else "meets", need[k])) for k in need]; \
	sys.exit(1 if bad else 0)' $< $(LVDS_FMAX) > $@.tmp || { cat $@.tmp; rm -f $@.tmp; exit 1; }
	grep -E "LUT4|TRELLIS_FF|CCU2C|DPR16X4" $(LVDS_BUILD)/$*.stat | awk '{printf " %s %s", $$2, $$1} END {print ""}' >> $@.tmp
	cat $@.tmp
	mv $@.tmp $@
