# CODER LANES
CODER_BUILD := $(BUILD)/coder
CODER_RTL := rtl/core/compactor_pkg.sv rtl/core/coder_pkg.sv rtl/core/compactor_merge.sv \
             rtl/core/change_compactor.sv rtl/core/change_detector.sv rtl/core/run_length_coder.sv \
             rtl/core/pattern_source.sv rtl/core/port_admission.sv rtl/core/coder_lane.sv \
             rtl/core/coder_port.sv
CODER_MODEL_LIB := $(BUILD)/model/libwtu.a
CODER_SEED ?= 1

.PHONY: lint-coder unit-coder ooc-coder
LINT_TARGETS += lint-coder
TEST_TARGETS += unit-coder
FULL_TARGETS += ooc-coder

# Synthesis reads the sources through slang, which is stricter than Verilator
lint-coder:
	verilator --lint-only -Wall -Wno-DECLFILENAME --top-module coder_port $(CODER_RTL)
	yosys -q -p "read_slang $(CODER_RTL) --top coder_port" -p "hierarchy -check -top coder_port"

# The testbench links the C++ model, so the model library is built first
$(CODER_BUILD)/unit/coder_tb: tb/unit/coder_tb.sv tb/unit/coder_tb.cpp $(CODER_RTL) $(CODER_MODEL_LIB) \
                              model/include/wtu/model.hpp
	@mkdir -p $(@D)
	verilator --cc --exe --build --assert -j 3 -Wno-DECLFILENAME -Wno-SYNCASYNCNET \
	  --top-module coder_tb -Mdir $(@D) -o coder_tb \
	  -CFLAGS "-std=c++17 -O2 -I$(abspath model/include)" \
	  $(CODER_RTL) tb/unit/coder_tb.sv tb/unit/coder_tb.cpp $(abspath $(CODER_MODEL_LIB))

unit-coder: $(CODER_BUILD)/unit/coder_tb
	timeout 300 $< --seed $(CODER_SEED)

# One lane: detector, compactor and coder
CODER_LANE_RTL := rtl/core/compactor_pkg.sv rtl/core/coder_pkg.sv rtl/core/compactor_merge.sv \
                  rtl/core/change_compactor.sv rtl/core/change_detector.sv rtl/core/run_length_coder.sv \
                  rtl/core/coder_lane.sv

ooc-coder: flow/ooc/ooc.sh flow/ooc/ooc_report.py $(CODER_LANE_RTL)
	flow/ooc/ooc.sh -t coder_lane -c core_clk=133 -s "$(OOC_SEEDS)" -p $(OOC_PLACER) \
	  -o $(CODER_BUILD)/ooc $(CODER_LANE_RTL)

# Switch between the skid stream and the pattern source in admission
ADMISSION_RTL := rtl/core/coder_pkg.sv rtl/core/pattern_source.sv rtl/core/port_admission.sv
ADMISSION_VERILATOR := verilator --binary --timing --assert --timescale 1ps/1ps -Wno-DECLFILENAME -O2 \
                       -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O0"
# A deselect that reaches admission before the source's gap pass has run is rare in one
# seed's run (three of eight seeds made one), so every run goes over eight seeds.
ADMISSION_SEEDS ?= 1 2 3 4 5 6 7 8

.PHONY: unit-admission unit-admission-plant
TEST_TARGETS += unit-admission unit-admission-plant

$(CODER_BUILD)/unit/admission_tb: tb/unit/admission_tb.sv $(ADMISSION_RTL)
	@mkdir -p $(@D)
	$(ADMISSION_VERILATOR) -j 3 --top-module admission_tb -Mdir $(@D) -o admission_tb \
	  $(ADMISSION_RTL) tb/unit/admission_tb.sv

unit-admission: $(CODER_BUILD)/unit/admission_tb
	for seed in $(ADMISSION_SEEDS); do timeout 120 $< +verilator+seed+$$seed || exit 1; done

# Every planted copy of admission must fail the testbench by the check that its row names
unit-admission-plant: tb/unit/planted_run.py tests/cases/link/admission_planted.txt tb/unit/admission_tb.sv \
                      $(ADMISSION_RTL)
	python3 tb/unit/planted_run.py --table tests/cases/link/admission_planted.txt --check unit-admission \
	  --jobs $(UNIT_PLANT_JOBS) --out $(CODER_BUILD)/admission-plant \
	  --build '$(ADMISSION_VERILATOR) -j 1 --top-module admission_tb -Mdir {dir} -o admission_tb \
	    {sources} tb/unit/admission_tb.sv' \
	  --run 'for seed in $(ADMISSION_SEEDS); do timeout 120 {dir}/admission_tb +verilator+seed+$$seed \
	    +verilator+error+limit+1000000; done' \
	  $(ADMISSION_RTL)
