# OUT-OF-CONTEXT TIMING
# A unit run is flow/ooc/ooc.sh with its top, clock targets and sources.
OOC_FLOW := flow/ooc/ooc.sh flow/ooc/ooc_report.py
OOC_SEEDS ?= 1 2 3
OOC_PLACER ?= heap

.PHONY: unit-ooc-report
TEST_TARGETS += unit-ooc-report

unit-ooc-report: $(OOC_FLOW) flow/ooc/ooc_report_test.py tests/cases/ooc_report/pass.json
	python3 flow/ooc/ooc_report_test.py $(BUILD)/ooc/report_test

# CHANGE COMPACTOR
COMPACTOR_BUILD := $(BUILD)/compactor
COMPACTOR_RTL := rtl/core/compactor_pkg.sv rtl/core/compactor_merge.sv rtl/core/change_compactor.sv

.PHONY: lint-compactor unit-compactor ooc-compactor
LINT_TARGETS += lint-compactor
TEST_TARGETS += unit-compactor
FULL_TARGETS += ooc-compactor

lint-compactor:
	verilator --lint-only -Wall --top-module change_compactor $(COMPACTOR_RTL)

$(COMPACTOR_BUILD)/unit/change_compactor_tb: tb/unit/change_compactor_tb.sv $(COMPACTOR_RTL)
	@mkdir -p $(@D)
	verilator --binary --timescale 1ns/100ps -O2 --top-module change_compactor_tb \
	  -Mdir $(@D) -o change_compactor_tb $(COMPACTOR_RTL) tb/unit/change_compactor_tb.sv

unit-compactor: $(COMPACTOR_BUILD)/unit/change_compactor_tb
	timeout 60 $<

ooc-compactor: $(OOC_FLOW) $(COMPACTOR_RTL)
	flow/ooc/ooc.sh -t change_compactor -c core_clk=133 -s "$(OOC_SEEDS)" -p $(OOC_PLACER) \
	  -o $(BUILD)/ooc/compactor $(COMPACTOR_RTL)
