.PHONY: netlist netlist-bram netlist-smoke netlist-smoke-planted four-state four-state-planted four-state-logs

# NETLIST SMOKE TEST
# The synthesized netlist of both boards in the two-board testbench, pin level only, on the short case.
NETSIM        := $(BUILD)/netsim
NETSIM_JOBS   ?= 2
NETSIM_CASE   ?= short

$(NETSIM)/fap_top_netlist.v: $(BUILD)/synth/$(TOP).json
	mkdir -p $(NETSIM)
	yosys -q -l $(NETSIM)/netlist.log -p "read_json $<; write_verilog -noattr $@"

netlist: $(NETSIM)/fap_top_netlist.v

netlist-smoke: $(NETSIM)/fap_top_netlist.v netlist-bram
	FAP_TB_BUILD=$(abspath $(NETSIM))/tb $(PYTHON) scripts/netsim.py build $< --obj $(NETSIM)/tb/obj --jobs $(NETSIM_JOBS)
	FAP_TB_BUILD=$(abspath $(NETSIM))/tb $(PYTHON) scripts/netsim.py run $(NETSIM_CASE) --binary $(NETSIM)/tb/obj/fap_tb

# The planted netlist inverts the LUT in front of one transmit data flop of RGMII port 2, so every frame
# that leaves port 2 of either board is damaged on its pins. The target passes only if the smoke test fails.
# The flop is named by its output, because synthesis renames the net in front of it.
NETSIM_PLANT_FLOP ?= \g_rgmii[2].u_io.txd_rise [2]

netlist-smoke-planted: $(NETSIM)/fap_top_netlist.v
	mkdir -p $(NETSIM)/planted
	$(PYTHON) scripts/netsim.py plant $< --flop '$(NETSIM_PLANT_FLOP)' --output $(NETSIM)/planted/fap_top_netlist.v
	FAP_TB_BUILD=$(abspath $(NETSIM))/planted/tb $(PYTHON) scripts/netsim.py build $(NETSIM)/planted/fap_top_netlist.v \
	  --obj $(NETSIM)/planted/tb/obj --jobs $(NETSIM_JOBS)
	@if FAP_TB_BUILD=$(abspath $(NETSIM))/planted/tb $(PYTHON) scripts/netsim.py run $(NETSIM_CASE) \
	  --binary $(NETSIM)/planted/tb/obj/fap_tb; then \
	  echo "netlist smoke test passed a planted netlist"; exit 1; fi; echo "planted netlist rejected"

# FOUR-STATE RUN
# The RTL goes through read_slang and proc only, so a flop without a reset still starts as X under Icarus.
FOURSTATE         := $(BUILD)/fourstate
FOURSTATE_RUN_NS  ?= 5000
FOURSTATE_LIMIT_NS ?= 100000

define fourstate_run
	mkdir -p $(1)
	yosys -q -l $(1)/convert.log -p "read_slang -v $(ECP5_CELLS) -v flow/ecp5_io_cells.v $(2) --top $(TOP); \
	  hierarchy -check -top $(TOP); proc; bwmuxmap; write_verilog -noattr $(1)/fap_top_rtl.v"
	iverilog -g2012 -o $(1)/fourstate.vvp -s fap_tb_fourstate -y sim/ecp5 -Y .v tb/fap_tb_fourstate.v \
	  $(1)/fap_top_rtl.v > $(1)/compile.log 2>&1 || { tail -20 $(1)/compile.log; exit 1; }
	rm -f $(1)/fourstate.log
	vvp -n $(1)/fourstate.vvp +log=$(1)/fourstate.log +run_after_ns=$(FOURSTATE_RUN_NS) \
	  +limit_ns=$(FOURSTATE_LIMIT_NS) > $(1)/vvp.log 2>&1
endef

four-state: four-state-logs
	$(call fourstate_run,$(FOURSTATE)/good,$(RTL_FILES))
	$(PYTHON) scripts/check_fourstate.py $(FOURSTATE)/good/fourstate.log

# The planted copy of the MDIO master has the reset of mdio_oe removed, so the pad enable and the pin stay
# unknown until the first management frame. The check must fail on exactly those two and pass every other.
FOURSTATE_PLANT_FILE := rtl/host/fap_mdio.sv
FOURSTATE_PLANT_LINE := mdio_oe      <= 1'b0;

four-state-planted:
	mkdir -p $(FOURSTATE)/planted
	$(PYTHON) scripts/check_fourstate.py --plant $(FOURSTATE_PLANT_FILE) --remove "$(FOURSTATE_PLANT_LINE)" \
	  --output $(FOURSTATE)/planted/fap_mdio.sv
	$(call fourstate_run,$(FOURSTATE)/planted,$(filter-out $(FOURSTATE_PLANT_FILE),$(RTL_FILES)) $(FOURSTATE)/planted/fap_mdio.sv)
	$(PYTHON) scripts/check_fourstate.py $(FOURSTATE)/planted/fourstate.log --expect-unknown mdio_oe mdio

# The check must pass its example log and reject a missing log and every bad case, each of which is the example
# with one sed edit.
four-state-logs:
	mkdir -p $(FOURSTATE)/logs
	$(PYTHON) scripts/check_fourstate.py --example > $(FOURSTATE)/logs/example.log
	$(PYTHON) scripts/check_fourstate.py $(FOURSTATE)/logs/example.log > /dev/null
	@if $(PYTHON) scripts/check_fourstate.py $(FOURSTATE)/logs/absent.log > /dev/null 2>&1; then \
	  echo "four-state check passed a missing log"; exit 1; fi; echo "rejected a missing log"
	@for edit in tests/cases/fourstate/bad_*.sed; do \
	  sed -f $$edit $(FOURSTATE)/logs/example.log > $(FOURSTATE)/logs/bad.log || exit 1; \
	  if $(PYTHON) scripts/check_fourstate.py $(FOURSTATE)/logs/bad.log > /dev/null 2>&1; then \
	    echo "four-state check passed $$edit"; exit 1; fi; \
	  echo "rejected $$edit"; \
	done

# BLOCK RAM MODEL
# The DP16KD model against the RTL of each block RAM shape that synthesis gives the design. The bench prints PASS
# or FAIL.
netlist-bram:
	mkdir -p $(NETSIM)/bram
	yosys -q -l $(NETSIM)/bram/synth.log -p "read_slang tests/cases/netsim/bram_modes.sv --top bram_modes; \
	  synth_ecp5 -nowidelut -top bram_modes; rename bram_modes bram_modes_netlist; \
	  write_verilog -noattr $(NETSIM)/bram/bram_modes_netlist.v"
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-MODDUP -Wno-SPECIFYIGN -j 2 \
	  --Mdir $(NETSIM)/bram/obj -o fap_bram_model_tb --top-module fap_bram_model_tb \
	  -I$(shell yosys-config --datdir)/ecp5 sim/ecp5/DP16KD.v tests/cases/netsim/bram_modes.sv \
	  $(NETSIM)/bram/bram_modes_netlist.v -v $(shell yosys-config --datdir)/ecp5/cells_sim.v \
	  tests/unit/fap_bram_model_tb.sv > $(NETSIM)/bram/build.log 2>&1 || { tail -20 $(NETSIM)/bram/build.log; exit 1; }
	$(NETSIM)/bram/obj/fap_bram_model_tb > $(NETSIM)/bram/run.log 2>&1; tail -12 $(NETSIM)/bram/run.log
	grep -qx PASS $(NETSIM)/bram/run.log
