# CI
TEST_TARGETS += image-pack

.PHONY: print-test-targets ci-prepare
print-test-targets:
	@echo $(LINT_TARGETS) $(TEST_TARGETS)

# Inputs that several test targets read. The names are expanded in the recipe, since the
# files that set them are read after this one.
ci-prepare:
	$(MAKE) --no-print-directory $(MODEL_LIB) $(FULL_DIR)/wicket_tu.json

# One test target: its log, then a "name pass|fail seconds" line
CI_LOG ?= $(BUILD)/ci
ci-run-%:
	@mkdir -p $(CI_LOG)
	@start=$$(date +%s); \
	if $(MAKE) --no-print-directory $* >$(CI_LOG)/$*.log 2>&1; then result=pass; else result=fail; fi; \
	echo "$* $$result $$(( $$(date +%s) - start ))" | tee -a $(CI_LOG)/status.txt

# The top-level runs share the testbench that tb-top-env builds
ci-run-tb-top-smoke ci-run-tb-top-directed: ci-run-tb-top-env

# The SRAM test plants run the cycle-level testbench that unit-sram-test builds
ci-run-unit-sram-test-plant: ci-run-unit-sram-test
