# REGISTER FILE BRING-UP REGISTERS
REGISTER_BUILD := $(BUILD)/register
REGISTER_RTL := rtl/reg/register_file.sv
REGISTER_PLANTED := tests/cases/register/planted.txt
REGISTER_SEED ?= 1

REGISTER_VERILATOR := verilator --binary --timing --assert --no-sched-zero-delay -Wno-INITIALDLY -O2 \
                      --timescale 1ns/1ps --top-module register_tb

.PHONY: unit-register unit-register-plant
TEST_TARGETS += unit-register unit-register-plant

$(REGISTER_BUILD)/unit/register_tb: tb/unit/register_tb.sv $(REGISTER_RTL)
	@mkdir -p $(@D)
	$(REGISTER_VERILATOR) -Mdir $(@D) -o register_tb $(REGISTER_RTL) tb/unit/register_tb.sv

unit-register: $(REGISTER_BUILD)/unit/register_tb
	timeout 60 $< +verilator+seed+$(REGISTER_SEED)

# Every planted copy must fail the testbench by the check that its row names.
# The copies are compiled without C++ optimisation, which shortens their build.
REGISTER_PLANT_CXX := -MAKEFLAGS 'OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0'

unit-register-plant: tb/unit/planted_run.py $(REGISTER_PLANTED) tb/unit/register_tb.sv $(REGISTER_RTL)
	python3 tb/unit/planted_run.py --table $(REGISTER_PLANTED) --check unit-register --jobs $(UNIT_PLANT_JOBS) \
	  --out $(REGISTER_BUILD)/plant \
	  --build "$(REGISTER_VERILATOR) $(REGISTER_PLANT_CXX) -Mdir {dir} -o register_tb tb/unit/register_tb.sv {sources}" \
	  --run "timeout 60 {dir}/register_tb +verilator+seed+$(REGISTER_SEED)" $(REGISTER_RTL)
