# UPLOAD ENGINE, BRIDGE INTERFACE AND REGISTER FILE
BRIDGE_BUILD := $(BUILD)/bridge
BRIDGE_RTL := rtl/clocking/reset_sync.sv rtl/clocking/reset_copy.sv rtl/clocking/bit_sync.sv rtl/lib/sync_2ff.sv rtl/bridge/crc32_word.sv rtl/bridge/bridge_fifo.sv \
              rtl/bridge/test_burst_crossing.sv rtl/bridge/clock_probe_divider.sv \
              rtl/bridge/upload_engine.sv rtl/bridge/bridge_interface.sv \
              rtl/bridge/command_parser.sv rtl/reg/register_file.sv rtl/bridge/upload_unit.sv
BRIDGE_TB := tb/unit/bridge_io_cells.sv rtl/io/bridge_io.sv tb/models/usb_bridge.sv \
             tb/unit/bridge_tb.sv tb/unit/bridge_tb.cpp
BRIDGE_SEED ?= 1

.PHONY: lint-bridge unit-bridge unit-bridge-plant ooc-bridge
LINT_TARGETS += lint-bridge
TEST_TARGETS += unit-bridge
FULL_TARGETS += unit-bridge-plant ooc-bridge

lint-bridge:
	verilator --lint-only -Wall -Wno-PINCONNECTEMPTY --top-module upload_unit $(BRIDGE_RTL)

BRIDGE_VERILATOR := verilator --binary --timing --assert --timescale 1ns/1ps -Wno-fatal -O2 -DUSB_BRIDGE_DPI \
  --build-jobs 3 --top-module bridge_tb -o bridge_tb -LDFLAGS -lz

$(BRIDGE_BUILD)/unit/bridge_tb: $(BRIDGE_RTL) $(BRIDGE_TB)
	@mkdir -p $(@D)
	$(BRIDGE_VERILATOR) -Mdir $(@D) $(BRIDGE_RTL) $(BRIDGE_TB)

unit-bridge: $(BRIDGE_BUILD)/unit/bridge_tb
	timeout 60 $< +verilator+seed+$(BRIDGE_SEED) +usb_bridge_upstream=$(BRIDGE_BUILD)/unit/upstream.bin

# Every row of the plant table changes one line in a copy of the bridge RTL or
# testbench, and the testbench must fail on each copy
BRIDGE_PLANTS := tests/cases/bridge/plants.tsv

unit-bridge-plant: $(BRIDGE_PLANTS) $(BRIDGE_RTL) $(BRIDGE_TB)
	@status=0; while IFS=$$'\t' read -r name file pattern replacement; do \
	  dir=$(BRIDGE_BUILD)/plant/$$name; rm -rf $$dir; mkdir -p $$dir/src; \
	  cp --parents $(BRIDGE_RTL) $(BRIDGE_TB) $$dir/src/; \
	  if ! PATTERN="$$pattern" REPLACEMENT="$$replacement" perl -0777 -pi -e \
	    '$$n += s/\Q$$ENV{PATTERN}\E/$$ENV{REPLACEMENT}/g; END { $$? = ($$n == 1 ? 0 : 1) }' $$dir/src/$$file; then \
	    echo "unit-bridge-plant: $$name does not match exactly one place in $$file"; status=1; continue; fi; \
	  if ! (cd $$dir/src && $(BRIDGE_VERILATOR) -Mdir ../obj $(BRIDGE_RTL) $(BRIDGE_TB)) > $$dir/build.log 2>&1; then \
	    echo "unit-bridge-plant: $$name does not build"; status=1; continue; fi; \
	  if timeout 120 $$dir/obj/bridge_tb +verilator+seed+$(BRIDGE_SEED) > $$dir/run.log 2>&1 && \
	     grep -q "^bridge_tb: PASS" $$dir/run.log; then \
	    echo "unit-bridge-plant: $$name passed"; status=1; \
	  else \
	    echo "unit-bridge-plant: $$name caught, $$(grep -m 1 -E 'ERROR|%Error|%Fatal' $$dir/run.log)"; fi; \
	done < $(BRIDGE_PLANTS); exit $$status

# Bridge domain a third above 100 MHz, reg domain a third above 50 MHz, event
# FIFO write side at the core target. Fabric flops stand in for the pin
# registers, so the paths into them are timed.
ooc-bridge: flow/ooc/ooc.sh flow/ooc/ooc_report.py flow/ooc/bridge_pin_unit.sv $(BRIDGE_RTL)
	flow/ooc/ooc.sh -t bridge_pin_unit -c bridge_pll_clk=133.33 -c reg_clk=67 -c core_clk=133 \
	  -s "$(OOC_SEEDS)" -p $(OOC_PLACER) -o $(BRIDGE_BUILD)/ooc $(BRIDGE_RTL) flow/ooc/bridge_pin_unit.sv
