# STRUCTURAL CHECKS
STRUCTURE_DIR := $(BUILD)/structure
WRITE_BUS_RULES := --rule 'mask_write_enable=reset' --rule 'mask_write_(port|copy|word|data)=mask_reset'

.PHONY: r39-write-bus-reset
TEST_TARGETS += r39-write-bus-reset

# Only the staging write enable may take the reg reset. A copy whose bus
# flops take it must fail the same check.
r39-write-bus-reset:
	@mkdir -p $(STRUCTURE_DIR)/plant
	python3 scripts/structure/reset_fanin.py --source rtl/reg/register_file.sv --top register_file \
	  $(WRITE_BUS_RULES) --work $(STRUCTURE_DIR)/design
	python3 scripts/structure/write_bus_plant.py rtl/reg/register_file.sv $(STRUCTURE_DIR)/plant/register_file.sv
	if python3 scripts/structure/reset_fanin.py --source $(STRUCTURE_DIR)/plant/register_file.sv \
	     --top register_file $(WRITE_BUS_RULES) --work $(STRUCTURE_DIR)/plant > $(STRUCTURE_DIR)/plant/check.log; then \
	  echo "r39-write-bus-reset: planted copy passed the check"; exit 1; \
	fi
	@echo "r39-write-bus-reset: design passes, planted copy caught"
