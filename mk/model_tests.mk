# MODEL UNIT TESTS

MODEL_TESTS_BUILD := $(BUILD)/model_tests
MODEL_TESTS_LIB := $(BUILD)/model/libwtu.a
MODEL_TESTS_CXX ?= g++
MODEL_TESTS_CXXFLAGS := -std=c++17 -O2 -Wall -Wextra -Imodel/include -Itests/model
MODEL_TESTS_SOURCES := $(wildcard tests/model/*.cpp)
MODEL_TESTS_OBJECTS := $(patsubst tests/model/%.cpp,$(MODEL_TESTS_BUILD)/%.o,$(MODEL_TESTS_SOURCES))
MODEL_TESTS_RUNNER := $(MODEL_TESTS_BUILD)/model_tests

.PHONY: model-test
TEST_TARGETS += model-test

$(MODEL_TESTS_BUILD)/%.o: tests/model/%.cpp
	@mkdir -p $(@D)
	$(MODEL_TESTS_CXX) $(MODEL_TESTS_CXXFLAGS) -MMD -MP -c $< -o $@

$(MODEL_TESTS_RUNNER): $(MODEL_TESTS_OBJECTS) $(MODEL_TESTS_LIB)
	$(MODEL_TESTS_CXX) $^ -o $@

-include $(wildcard $(MODEL_TESTS_BUILD)/*.d)

# Planted faults in copies of the model, each to be caught by the tests its row names
MODEL_TESTS_PLANTED := tests/cases/model/planted.txt
MODEL_TESTS_COVERED := tests/model/test_source.cpp tests/model/test_commands.cpp tests/model/test_packets_bringup.cpp
MODEL_TESTS_PLANT := python3 tests/model/plant_model.py --table $(MODEL_TESTS_PLANTED) --library $(MODEL_TESTS_LIB) \
  --runner $(MODEL_TESTS_RUNNER) --out $(MODEL_TESTS_BUILD)/plant --cxx $(MODEL_TESTS_CXX) \
  --flags="$(filter-out -Werror,$(MODEL_CXXFLAGS))" $(addprefix --cover ,$(MODEL_TESTS_COVERED)) --jobs 3

# The planted run must fail every one of its tests, or the checks themselves are broken
model-test: model-build $(MODEL_TESTS_RUNNER)
	set -o pipefail; timeout 1200 $(MODEL_TESTS_RUNNER) | tee $(MODEL_TESTS_BUILD)/results.txt
	tail -n 1 $(MODEL_TESTS_BUILD)/results.txt | grep -Eq '^[1-9][0-9]* passed, 0 failed$$'
	planted=$$($(MODEL_TESTS_RUNNER) --list | grep -c '(planted)'); \
	if timeout 600 $(MODEL_TESTS_RUNNER) --planted > $(MODEL_TESTS_BUILD)/planted.txt; then \
	    echo "model-test: the planted run passed" >&2; exit 1; fi; \
	if [ "$$planted" -lt 1 ] || [ "$$(tail -n 1 $(MODEL_TESTS_BUILD)/planted.txt)" != "0 passed, $$planted failed" ]; then \
	    echo "model-test: $$planted planted faults, planted run ended with: $$(tail -n 1 $(MODEL_TESTS_BUILD)/planted.txt)" >&2; exit 1; fi
	$(MODEL_TESTS_PLANT) $(MODEL_TESTS_OBJECTS)
