# RECEIVE PORT
OOC_SEEDS ?= 1 2 3
OOC_PLACER ?= heap
RX_BUILD := $(BUILD)/rx
RX_RTL := rtl/rx/rx_lane.sv rtl/rx/rx_frame_check.sv rtl/rx/cable_receiver.sv \
          rtl/rx/skid_buffer.sv rtl/rx/rx_port.sv
RX_SEED ?= 1

.PHONY: lint-rx unit-rx
LINT_TARGETS += lint-rx
TEST_TARGETS += unit-rx

lint-rx:
	verilator --lint-only -Wall -Wno-DECLFILENAME --top-module rx_port $(RX_RTL)

$(RX_BUILD)/unit/rx_tb: tb/unit/rx_tb.sv $(RX_RTL)
	@mkdir -p $(@D)
	verilator --binary --timing --assert --no-sched-zero-delay -Wno-INITIALDLY -O2 \
	  --top-module rx_tb -Mdir $(@D) -o rx_tb tb/unit/rx_tb.sv $(RX_RTL)

unit-rx: $(RX_BUILD)/unit/rx_tb
	timeout 120 $(RX_BUILD)/unit/rx_tb +verilator+seed+$(RX_SEED)

# Receive clock at the unit target of 200 MHz, read side at the core target
.PHONY: ooc-rx
FULL_TARGETS += ooc-rx

ooc-rx: flow/ooc/ooc.sh flow/ooc/ooc_report.py $(RX_RTL)
	flow/ooc/ooc.sh -t rx_port -c rx_clk=200 -c core_clk=133 -s "$(OOC_SEEDS)" \
	  -p $(OOC_PLACER) -o $(RX_BUILD)/ooc $(RX_RTL)

# Skid buffer, admission and one coder lane in one unit, so that the read
# side and the admission decision are timed together
RX_CORE_RTL := rtl/core/compactor_pkg.sv rtl/core/coder_pkg.sv rtl/core/compactor_merge.sv \
               rtl/core/change_compactor.sv rtl/core/change_detector.sv rtl/core/run_length_coder.sv \
               rtl/core/coder_lane.sv rtl/core/pattern_source.sv rtl/core/port_admission.sv \
               rtl/rx/skid_buffer.sv flow/ooc/skid_admission_unit.sv

.PHONY: ooc-rx-core
FULL_TARGETS += ooc-rx-core

ooc-rx-core: flow/ooc/ooc.sh flow/ooc/ooc_report.py $(RX_CORE_RTL)
	flow/ooc/ooc.sh -t skid_admission_unit -c core_clk=133 -c rx_clk=200 -s "$(OOC_SEEDS)" \
	  -p $(OOC_PLACER) -o $(RX_BUILD)/ooc-core $(RX_CORE_RTL)
