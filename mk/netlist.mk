# NETLIST SMOKE TEST
# The whole-design netlist of full-synth in place of the board top's RTL, in the top-level testbench.
NETLIST_BUILD := $(BUILD)/netlist
NETLIST_JSON := $(FULL_DIR)/wicket_tu.json
NETLIST_JOBS ?= 3
NETLIST_CELLS = $(shell yosys-config --datdir)/lattice

# Synthesised cells take yosys's models, the primitives that the RTL instantiates
# take the testbench's, and DP16KD takes the testbench's (yosys's is an empty blackbox).
NETLIST_BLOCK_RAM ?= tb/models/ecp5/block_ram.sv
NETLIST_MODELS := tb/models/ecp5/ecp5_board.sv tb/models/ecp5/io_registers.sv tb/models/ecp5/clocking.sv \
                  tb/models/ecp5/input_gearing.sv $(NETLIST_BLOCK_RAM) tb/netlist/pad_registers.sv \
                  tb/models/emulator.sv tb/models/zbt_sram.sv tb/models/usb_bridge.sv
NETLIST_TESTBENCH ?= tb/top/tb_top.sv
NETLIST_BENCH := tb/netlist/probes.svh $(NETLIST_TESTBENCH) tb/top/tb_host.cpp
# Scenarios of the netlist build, included by the testbench
NETLIST_SCENARIOS := tb/netlist/source_registers.svh
NETLIST_VERILATOR := verilator --binary --timing --assert -j $(NETLIST_JOBS) +incdir+tb/top +incdir+tb/netlist -Wno-fatal -Wno-lint -Wno-style \
                     -Wno-ZERODLY -Wno-SPECIFYIGN -Werror-MODDUP --timescale 1ps/1ps \
                     -CFLAGS "-std=c++17 -O1 -I$(abspath model/include)"
NETLIST_RUN := python3 tb/top/run_tests.py --jobs $(NETLIST_JOBS)

.PHONY: tb-top-netlist tb-top-netlist-plant
FULL_TARGETS += tb-top-netlist tb-top-netlist-plant

# The netlist as Verilog, never kept in the repository
NETLIST_PREPARE := tb/netlist/prepare.tcl tb/netlist/block_ram_check.py

$(NETLIST_BUILD)/clean/wicket_tu.v: $(NETLIST_JSON) $(NETLIST_PREPARE)
	@mkdir -p $(@D)
	python3 tb/netlist/block_ram_check.py $< $(@D)/block_rams.md
	NETLIST_JSON=$< NETLIST_VERILOG=$@ yosys -q -l $(@D)/prepare.log -c tb/netlist/prepare.tcl

# One LUT of the first coder lane inverted
$(NETLIST_BUILD)/plant/wicket_tu.json: $(NETLIST_JSON) tb/netlist/plant_lut.py
	@mkdir -p $(@D)
	python3 tb/netlist/plant_lut.py $< $@

$(NETLIST_BUILD)/plant/wicket_tu.v: $(NETLIST_BUILD)/plant/wicket_tu.json $(NETLIST_PREPARE)
	python3 tb/netlist/block_ram_check.py $< $(@D)/block_rams.md
	NETLIST_JSON=$< NETLIST_VERILOG=$@ yosys -q -l $(@D)/prepare.log -c tb/netlist/prepare.tcl

$(NETLIST_BUILD)/%/tb_top: $(NETLIST_BUILD)/%/wicket_tu.v $(NETLIST_MODELS) $(NETLIST_BENCH) $(NETLIST_SCENARIOS) $(wildcard tb/top/*.svh) $(MODEL_LIB)
	$(NETLIST_VERILATOR) -O2 -DUSB_BRIDGE_DPI -DTB_NETLIST -DNO_INCLUDES +incdir+$(NETLIST_CELLS) --top-module tb_top \
	  -Mdir $(@D)/obj -o ../tb_top $(NETLIST_MODELS) $(NETLIST_CELLS)/common_sim.vh $(NETLIST_CELLS)/ccu2c_sim.vh \
	  $< $(NETLIST_BENCH) $(abspath $(MODEL_LIB)) > $(@D)/verilator.log 2>&1 || { tail -20 $(@D)/verilator.log; exit 1; }

tb-top-netlist: $(NETLIST_BUILD)/clean/tb_top
	$(NETLIST_RUN) --binary $< --list tests/cases/netlist/smoke.txt --list tests/cases/top/netlist.txt \
	  --out $(NETLIST_BUILD)/clean/runs --timeout 14400

# The planted netlist must fail the sparse run in the checker, not by a crash or a time-out
tb-top-netlist-plant: $(NETLIST_BUILD)/plant/tb_top
	! $(NETLIST_RUN) --binary $< --list tests/cases/netlist/smoke.txt --only sparse --out $(NETLIST_BUILD)/plant/runs \
	  --timeout 14400
	grep -q "^sparse .*FAIL .*ERROR" $(NETLIST_BUILD)/plant/runs/summary.txt
	@echo "tb-top-netlist-plant: the planted netlist fails the sparse run"
