# CREDIT FLOW AND LINK MONITOR
LINK_BUILD := $(BUILD)/link
LINK_RTL := rtl/clocking/bit_sync.sv rtl/core/link_clock_window.sv rtl/core/link_monitor.sv \
            rtl/core/credit_flow.sv rtl/core/link_event_merge.sv rtl/core/link_control.sv
LINK_TB := tb/unit/link_rx_standin.sv tb/unit/link_tb.sv
LINK_SEED ?= 1

.PHONY: lint-link unit-link ooc-link
LINT_TARGETS += lint-link
TEST_TARGETS += unit-link
FULL_TARGETS += ooc-link

lint-link:
	verilator --lint-only -Wall -Wno-DECLFILENAME --top-module link_control $(LINK_RTL)

# The stand-in receive side uses the project's reset synchroniser
$(LINK_BUILD)/unit/link_tb: $(LINK_TB) $(LINK_RTL) rtl/clocking/reset_sync.sv
	@mkdir -p $(@D)
	verilator --binary --timing --assert --timescale 1ps/1ps -Wno-fatal -Wno-DECLFILENAME -O2 -j 3 \
	  -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O0" \
	  --top-module link_tb -Mdir $(@D) -o link_tb \
	  $(LINK_RTL) rtl/clocking/reset_sync.sv $(LINK_TB)

unit-link: $(LINK_BUILD)/unit/link_tb
	timeout 60 $< +verilator+seed+$(LINK_SEED)

ooc-link: $(OOC_FLOW) $(LINK_RTL)
	flow/ooc/ooc.sh -t link_control -c core_clk=133 -s "$(OOC_SEEDS)" -p $(OOC_PLACER) \
	  -o $(LINK_BUILD)/ooc $(LINK_RTL)
