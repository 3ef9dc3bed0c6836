# Top-level targets. Each area adds its rules in mk/<area>.mk.
SHELL := /bin/bash
.DELETE_ON_ERROR:
BUILD ?= build
export TMPDIR ?= /tmp

.PHONY: all lint test image model full help
all: test

LINT_TARGETS :=
TEST_TARGETS :=
IMAGE_TARGETS :=
MODEL_TARGETS :=
FULL_TARGETS :=

# Planted copies built and run side by side by each unit's plant target. CI sets more,
# since it runs one target at a time on an otherwise idle machine.
UNIT_PLANT_JOBS ?= 3

include $(sort $(wildcard mk/*.mk))

lint: $(LINT_TARGETS)
test: lint $(TEST_TARGETS)
image: $(IMAGE_TARGETS)
model: $(MODEL_TARGETS)
full: $(FULL_TARGETS)

help:
	@echo "lint test image model full"
