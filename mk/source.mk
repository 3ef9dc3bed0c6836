# PATTERN SOURCE AND LINK COUNTERS
SOURCE_BUILD := $(BUILD)/core-source

.PHONY: ooc-source unit-link-plant
TEST_TARGETS += unit-link-plant
FULL_TARGETS += ooc-source

ooc-source: $(OOC_FLOW) rtl/core/pattern_source.sv
	flow/ooc/ooc.sh -t pattern_source -c core_clk=133.33 -s "$(OOC_SEEDS)" -p $(OOC_PLACER) \
	  -o $(SOURCE_BUILD)/ooc rtl/core/pattern_source.sv

# Each fault of the table, planted in a copy of the link RTL, must fail unit-link's testbench
unit-link-plant: tb/unit/link_plant.py tests/cases/link/plants.json $(LINK_RTL) $(LINK_TB) rtl/clocking/reset_sync.sv
	python3 tb/unit/link_plant.py --table tests/cases/link/plants.json --jobs $(UNIT_PLANT_JOBS) \
	  --sources "$(LINK_RTL) rtl/clocking/reset_sync.sv" --testbench "$(LINK_TB)" \
	  --out $(SOURCE_BUILD)/link-plant
