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

include $(sort $(wildcard mk/*.mk))

lint: $(LINT_TARGETS)
test: lint $(TEST_TARGETS)
image: $(IMAGE_TARGETS)
model: $(MODEL_TARGETS)
full: $(FULL_TARGETS)

help:
	@echo "lint test image model full"
