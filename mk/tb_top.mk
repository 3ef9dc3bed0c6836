# TOP-LEVEL TESTBENCH
TB_TOP_BUILD := $(BUILD)/tb_top
TB_TOP_JOBS ?= 3
TB_TOP_MODELS := tb/models/ecp5/ecp5_board.sv tb/models/ecp5/io_registers.sv tb/models/ecp5/clocking.sv \
                 tb/models/ecp5/input_gearing.sv tb/models/ecp5/block_ram.sv tb/models/emulator.sv
TB_TOP_BOARD_MODELS := tb/models/zbt_sram.sv tb/models/usb_bridge.sv
TB_TOP_HOST := tb/top/tb_host.cpp
TB_TOP_INCLUDES := $(wildcard tb/top/*.svh)
TB_TOP_LIB := $(BUILD)/model/libwtu.a
TB_TOP_RTL = $(shell cat flow/sources.f)
TB_CABLE_RTL := rtl/clocking/reset_sync.sv rtl/clocking/bit_sync.sv rtl/cable_io.sv \
                rtl/rx/rx_lane.sv rtl/rx/rx_frame_check.sv rtl/rx/cable_receiver.sv rtl/rx/skid_buffer.sv \
                rtl/rx/rx_port.sv rtl/core/link_clock_window.sv rtl/core/link_monitor.sv rtl/core/credit_flow.sv \
                rtl/core/link_event_merge.sv rtl/core/link_control.sv
TB_TOP_VERILATOR := verilator --binary --timing --assert -j $(TB_TOP_JOBS) +incdir+tb/top -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY \
                    --timescale 1ps/1ps -CFLAGS "-std=c++17 -O2 -I$(abspath model/include)" \
                    -MAKEFLAGS "-f $(abspath tb/top/large_sources.mk)"
TB_TOP_RUN := python3 tb/top/run_tests.py --jobs $(TB_TOP_JOBS)

# Verilator -O3 took a quarter off the run time of tb_top against -O2. The C++ stays at
# -O2, since -O3 there showed no clear gain, and --threads 2 ran slower: most of the time
# goes to the trigger evaluation of each time slot, which one thread does.
TB_TOP_OPT := -O3

.PHONY: tb-top-env tb-top-smoke tb-top-directed tb-top-full tb-top-coverage tb-top-selftest
TEST_TARGETS += tb-top-env tb-top-smoke tb-top-directed
FULL_TARGETS += tb-top-full tb-top-coverage

# Board top with the emulators, SRAMs and bridge
$(TB_TOP_BUILD)/top/tb_top: tb/top/tb_top.sv tb/top/large_sources.mk $(TB_TOP_INCLUDES) $(TB_TOP_MODELS) $(TB_TOP_BOARD_MODELS) $(TB_TOP_HOST) \
                            $(TB_TOP_LIB) flow/sources.f $(TB_TOP_RTL)
	@mkdir -p $(@D)
	$(TB_TOP_VERILATOR) $(TB_TOP_OPT) -DUSB_BRIDGE_DPI --top-module tb_top -Mdir $(@D) -o tb_top \
	  $(TB_TOP_MODELS) $(TB_TOP_BOARD_MODELS) $(TB_TOP_RTL) tb/top/tb_top.sv $(TB_TOP_HOST) $(abspath $(TB_TOP_LIB))

$(TB_TOP_BUILD)/coverage/tb_top: tb/top/tb_top.sv tb/top/large_sources.mk $(TB_TOP_INCLUDES) $(TB_TOP_MODELS) $(TB_TOP_BOARD_MODELS) $(TB_TOP_HOST) \
                                 $(TB_TOP_LIB) flow/sources.f $(TB_TOP_RTL)
	@mkdir -p $(@D)
	$(TB_TOP_VERILATOR) $(TB_TOP_OPT) --coverage-line -DUSB_BRIDGE_DPI --top-module tb_top -Mdir $(@D) -o tb_top \
	  $(TB_TOP_MODELS) $(TB_TOP_BOARD_MODELS) $(TB_TOP_RTL) tb/top/tb_top.sv $(TB_TOP_HOST) $(abspath $(TB_TOP_LIB))

# Cable level: emulators, ECP5 models, receive ports and link monitors
$(TB_TOP_BUILD)/cable/tb_cable: tb/top/tb_cable.sv $(TB_TOP_MODELS) $(TB_TOP_HOST) $(TB_TOP_LIB) $(TB_CABLE_RTL)
	@mkdir -p $(@D)
	$(TB_TOP_VERILATOR) $(TB_TOP_OPT) --top-module tb_cable -Mdir $(@D) -o tb_cable \
	  $(TB_TOP_MODELS) $(TB_CABLE_RTL) tb/top/tb_cable.sv $(TB_TOP_HOST) $(abspath $(TB_TOP_LIB))

$(TB_TOP_BUILD)/ecp5/tb_ecp5: tb/top/tb_ecp5.sv $(TB_TOP_MODELS)
	@mkdir -p $(@D)
	$(TB_TOP_VERILATOR) $(TB_TOP_OPT) --top-module tb_ecp5 -Mdir $(@D) -o tb_ecp5 \
	  $(filter-out tb/models/emulator.sv,$(TB_TOP_MODELS)) tb/top/tb_ecp5.sv

$(TB_TOP_BUILD)/selftest/checker_selftest: tb/top/checker_selftest.cpp $(TB_TOP_HOST) $(TB_TOP_LIB)
	@mkdir -p $(@D)
	g++ -std=c++17 -O2 -Wall -Wextra -Werror -Imodel/include -I$$(verilator --getenv VERILATOR_ROOT)/include/vltstd \
	  tb/top/checker_selftest.cpp $(TB_TOP_HOST) $(TB_TOP_LIB) -o $@

# Every checker plant must be caught, and every clean stream must pass
TB_TOP_PLANTS := page-bit page-dropped word-changed extra-gap frame-lost duplicate no-flush-done bad-crc \
                 mask-unmasked mask-late mask-bit mask-placed-unmasked mask-placed-missing \
                 source-word source-lost source-cable test-bad frame-unrecorded
TB_TOP_CLEAN := none reset mask mask-reset mask-reset-lost mask-placed source

tb-top-selftest: $(TB_TOP_BUILD)/selftest/checker_selftest
	for clean in $(TB_TOP_CLEAN); do \
	  $< $$clean 400 > $(TB_TOP_BUILD)/selftest/$$clean.log || exit 1; \
	done
	for plant in $(TB_TOP_PLANTS); do \
	  $< $$plant 400 > $(TB_TOP_BUILD)/selftest/$$plant.log || exit 1; \
	done
	@echo "tb-top-selftest: clean streams pass, $(words $(TB_TOP_PLANTS)) plants caught"

# Every part runs, and the target fails if any of them failed
tb-top-env: tb-top-selftest $(TB_TOP_BUILD)/ecp5/tb_ecp5 $(TB_TOP_BUILD)/cable/tb_cable $(TB_TOP_BUILD)/top/tb_top
	status=0; \
	timeout 60 $(TB_TOP_BUILD)/ecp5/tb_ecp5 || status=1; \
	$(TB_TOP_RUN) --binary $(TB_TOP_BUILD)/cable/tb_cable --list tests/cases/top/cable.txt \
	  --out $(TB_TOP_BUILD)/cable/runs --timeout 300 || status=1; \
	$(TB_TOP_RUN) --binary $(TB_TOP_BUILD)/top/tb_top --list tests/cases/top/env.txt \
	  --out $(TB_TOP_BUILD)/top/env --timeout 300 || status=1; \
	exit $$status

# Port 0 of the file run reads frames made by the model's stimulus tool
TB_TOP_STIM := $(TB_TOP_BUILD)/stim/port0.frames

$(TB_TOP_STIM): $(MODEL_BIN)/wtu-stim
	@mkdir -p $(@D)
	$(MODEL_BIN)/wtu-stim --class edge --rate 3 --seed 21 --cycles 500 --first-cycle 5000 -o $@

tb-top-smoke: $(TB_TOP_BUILD)/top/tb_top $(TB_TOP_STIM)
	$(TB_TOP_RUN) --binary $< --list tests/cases/top/smoke.txt --out $(TB_TOP_BUILD)/top/smoke --timeout 900 \
	  --set stim=$(TB_TOP_STIM)

# Directed cases of the design review's rows
tb-top-directed: $(TB_TOP_BUILD)/top/tb_top
	$(TB_TOP_RUN) --binary $< --list tests/cases/top/directed.txt --out $(TB_TOP_BUILD)/top/directed --timeout 900

# Each run writes its figures to <run>.summary; figures.txt gathers them, failed runs too
tb-top-full: $(TB_TOP_BUILD)/top/tb_top
	rm -f $(TB_TOP_BUILD)/top/full/*.summary
	status=0; \
	$(TB_TOP_RUN) --binary $< --list tests/cases/top/full.txt --out $(TB_TOP_BUILD)/top/full --timeout 36000 \
	  +summary=$(abspath $(TB_TOP_BUILD))/top/full/{name}.summary || status=1; \
	for summary in $(TB_TOP_BUILD)/top/full/*.summary; do \
	  echo "== $$(basename $$summary .summary)"; cat $$summary; \
	done > $(TB_TOP_BUILD)/top/full/figures.txt; \
	exit $$status

# Line coverage of the RTL over the environment, smoke and directed runs that pass (a
# failed run writes no coverage). The pin-level image's placeholder logic is left out.
# TB_TOP_COVERAGE_REASONS names a file of reasons for the lines never reached.
TB_TOP_COVERAGE_REASONS ?=
TB_TOP_COVERAGE_DATA := $(TB_TOP_BUILD)/coverage/data

tb-top-coverage: $(TB_TOP_BUILD)/coverage/tb_top $(TB_TOP_STIM)
	rm -rf $(TB_TOP_COVERAGE_DATA) && mkdir -p $(TB_TOP_COVERAGE_DATA)
	for list in env smoke directed; do \
	  $(TB_TOP_RUN) --binary $< --list tests/cases/top/$$list.txt --out $(TB_TOP_BUILD)/coverage/$$list \
	    --timeout 1800 --set stim=$(TB_TOP_STIM) \
	    +verilator+coverage+file+$(abspath $(TB_TOP_COVERAGE_DATA))/{name}.dat; \
	done; true
	python3 tb/top/line_coverage.py --sources flow/sources.f --exclude 'rtl/image/*' --minimum 90 \
	  $(if $(TB_TOP_COVERAGE_REASONS),--reasons $(TB_TOP_COVERAGE_REASONS)) \
	  --runs "$$(ls $(TB_TOP_COVERAGE_DATA) | sed 's/\.dat$$//' | tr '\n' ' ')" \
	  --report $(TB_TOP_BUILD)/coverage/line_coverage.md $(TB_TOP_COVERAGE_DATA)/*.dat
