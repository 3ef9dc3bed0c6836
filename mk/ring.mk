# PAGE RING AND ZBT CONTROLLERS
RING_BUILD := $(BUILD)/ring
RING_RTL := rtl/clocking/bit_sync.sv rtl/clocking/reset_sync.sv rtl/clocking/reset_copy.sv rtl/lib/sync_2ff.sv rtl/lib/handshake_sync.sv \
            rtl/core/stager_ram.sv rtl/sram/ring_fifo.sv rtl/sram/ring_lut_fifo.sv rtl/sram/ring_drain_fifo.sv \
            rtl/sram/ring_ack_crossing.sv rtl/sram/ring_status_crossing.sv \
            rtl/sram/ring_writer.sv rtl/sram/ring_drain_reader.sv \
            rtl/sram/sram_test.sv rtl/sram/sram_test_crossing.sv \
            rtl/sram/zbt_controller.sv rtl/sram/page_ring.sv
RING_TB := tb/unit/ring_io_cells.sv tb/models/zbt_sram.sv tb/models/ecp5/block_ram.sv rtl/io/sram_io.sv tb/unit/ring_tb.sv
RING_SEED ?= 1

.PHONY: lint-ring unit-ring unit-ring-fifo unit-ring-plant ooc-ring ooc-sram-test
LINT_TARGETS += lint-ring
TEST_TARGETS += unit-ring unit-ring-fifo
FULL_TARGETS += unit-ring-plant ooc-ring ooc-sram-test

# slang as well, because synthesis reads the RTL through it and it is the
# stricter on declaration order
lint-ring:
	verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-PINCONNECTEMPTY --top-module page_ring $(RING_RTL) tb/models/ecp5/block_ram.sv
	TMPDIR=/tmp yosys -q -p "read_slang $(RING_RTL) --top page_ring"

RING_VERILATOR := verilator --binary --timing --assert -Wno-DECLFILENAME -Wno-ZERODLY -O2 --timescale 1ps/1ps \
                  --top-module ring_tb -o ring_tb

$(RING_BUILD)/unit/ring_tb: $(RING_TB) $(RING_RTL)
	@mkdir -p $(@D)
	$(RING_VERILATOR) -Mdir $(@D) $(RING_TB) $(RING_RTL)

# Both corners of the SRAM timing budget run side by side
unit-ring: $(RING_BUILD)/unit/ring_tb
	timeout 300 $< +corner=min +verilator+seed+$(RING_SEED) > $(RING_BUILD)/unit/min.log 2>&1 & min=$$!; \
	timeout 300 $< +corner=max +verilator+seed+$(RING_SEED) > $(RING_BUILD)/unit/max.log 2>&1; max=$$?; \
	wait $$min; min=$$?; \
	for corner in min max; do grep -E "^(corner|page lengths:|throughput|bridge reset:|ring full:|sram test|ERROR)|ring_tb: " \
	  $(RING_BUILD)/unit/$$corner.log; done; \
	[ $$min -eq 0 ] && [ $$max -eq 0 ] && \
	grep -q "^ring_tb: PASS" $(RING_BUILD)/unit/min.log && grep -q "^ring_tb: PASS" $(RING_BUILD)/unit/max.log

# Every row of the plant table changes one place in a copy of the RTL (\n
# stands for a line break), and the SRAM test phases of the ring testbench
# must fail on that copy
RING_PLANTS := tests/cases/ring/sram_test_plants.tsv

unit-ring-plant: $(RING_PLANTS) $(RING_TB) $(RING_RTL)
	@status=0; [ -s $(RING_PLANTS) ] || { echo "unit-ring-plant: no plants"; exit 1; }; \
	while IFS=$$'\t' read -r name file pattern replacement; do \
	  dir=$(RING_BUILD)/plant/$$name; rm -rf $$dir; mkdir -p $$dir/src; \
	  cp --parents $(RING_TB) $(RING_RTL) $$dir/src/; \
	  if ! PATTERN="$$pattern" REPLACEMENT="$$replacement" perl -0777 -pi -e \
	    'BEGIN { ($$p, $$r) = map { s/\\n/\n/gr } @ENV{qw(PATTERN REPLACEMENT)} } $$n += s/\Q$$p\E/$$r/g; END { $$? = ($$n == 1 ? 0 : 1) }' \
	    $$dir/src/$$file; then \
	    echo "unit-ring-plant: $$name does not match exactly one place in $$file"; status=1; continue; fi; \
	  if ! (cd $$dir/src && $(RING_VERILATOR) -j 4 -Mdir ../obj $(RING_TB) $(RING_RTL)) > $$dir/build.log 2>&1; then \
	    echo "unit-ring-plant: $$name does not build"; status=1; continue; fi; \
	  if timeout 300 $$dir/obj/ring_tb +corner=max +sram_test_only > $$dir/run.log 2>&1 && \
	     grep -q "^ring_tb: PASS" $$dir/run.log; then \
	    echo "unit-ring-plant: $$name passed"; status=1; \
	  else \
	    echo "unit-ring-plant: $$name caught, $$(grep -m 1 -E 'ERROR|%Error|%Fatal' $$dir/run.log)"; fi; \
	done < $(RING_PLANTS); exit $$status

# The write FIFO behind a registered writer, filled and drained
RING_FIFO_RTL := rtl/core/stager_ram.sv rtl/sram/ring_fifo.sv tb/models/ecp5/block_ram.sv

$(RING_BUILD)/fifo/ring_fifo_tb: tb/unit/ring_fifo_tb.sv $(RING_FIFO_RTL)
	@mkdir -p $(@D)
	verilator --binary --timing --assert -Wno-fatal -O2 --timescale 1ns/1ps \
	  --top-module ring_fifo_tb -Mdir $(@D) -o ring_fifo_tb $(RING_FIFO_RTL) tb/unit/ring_fifo_tb.sv

unit-ring-fifo: $(RING_BUILD)/fifo/ring_fifo_tb
	timeout 60 $< +verilator+seed+$(RING_SEED)

ooc-ring: $(OOC_FLOW) $(RING_RTL)
	flow/ooc/ooc.sh -t page_ring -c sram_clk=177 -c bridge_clk=133 -c reg_clk=67 -s "$(OOC_SEEDS)" \
	  -p $(OOC_PLACER) -o $(BUILD)/ooc/ring $(RING_RTL)

# One test engine with its controller between stand-in pad flops, and the
# engine alone, at a third above the 133.33 MHz sram_clk
SRAM_TEST_UNIT := rtl/core/stager_ram.sv rtl/sram/ring_fifo.sv rtl/sram/ring_lut_fifo.sv rtl/sram/zbt_controller.sv \
                  rtl/sram/sram_test.sv tests/cases/ring/sram_test_unit.sv

ooc-sram-test: $(OOC_FLOW) $(SRAM_TEST_UNIT)
	flow/ooc/ooc.sh -t sram_test_engine_unit -c sram_clk=178 -s "$(OOC_SEEDS)" -p $(OOC_PLACER) \
	  -o $(RING_BUILD)/ooc/sram_test_engine rtl/sram/sram_test.sv tests/cases/ring/sram_test_unit.sv
	flow/ooc/ooc.sh -t sram_test_unit -c sram_clk=178 -s "$(OOC_SEEDS)" -p $(OOC_PLACER) \
	  -o $(RING_BUILD)/ooc/sram_test $(SRAM_TEST_UNIT)
