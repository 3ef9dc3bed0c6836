# RELEASE
# Every release run from a clean checkout, each with its own log. The long top-level runs
# go side by side with the others: the place and route of four seeds first, then coverage,
# the netlist and four-state runs one after another. A failing run does not stop the
# others; the record lists every run and the target fails.
RELEASE_DIR := $(BUILD)/release
RELEASE_SERIAL := full-record tb-top-coverage tb-top-netlist tb-top-netlist-plant fourstate fourstate-plant
RELEASE_TB_JOBS ?= 10
RELEASE_FULL_JOBS ?= 4
RELEASE_COVERAGE_REASONS ?= runs/coverage-bringup-20261223/uncovered_reasons.txt

# One run: its log, then a "name pass|fail seconds" line in the status file
define release_run
start=$$(date +%s); \
if $(MAKE) --no-print-directory $(1) $(2) > $(RELEASE_DIR)/$(1).log 2>&1; then result=pass; else result=fail; fi; \
echo "$(1) $$result $$(( $$(date +%s) - start ))" | tee -a $(RELEASE_DIR)/status.txt
endef

.PHONY: release
release:
	@git diff --quiet HEAD -- || { echo "release: the checkout has uncommitted changes" >&2; exit 1; }
	@mkdir -p $(RELEASE_DIR)
	@rm -f $(RELEASE_DIR)/status.txt
	@echo "release of $$(git rev-parse HEAD), started $$(date -u +%FT%TZ)"
	$(MAKE) --no-print-directory $(TB_TOP_BUILD)/top/tb_top TB_TOP_JOBS=$(RELEASE_TB_JOBS)
	@( $(call release_run,tb-top-full,TB_TOP_JOBS=$(RELEASE_TB_JOBS)) ) & long=$$!; \
	for run in $(RELEASE_SERIAL); do \
	  $(call release_run,$$run,FULL_JOBS=$(RELEASE_FULL_JOBS) TB_TOP_COVERAGE_REASONS=$(RELEASE_COVERAGE_REASONS)); \
	done; \
	wait $$long
	python3 scripts/release_record.py --status $(RELEASE_DIR)/status.txt --build $(BUILD) \
	  --full-run $(FULL_RUN_DIR) --out $(RELEASE_DIR)/record.md
