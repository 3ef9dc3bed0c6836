# COMMAND PARSER CHECK UNIT TESTBENCH
COMMAND_CHECK_BUILD := $(BUILD)/command-check
COMMAND_CHECK_RTL := rtl/bridge/command_parser.sv
COMMAND_CHECK_SEEDS ?= 1 2

COMMAND_CHECK_VERILATOR := verilator --binary --timing --assert --timescale 1ns/1ps -Wno-DECLFILENAME -O2 \
                           -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O0 OPT_GLOBAL=-O0"

.PHONY: unit-command-check unit-command-check-plant
TEST_TARGETS += unit-command-check unit-command-check-plant

# Good commands are built with the model's command builder
$(COMMAND_CHECK_BUILD)/unit/command_check_tb: tb/unit/command_check_tb.sv $(COMMAND_CHECK_RTL) $(MODEL_LIB)
	@mkdir -p $(@D)
	$(COMMAND_CHECK_VERILATOR) -j 3 --top-module command_check_tb -Mdir $(@D) -o command_check_tb \
	  $(COMMAND_CHECK_RTL) tb/unit/command_check_tb.sv $(abspath $(MODEL_LIB))

unit-command-check: $(COMMAND_CHECK_BUILD)/unit/command_check_tb
	for seed in $(COMMAND_CHECK_SEEDS); do timeout 60 $< +verilator+seed+$$seed || exit 1; done

# Every planted copy of the parser must fail the testbench by the check that its row names
COMMAND_CHECK_PLANTED := tests/cases/command_check/planted.txt

unit-command-check-plant: tb/unit/planted_run.py $(COMMAND_CHECK_PLANTED) tb/unit/command_check_tb.sv \
                          $(COMMAND_CHECK_RTL) $(MODEL_LIB)
	python3 tb/unit/planted_run.py --table $(COMMAND_CHECK_PLANTED) --check unit-command-check --jobs $(UNIT_PLANT_JOBS) \
	  --out $(COMMAND_CHECK_BUILD)/plant \
	  --build '$(COMMAND_CHECK_VERILATOR) -j 1 --top-module command_check_tb -Mdir {dir} -o command_check_tb \
	    {sources} tb/unit/command_check_tb.sv $(abspath $(MODEL_LIB))' \
	  --run "timeout 60 {dir}/command_check_tb +verilator+seed+$(firstword $(COMMAND_CHECK_SEEDS)) +verilator+error+limit+1000000" \
	  $(COMMAND_CHECK_RTL)
