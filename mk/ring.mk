# PAGE RING AND ZBT CONTROLLERS
RING_BUILD := $(BUILD)/ring
RING_RTL := rtl/clocking/bit_sync.sv rtl/clocking/reset_sync.sv \
            rtl/sram/ring_fifo.sv rtl/sram/ring_lut_fifo.sv rtl/sram/ring_drain_fifo.sv \
            rtl/sram/ring_ack_crossing.sv rtl/sram/ring_status_crossing.sv \
            rtl/sram/ring_writer.sv rtl/sram/ring_drain_reader.sv \
            rtl/sram/zbt_controller.sv rtl/sram/page_ring.sv
RING_TB := tb/unit/ring_io_cells.sv tb/models/zbt_sram.sv rtl/io/sram_io.sv tb/unit/ring_tb.sv
RING_SEED ?= 1

.PHONY: lint-ring unit-ring unit-ring-fifo ooc-ring
LINT_TARGETS += lint-ring
TEST_TARGETS += unit-ring unit-ring-fifo
FULL_TARGETS += ooc-ring

lint-ring:
	verilator --lint-only -Wall -Wno-DECLFILENAME --top-module page_ring $(RING_RTL)

$(RING_BUILD)/unit/ring_tb: $(RING_TB) $(RING_RTL)
	@mkdir -p $(@D)
	verilator --binary --timing --assert -Wno-DECLFILENAME -Wno-ZERODLY -O2 --timescale 1ps/1ps \
	  --top-module ring_tb -Mdir $(@D) -o ring_tb $(RING_TB) $(RING_RTL)

# Both corners of the SRAM timing budget run side by side
unit-ring: $(RING_BUILD)/unit/ring_tb
	timeout 300 $< +corner=min +verilator+seed+$(RING_SEED) > $(RING_BUILD)/unit/min.log 2>&1 & min=$$!; \
	timeout 300 $< +corner=max +verilator+seed+$(RING_SEED) > $(RING_BUILD)/unit/max.log 2>&1; max=$$?; \
	wait $$min; min=$$?; \
	for corner in min max; do grep -E "^(corner|page lengths:|throughput|bridge reset:|ring full:|ERROR)|ring_tb: " \
	  $(RING_BUILD)/unit/$$corner.log; done; \
	[ $$min -eq 0 ] && [ $$max -eq 0 ] && \
	grep -q "^ring_tb: PASS" $(RING_BUILD)/unit/min.log && grep -q "^ring_tb: PASS" $(RING_BUILD)/unit/max.log

# The write FIFO behind a registered writer, filled and drained
$(RING_BUILD)/fifo/ring_fifo_tb: tb/unit/ring_fifo_tb.sv rtl/sram/ring_fifo.sv
	@mkdir -p $(@D)
	verilator --binary --timing --assert -Wno-fatal -O2 --timescale 1ns/1ps \
	  --top-module ring_fifo_tb -Mdir $(@D) -o ring_fifo_tb rtl/sram/ring_fifo.sv tb/unit/ring_fifo_tb.sv

unit-ring-fifo: $(RING_BUILD)/fifo/ring_fifo_tb
	timeout 60 $< +verilator+seed+$(RING_SEED)

ooc-ring: $(OOC_FLOW) $(RING_RTL)
	flow/ooc/ooc.sh -t page_ring -c sram_clk=177 -c bridge_clk=133 -c reg_clk=67 -s "$(OOC_SEEDS)" \
	  -p $(OOC_PLACER) -o $(BUILD)/ooc/ring $(RING_RTL)
