# SRAM TEST ENGINE UNIT TESTBENCH
SRAM_TEST_BUILD := $(BUILD)/sram-test
SRAM_TEST_ENGINE := rtl/sram/sram_test.sv
SRAM_TEST_RTL := rtl/sram/zbt_controller.sv rtl/core/stager_ram.sv rtl/sram/ring_fifo.sv rtl/sram/ring_lut_fifo.sv \
                 rtl/io/sram_io.sv tb/models/ecp5/block_ram.sv
SRAM_TEST_PIN_MODELS := tb/models/ecp5/ecp5_board.sv tb/models/ecp5/io_registers.sv tb/models/ecp5/input_gearing.sv
SRAM_TEST_CASES := tests/cases/sram_test
SRAM_TEST_SEED ?= 1

# Flops without a reset start from random values
SRAM_TEST_VERILATOR := verilator --binary --timing --assert -Wno-fatal -Wno-DECLFILENAME -Wno-INITIALDLY \
                       -Wno-WIDTHEXPAND -Wno-WIDTHTRUNC -O2 --timescale 1ps/1ps --x-assign unique --x-initial unique \
                       --top-module sram_test_tb -o sram_test_tb
SRAM_TEST_RUN = +verilator+seed+$(SRAM_TEST_SEED) +verilator+rand+reset+2 +verilator+error+limit+1000000

# Two builds of the one testbench: the pins through sram_io and the ECP5 cell
# models with the delays of the SRAM timing budget, about 8 k cycles/s, and
# a cycle-level stand-in for the pin cells, about 1 M cycles/s, for the
# tests over the whole device
$(SRAM_TEST_BUILD)/timed/sram_test_tb: tb/unit/sram_test_tb.sv tb/models/zbt_sram.sv $(SRAM_TEST_ENGINE) \
                                       $(SRAM_TEST_RTL) $(SRAM_TEST_PIN_MODELS)
	@mkdir -p $(@D)
	$(SRAM_TEST_VERILATOR) -j 4 -Mdir $(@D) $(SRAM_TEST_PIN_MODELS) tb/models/zbt_sram.sv \
	  $(SRAM_TEST_ENGINE) $(SRAM_TEST_RTL) tb/unit/sram_test_tb.sv

$(SRAM_TEST_BUILD)/cycle/sram_test_tb: tb/unit/sram_test_tb.sv tb/models/zbt_sram.sv $(SRAM_TEST_ENGINE) \
                                       $(SRAM_TEST_RTL) tb/models/ecp5/ecp5_board.sv
	@mkdir -p $(@D)
	$(SRAM_TEST_VERILATOR) -DSRAM_TEST_CYCLE_PINS -j 4 -Mdir $(@D) tb/models/ecp5/ecp5_board.sv \
	  tb/models/zbt_sram.sv $(SRAM_TEST_ENGINE) $(SRAM_TEST_RTL) tb/unit/sram_test_tb.sv

.PHONY: unit-sram-test unit-sram-test-full unit-sram-test-plant
TEST_TARGETS += unit-sram-test unit-sram-test-plant
FULL_TARGETS += unit-sram-test-full

# Short tests at both corners of the timing budget and at the cycle-level
# pins, and the whole device with each background and one fault, side by side
unit-sram-test: $(SRAM_TEST_BUILD)/timed/sram_test_tb $(SRAM_TEST_BUILD)/cycle/sram_test_tb \
                $(SRAM_TEST_CASES)/small.txt $(SRAM_TEST_CASES)/full.txt
	@cd $(SRAM_TEST_BUILD); runs="timed:min:small timed:max:small cycle:cycle:small cycle:cycle:full"; pids=; \
	for run in $$runs; do IFS=: read -r build corner cases <<< "$$run"; \
	  timeout 600 $$build/sram_test_tb +corner=$$corner +cases=$(abspath $(SRAM_TEST_CASES))/$$cases.txt \
	    $(SRAM_TEST_RUN) > $$corner-$$cases.log 2>&1 & pids="$$pids $$!"; done; \
	status=0; for pid in $$pids; do wait $$pid || status=1; done; \
	for run in $$runs; do IFS=: read -r build corner cases <<< "$$run"; echo "== $$corner $$cases"; \
	  grep -E "ERROR|^sram_test_tb: |%Fatal|%Error" $$corner-$$cases.log | head -40; \
	  grep -q "^sram_test_tb: PASS" $$corner-$$cases.log || status=1; done; exit $$status

# Every fault over the whole device, about 25 s a test
unit-sram-test-full: $(SRAM_TEST_BUILD)/cycle/sram_test_tb $(SRAM_TEST_CASES)/faults_full.txt
	timeout 1200 $< +cases=$(SRAM_TEST_CASES)/faults_full.txt $(SRAM_TEST_RUN)

# The engine as it is must pass the short tests, and every planted copy must
# fail them by the check that its row names
SRAM_TEST_PLANT_VERILATOR := $(SRAM_TEST_VERILATOR) -DSRAM_TEST_CYCLE_PINS \
                             -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O0 OPT_GLOBAL=-O0"

unit-sram-test-plant: $(SRAM_TEST_BUILD)/cycle/sram_test_tb tb/unit/planted_run.py $(SRAM_TEST_CASES)/planted.txt \
                      $(SRAM_TEST_CASES)/plant.txt
	timeout 60 $< +cases=$(SRAM_TEST_CASES)/plant.txt $(SRAM_TEST_RUN) > $(SRAM_TEST_BUILD)/cycle/plant.log 2>&1 || \
	  { cat $(SRAM_TEST_BUILD)/cycle/plant.log; exit 1; }
	python3 tb/unit/planted_run.py --table $(SRAM_TEST_CASES)/planted.txt --check unit-sram-test --jobs $(UNIT_PLANT_JOBS) \
	  --out $(SRAM_TEST_BUILD)/plant \
	  --build '$(SRAM_TEST_PLANT_VERILATOR) -j 1 -Mdir {dir} tb/models/ecp5/ecp5_board.sv tb/models/zbt_sram.sv \
	    {sources} $(filter-out rtl/sram/zbt_controller.sv,$(SRAM_TEST_RTL)) tb/unit/sram_test_tb.sv' \
	  --run "timeout 120 {dir}/sram_test_tb +cases=$(SRAM_TEST_CASES)/plant.txt $(SRAM_TEST_RUN)" \
	  $(SRAM_TEST_ENGINE) rtl/sram/zbt_controller.sv
