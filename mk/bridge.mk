# UPLOAD ENGINE, BRIDGE INTERFACE AND REGISTER FILE
BRIDGE_BUILD := $(BUILD)/bridge
BRIDGE_RTL := rtl/clocking/reset_sync.sv rtl/bridge/crc32_word.sv rtl/bridge/bridge_fifo.sv \
              rtl/bridge/upload_engine.sv rtl/bridge/bridge_interface.sv \
              rtl/bridge/command_parser.sv rtl/reg/register_file.sv rtl/bridge/upload_unit.sv
BRIDGE_TB := tb/unit/bridge_io_cells.sv rtl/io/bridge_io.sv tb/models/usb_bridge.sv \
             tb/unit/bridge_tb.sv tb/unit/bridge_tb.cpp
BRIDGE_SEED ?= 1

.PHONY: lint-bridge unit-bridge ooc-bridge
LINT_TARGETS += lint-bridge
TEST_TARGETS += unit-bridge
FULL_TARGETS += ooc-bridge

lint-bridge:
	verilator --lint-only -Wall -Wno-PINCONNECTEMPTY --top-module upload_unit $(BRIDGE_RTL)

$(BRIDGE_BUILD)/unit/bridge_tb: $(BRIDGE_RTL) $(BRIDGE_TB)
	@mkdir -p $(@D)
	verilator --binary --timing --assert --timescale 1ns/1ps -Wno-fatal -O2 -DUSB_BRIDGE_DPI \
	  --build-jobs 3 --top-module bridge_tb -Mdir $(@D) -o bridge_tb -LDFLAGS -lz $(BRIDGE_RTL) $(BRIDGE_TB)

unit-bridge: $(BRIDGE_BUILD)/unit/bridge_tb
	timeout 60 $< +verilator+seed+$(BRIDGE_SEED) +usb_bridge_upstream=$(BRIDGE_BUILD)/unit/upstream.bin

# Bridge domain a third above 100 MHz, reg domain a third above 50 MHz, event
# FIFO write side at the core target
ooc-bridge: flow/ooc/ooc.sh flow/ooc/ooc_report.py $(BRIDGE_RTL)
	flow/ooc/ooc.sh -t upload_unit -c bridge_clk=133 -c reg_clk=67 -c core_clk=133 \
	  -s "$(OOC_SEEDS)" -p $(OOC_PLACER) -o $(BRIDGE_BUILD)/ooc $(BRIDGE_RTL)
