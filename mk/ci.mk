# CI
TEST_TARGETS += image-pack

.PHONY: print-test-targets
print-test-targets:
	@echo $(LINT_TARGETS) $(TEST_TARGETS)
