HOST_BUILD := build/host
HOST_SEED  ?= 1
HOST_COMMON := rtl/pkg/fap_pkg.sv rtl/common/fap_sync.sv rtl/common/fap_reset_sync.sv rtl/common/fap_counter.sv \
               rtl/common/fap_mem_sdp.sv rtl/common/fap_async_fifo.sv rtl/common/fap_clock_div.sv \
               rtl/common/fap_sum_counter.sv \
               rtl/common/fap_clock_gate.sv
ECP5_CELLS ?= $(shell yosys-config --datdir)/ecp5/cells_bb.v

# Out-of-context targets: module, its file and its clocks in MHz
HOST_TIMED := fap_regs fap_clock_monitor fap_host_bridge fap_mdio fap_trace fap_hyperram
HOST_FILE_fap_regs          := rtl/host/fap_regs.sv
HOST_FILE_fap_clock_monitor := rtl/host/fap_clock_monitor.sv
HOST_FILE_fap_host_bridge   := rtl/host/fap_host_bridge.sv
HOST_FILE_fap_mdio          := rtl/host/fap_mdio.sv
HOST_FILE_fap_trace         := rtl/trace/fap_trace.sv
HOST_FILE_fap_hyperram      := rtl/trace/fap_hyperram.sv
HOST_CLOCKS_fap_regs          := clk:52
HOST_CLOCKS_fap_clock_monitor := clk:52 mon_clk:133
HOST_CLOCKS_fap_host_bridge   := clk:52 usb_clk:80
HOST_CLOCKS_fap_mdio          := clk:52
HOST_CLOCKS_fap_trace         := clk:52 hram_clk:133
HOST_CLOCKS_fap_hyperram      := clk:133

# Primitive wrappers are synthesized only, because their timing is that of the pads and the PLLs. A unit alone has
# no pads, so its I/O registers are timed as slice flops.
HOST_PRIMITIVE := fap_clocks fap_hyperram_io fap_usb_io fap_mdio_io
HOST_FILE_fap_clocks      := rtl/top/fap_clocks.sv
HOST_FILE_fap_hyperram_io := rtl/trace/fap_hyperram_io.sv
HOST_FILE_fap_usb_io      := rtl/host/fap_usb_io.sv
HOST_FILE_fap_mdio_io     := rtl/host/fap_mdio_io.sv

.PHONY: ooc-host
.PRECIOUS: $(HOST_BUILD)/synth/%.json
.SECONDEXPANSION:

ooc-host: $(foreach m,$(HOST_TIMED),$(HOST_BUILD)/ooc/$(m).log) \
          $(foreach m,$(HOST_PRIMITIVE),$(HOST_BUILD)/synth/$(m).json)
	@for m in $(HOST_TIMED) $(HOST_PRIMITIVE); do \
	  printf '%-18s' $$m; \
	  awk '$$2 == "LUT4" {l=$$1} $$2 == "TRELLIS_FF" {f=$$1} $$2 == "DP16KD" {e=$$1} $$2 == "TRELLIS_DPR16X4" {d=$$1} \
	       END {printf " LUT4 %5d  FF %5d  EBR %2d  DPR16X4 %3d", l, f, e, d}' $(HOST_BUILD)/synth/$$m.stat; \
	  if [ -f $(HOST_BUILD)/ooc/$$m.log ]; then \
	    sed -n "s/.*Max frequency for clock *'\([a-z_]*\)': *\([0-9.]*\) MHz.*at \([0-9.]*\) MHz.*/\1 \2 \3/p" \
	      $(HOST_BUILD)/ooc/$$m.log | awk '{f[$$1] = $$2; t[$$1] = $$3} END {for (c in f) printf "  %s %s MHz (target %s)", c, f[c], t[c]}'; \
	  fi; \
	  echo; \
	done | tee $(HOST_BUILD)/ooc/summary.txt

$(HOST_BUILD)/synth/%.json: $$(HOST_FILE_$$*) $(HOST_COMMON)
	mkdir -p $(HOST_BUILD)/synth
	verilator --lint-only -Wall -Wno-ZERODLY --timescale 1ns/1ps flow/lint.vlt -y sim/ecp5 $(HOST_COMMON) $(HOST_FILE_$*) --top-module $*
	yosys -q -l $(HOST_BUILD)/synth/$*.log -p "read_slang -v $(ECP5_CELLS) -v flow/ecp5_io_cells.v $(HOST_COMMON) $(HOST_FILE_$*) --top $*; \
	  synth_ecp5 -nowidelut -top $*; attrmap -remove syn_useioff; write_json $@; tee -q -o $(HOST_BUILD)/synth/$*.stat stat"

# nextpnr fails without --timing-allow-fail when a clock misses its target, which fails the target
$(HOST_BUILD)/ooc/%.log: $(HOST_BUILD)/synth/%.json
	mkdir -p $(HOST_BUILD)/ooc
	for clock in $(HOST_CLOCKS_$*); do echo "ctx.addClock(\"$${clock%%:*}\", $${clock##*:})"; done > $(HOST_BUILD)/ooc/$*.py
	nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context --placer static --seed $(HOST_SEED) \
	  --json $< --pre-pack $(HOST_BUILD)/ooc/$*.py --report $(HOST_BUILD)/ooc/$*.json --log $@.partial > /dev/null
	mv $@.partial $@
