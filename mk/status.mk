# CLOCK STATUS AND LANE FIGURE COPY
STATUS_BUILD := $(BUILD)/status
STATUS_RTL := rtl/clocking/bit_sync.sv rtl/lib/sync_2ff.sv rtl/reg/clock_frequency.sv \
              rtl/reg/clock_status.sv rtl/reg/lane_figure_copy.sv
STATUS_TB_RTL := rtl/rx/rx_lane.sv rtl/rx/rx_frame_check.sv rtl/rx/cable_receiver.sv $(STATUS_RTL)
STATUS_SEED ?= 1

.PHONY: lint-status unit-status
LINT_TARGETS += lint-status
TEST_TARGETS += unit-status

lint-status:
	verilator --lint-only -Wall --top-module clock_status $(STATUS_RTL)
	verilator --lint-only -Wall --top-module lane_figure_copy $(STATUS_RTL)

$(STATUS_BUILD)/unit/status_tb: tb/unit/status_tb.sv $(STATUS_TB_RTL)
	@mkdir -p $(@D)
	verilator --binary --timing --assert --no-sched-zero-delay -Wno-INITIALDLY -Wno-DECLFILENAME -O2 --timescale 1ps/1ps \
	  --top-module status_tb -Mdir $(@D) -o status_tb $(STATUS_TB_RTL) tb/unit/status_tb.sv

unit-status: $(STATUS_BUILD)/unit/status_tb
	timeout 120 $< +verilator+seed+$(STATUS_SEED)

# Every planted copy must fail its testbench by the check that its row names
STATUS_PLANTED := tests/cases/status/planted.txt
STATUS_PLANT_RUN := python3 tb/unit/planted_run.py --table $(STATUS_PLANTED) --jobs $(UNIT_PLANT_JOBS)

.PHONY: unit-rx-plant unit-status-plant
TEST_TARGETS += unit-rx-plant unit-status-plant

unit-rx-plant: tb/unit/planted_run.py $(STATUS_PLANTED) tb/unit/rx_tb.sv $(RX_RTL)
	$(STATUS_PLANT_RUN) --check unit-rx --out $(STATUS_BUILD)/plant-rx \
	  --build "verilator --binary --timing --assert --no-sched-zero-delay -Wno-INITIALDLY -O2 \
	    --top-module rx_tb -Mdir {dir} -o rx_tb tb/unit/rx_tb.sv {sources}" \
	  --run "timeout 120 {dir}/rx_tb +verilator+seed+$(RX_SEED)" $(RX_RTL)

unit-status-plant: tb/unit/planted_run.py $(STATUS_PLANTED) tb/unit/status_tb.sv $(STATUS_TB_RTL)
	$(STATUS_PLANT_RUN) --check unit-status --out $(STATUS_BUILD)/plant-status \
	  --build "verilator --binary --timing --assert --no-sched-zero-delay -Wno-INITIALDLY -Wno-DECLFILENAME \
	    -O2 --timescale 1ps/1ps --top-module status_tb -Mdir {dir} -o status_tb tb/unit/status_tb.sv {sources}" \
	  --run "timeout 120 {dir}/status_tb +verilator+seed+$(STATUS_SEED)" $(STATUS_TB_RTL)

# Reg side at a third above its 50 MHz clock; the receiver's side is in ooc-rx
.PHONY: ooc-status
FULL_TARGETS += ooc-status

ooc-status: $(OOC_FLOW) $(STATUS_RTL)
	flow/ooc/ooc.sh -t clock_status -c reg_clk=66.7 -s "$(OOC_SEEDS)" -p $(OOC_PLACER) \
	  -o $(STATUS_BUILD)/ooc/clock_status $(STATUS_RTL)
	flow/ooc/ooc.sh -t lane_figure_copy -c reg_clk=66.7 -s "$(OOC_SEEDS)" -p $(OOC_PLACER) \
	  -o $(STATUS_BUILD)/ooc/lane_figure_copy $(STATUS_RTL)
