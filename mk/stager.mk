# PAGE STAGER AND FLUSH READER
STAGER_BUILD := $(BUILD)/stager
LIB_RTL := rtl/lib/sync_2ff.sv rtl/lib/gray_counter.sv rtl/lib/gray_to_binary.sv \
           rtl/lib/async_fifo.sv rtl/lib/pulse_sync.sv rtl/lib/handshake_sync.sv
STAGER_RTL := rtl/clocking/reset_sync.sv rtl/clocking/reset_copy.sv rtl/lib/sync_2ff.sv rtl/lib/gray_counter.sv \
              rtl/lib/gray_to_binary.sv rtl/lib/async_fifo.sv rtl/core/stager_ram.sv \
              rtl/core/stager_write_queue.sv rtl/core/stager_lane.sv rtl/core/flush_reader.sv \
              rtl/core/page_stager.sv
STAGER_MODELS := tb/models/ecp5/block_ram.sv
STAGER_SEED ?= 1

.PHONY: lint-stager unit-stager unit-lib unit-block-ram unit-block-ram-selftest ooc-stager ooc-stager-parts \
        ooc-stager-arcs
LINT_TARGETS += lint-stager
TEST_TARGETS += unit-lib unit-stager unit-block-ram unit-block-ram-selftest
FULL_TARGETS += ooc-stager ooc-stager-parts ooc-stager-arcs

lint-stager:
	verilator --lint-only -Wall -Wno-PINCONNECTEMPTY --top-module page_stager $(STAGER_RTL) $(STAGER_MODELS)
	for top in async_fifo pulse_sync handshake_sync; do \
	  verilator --lint-only -Wall --top-module $$top $(LIB_RTL) || exit 1; done

$(STAGER_BUILD)/unit/stager_tb: tb/unit/stager_tb.sv $(STAGER_RTL) $(STAGER_MODELS)
	@mkdir -p $(@D)
	verilator --binary --timing --assert -Wno-fatal -O2 --timescale 1ns/1ps \
	  --top-module stager_tb -Mdir $(@D) -o stager_tb $(STAGER_RTL) $(STAGER_MODELS) tb/unit/stager_tb.sv

unit-stager: $(STAGER_BUILD)/unit/stager_tb
	timeout 60 $< +verilator+seed+$(STAGER_SEED)

$(STAGER_BUILD)/lib/lib_tb: tb/unit/lib_tb.sv $(LIB_RTL)
	@mkdir -p $(@D)
	verilator --binary --timing --assert -Wno-fatal -O2 --timescale 1ns/1ps \
	  --top-module lib_tb -Mdir $(@D) -o lib_tb $(LIB_RTL) tb/unit/lib_tb.sv

unit-lib: $(STAGER_BUILD)/lib/lib_tb
	timeout 60 $< +verilator+seed+$(STAGER_SEED)

# BLOCK RAM MODEL
$(STAGER_BUILD)/block_ram/block_ram_tb: tb/unit/block_ram_tb.sv $(STAGER_MODELS)
	@mkdir -p $(@D)
	verilator --binary --timing --assert -Wno-fatal -O2 --timescale 1ns/1ps \
	  --top-module block_ram_tb -Mdir $(@D) -o block_ram_tb $(STAGER_MODELS) tb/unit/block_ram_tb.sv

unit-block-ram: $(STAGER_BUILD)/block_ram/block_ram_tb
	timeout 60 $<

# The same testbench against the model without its OUTREG stage must fail
# on the read latency, and a time-out or a crash is not that failure.
$(STAGER_BUILD)/block_ram_selftest/block_ram_tb: tb/unit/block_ram_tb.sv $(STAGER_MODELS)
	@mkdir -p $(@D)
	verilator --binary --timing --assert -Wno-fatal -O2 --timescale 1ns/1ps -DDP16KD_MODEL_NO_OUTPUT_REGISTER \
	  --top-module block_ram_tb -Mdir $(@D) -o block_ram_tb $(STAGER_MODELS) tb/unit/block_ram_tb.sv

unit-block-ram-selftest: $(STAGER_BUILD)/block_ram_selftest/block_ram_tb
	status=0; timeout 60 $< >$(<D)/run.log 2>&1 || status=$$?; cat $(<D)/run.log; \
	if [ $$status -eq 0 ] || [ $$status -eq 124 ]; then \
	  echo "unit-block-ram-selftest: exit $$status, expected a failed check"; exit 1; fi; \
	grep -q "ERROR latency: OUTREG" $(<D)/run.log || { echo "unit-block-ram-selftest: no latency error"; exit 1; }; \
	echo "unit-block-ram-selftest: the model without OUTREG fails as expected"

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

# Every RAM data output on its output register arc and on sram_clk, read from
# nextpnr's SDF of the packed netlist that make ooc-stager leaves behind
OOC_STAGER_DIR := $(BUILD)/ooc/stager

ooc-stager-arcs: $(OOC_STAGER_DIR)/page_stager.json scripts/ram_arc_check.py
	OMP_NUM_THREADS=1 nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --json $< \
	  --pre-pack $(OOC_STAGER_DIR)/clocks.py --threads 1 --pack-only --sdf $(OOC_STAGER_DIR)/packed.sdf \
	  -q -l $(OOC_STAGER_DIR)/pack.log
	python3 scripts/ram_arc_check.py --clock sram_clk --expect-rams 148 --sdf $(OOC_STAGER_DIR)/packed.sdf --netlist $<

# Every planted copy of the flush reader must fail unit-stager by the check that its row names
.PHONY: unit-stager-plant
TEST_TARGETS += unit-stager-plant

unit-stager-plant: tb/unit/planted_run.py tests/cases/link/stager_planted.txt tb/unit/stager_tb.sv $(STAGER_RTL) \
                   $(STAGER_MODELS)
	python3 tb/unit/planted_run.py --table tests/cases/link/stager_planted.txt --check unit-stager --jobs $(UNIT_PLANT_JOBS) \
	  --out $(STAGER_BUILD)/plant \
	  --build "verilator --binary --timing --assert -Wno-fatal -O2 --timescale 1ns/1ps --top-module stager_tb \
	    -Mdir {dir} -o stager_tb {sources} $(STAGER_MODELS) tb/unit/stager_tb.sv" \
	  --run "timeout 60 {dir}/stager_tb +verilator+seed+$(STAGER_SEED)" $(STAGER_RTL)
