# PAGE STAGER AND FLUSH READER
STAGER_BUILD := $(BUILD)/stager
LIB_RTL := rtl/lib/sync_2ff.sv rtl/lib/gray_counter.sv rtl/lib/gray_to_binary.sv \
           rtl/lib/async_fifo.sv rtl/lib/pulse_sync.sv rtl/lib/handshake_sync.sv
STAGER_RTL := rtl/clocking/reset_sync.sv rtl/lib/sync_2ff.sv rtl/lib/gray_counter.sv \
              rtl/lib/gray_to_binary.sv rtl/lib/async_fifo.sv rtl/core/stager_ram.sv \
              rtl/core/stager_write_queue.sv rtl/core/stager_lane.sv rtl/core/flush_reader.sv \
              rtl/core/page_stager.sv
STAGER_SEED ?= 1

.PHONY: lint-stager unit-stager unit-lib ooc-stager ooc-stager-parts
LINT_TARGETS += lint-stager
TEST_TARGETS += unit-lib unit-stager
FULL_TARGETS += ooc-stager ooc-stager-parts

lint-stager:
	verilator --lint-only -Wall -Wno-PINCONNECTEMPTY --top-module page_stager $(STAGER_RTL)
	for top in async_fifo pulse_sync handshake_sync; do \
	  verilator --lint-only -Wall --top-module $$top $(LIB_RTL) || exit 1; done

$(STAGER_BUILD)/unit/stager_tb: tb/unit/stager_tb.sv $(STAGER_RTL)
	@mkdir -p $(@D)
	verilator --binary --timing --assert -Wno-fatal -O2 --timescale 1ns/1ps \
	  --top-module stager_tb -Mdir $(@D) -o stager_tb $(STAGER_RTL) tb/unit/stager_tb.sv

unit-stager: $(STAGER_BUILD)/unit/stager_tb
	timeout 60 $< +verilator+seed+$(STAGER_SEED)

$(STAGER_BUILD)/lib/lib_tb: tb/unit/lib_tb.sv $(LIB_RTL)
	@mkdir -p $(@D)
	verilator --binary --timing --assert -Wno-fatal -O2 --timescale 1ns/1ps \
	  --top-module lib_tb -Mdir $(@D) -o lib_tb $(LIB_RTL) tb/unit/lib_tb.sv

unit-lib: $(STAGER_BUILD)/lib/lib_tb
	timeout 60 $< +verilator+seed+$(STAGER_SEED)

# Core side against 133 MHz, sram side a third above its 133 MHz. The
# parts are the flush reader and one lane without their block RAMs.
ooc-stager: $(OOC_FLOW) $(STAGER_RTL)
	flow/ooc/ooc.sh -t page_stager -c core_clk=133 -c sram_clk=177 -s "$(OOC_SEEDS)" \
	  -p $(OOC_PLACER) -o $(BUILD)/ooc/stager $(STAGER_RTL)

ooc-stager-parts: $(OOC_FLOW) rtl/core/flush_reader.sv rtl/core/stager_lane.sv rtl/core/stager_write_queue.sv
	flow/ooc/ooc.sh -t flush_reader -c sram_clk=177 -s "$(OOC_SEEDS)" -p $(OOC_PLACER) \
	  -o $(BUILD)/ooc/stager-reader rtl/core/flush_reader.sv
	flow/ooc/ooc.sh -t stager_lane -c core_clk=133 -s "$(OOC_SEEDS)" -p $(OOC_PLACER) \
	  -o $(BUILD)/ooc/stager-lane rtl/core/stager_write_queue.sv rtl/core/stager_lane.sv
