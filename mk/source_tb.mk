# PATTERN SOURCE UNIT TESTBENCH
SOURCE_TB_BUILD := $(BUILD)/source-tb
SOURCE_TB_RTL := rtl/core/pattern_source.sv
SOURCE_TB_SEEDS ?= 1 2 3

# Most of a build is the C++ of Verilator's own library, so it is compiled
# without optimisation; a run then takes about a second.
SOURCE_TB_VERILATOR := verilator --binary --timing --assert --timescale 1ns/1ps -Wno-DECLFILENAME -O2 \
                       --unroll-count 4 -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O0 OPT_GLOBAL=-O0"

.PHONY: unit-source unit-source-plant
TEST_TARGETS += unit-source unit-source-plant

# The testbench takes its expected words from the model library
$(SOURCE_TB_BUILD)/unit/source_tb: tb/unit/source_tb.sv $(SOURCE_TB_RTL) $(MODEL_LIB)
	@mkdir -p $(@D)
	$(SOURCE_TB_VERILATOR) -j 3 --top-module source_tb -Mdir $(@D) -o source_tb \
	  $(SOURCE_TB_RTL) tb/unit/source_tb.sv $(abspath $(MODEL_LIB))

unit-source: $(SOURCE_TB_BUILD)/unit/source_tb
	for seed in $(SOURCE_TB_SEEDS); do timeout 300 $< +verilator+seed+$$seed || exit 1; done

# Every planted copy of the source must fail the testbench by the check that its row
# names. The unit's own assertions would stop a run at their first failure, so the
# planted runs go on past them.
SOURCE_TB_PLANTED := tests/cases/source/planted.txt

unit-source-plant: tb/unit/planted_run.py $(SOURCE_TB_PLANTED) tb/unit/source_tb.sv $(SOURCE_TB_RTL) $(MODEL_LIB)
	python3 tb/unit/planted_run.py --table $(SOURCE_TB_PLANTED) --check unit-source --jobs $(UNIT_PLANT_JOBS) \
	  --out $(SOURCE_TB_BUILD)/plant \
	  --build '$(SOURCE_TB_VERILATOR) -j 1 --top-module source_tb -Mdir {dir} -o source_tb \
	    {sources} tb/unit/source_tb.sv $(abspath $(MODEL_LIB))' \
	  --run "timeout 300 {dir}/source_tb +verilator+seed+$(firstword $(SOURCE_TB_SEEDS)) +verilator+error+limit+1000000" \
	  $(SOURCE_TB_RTL)
