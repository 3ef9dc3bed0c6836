# PIN PLAN
PINPLAN_DIR := scripts/pinplan
PINPLAN_CASES := tests/cases/pinplan

.PHONY: pinplan pinplan-check pinplan-rtl-check pinplan-selftest
LINT_TARGETS += pinplan-check pinplan-rtl-check
TEST_TARGETS += pinplan-selftest

# Rewrites constraints/wicket_tu.lpf and the tables of doc/pinout.rst from the plan
pinplan:
	python3 $(PINPLAN_DIR)/pinplan.py write

pinplan-check:
	python3 $(PINPLAN_DIR)/pinplan.py check
	python3 $(PINPLAN_DIR)/check_freeze.py

pinplan-rtl-check:
	python3 $(PINPLAN_DIR)/check_freeze.py --rtl rtl/wicket_tu_top.sv

pinplan-selftest:
	python3 $(PINPLAN_DIR)/selftest.py $(PINPLAN_CASES)/cases.txt
