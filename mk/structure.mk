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

# RESET DOMAINS
RESET_DOMAIN_DIR := $(STRUCTURE_DIR)/reset_domain
RESET_DOMAIN_CHECK := python3 scripts/structure/reset_as_data.py --sources flow/sources.f \
  --top wicket_tu_top --waivers tests/cases/structure/reset_as_data.txt

.PHONY: reset-domain-check
TEST_TARGETS += reset-domain-check

# Every flop that takes an asynchronously asserted reset as data must be reset by it too.
# The planted copy's write pointer takes the bridge reset and must show a finding that the
# design does not have. The plant is judged even when the design fails, and a run that
# cannot finish (status 2) fails the target either way.
reset-domain-check:
	@rm -rf $(RESET_DOMAIN_DIR) && mkdir -p $(RESET_DOMAIN_DIR)/plant
	@$(RESET_DOMAIN_CHECK) --work $(RESET_DOMAIN_DIR)/design --hits $(RESET_DOMAIN_DIR)/design.txt \
	  | tee $(RESET_DOMAIN_DIR)/design.log; design=$${PIPESTATUS[0]}; \
	if [ $$design -gt 1 ] || [ ! -f $(RESET_DOMAIN_DIR)/design.txt ]; then \
	  echo "reset-domain-check: the check did not run on the design"; exit 1; \
	fi; \
	python3 scripts/structure/reset_plant.py rtl/sram/page_ring.sv $(RESET_DOMAIN_DIR)/plant/page_ring.sv || exit 1; \
	plant=0; \
	$(RESET_DOMAIN_CHECK) --work $(RESET_DOMAIN_DIR)/plant --replace rtl/sram/page_ring.sv=$(RESET_DOMAIN_DIR)/plant/page_ring.sv \
	  --baseline $(RESET_DOMAIN_DIR)/design.txt > $(RESET_DOMAIN_DIR)/plant.log || plant=$$?; \
	if [ $$plant -ne 1 ] || ! grep -q '^FAIL' $(RESET_DOMAIN_DIR)/plant.log; then \
	  echo "reset-domain-check: planted copy not caught (status $$plant, see $(RESET_DOMAIN_DIR)/plant.log)"; exit 1; \
	fi; \
	grep '^FAIL' $(RESET_DOMAIN_DIR)/plant.log; \
	echo "reset-domain-check: planted copy caught"; \
	if [ $$design -ne 0 ]; then echo "reset-domain-check: the design has findings"; exit 1; fi; \
	echo "reset-domain-check: design passes"
