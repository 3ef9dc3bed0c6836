# C++ coder model, host decoder and tools

MODEL_BUILD := $(BUILD)/model
MODEL_LIB := $(MODEL_BUILD)/libwtu.a
MODEL_INCLUDE := model/include
MODEL_BIN := $(MODEL_BUILD)/bin
MODEL_CXX ?= g++
MODEL_CXXFLAGS := -std=c++17 -O2 -Wall -Wextra -Werror -I$(MODEL_INCLUDE)

MODEL_SOURCES := $(wildcard model/src/*.cpp)
MODEL_OBJECTS := $(patsubst model/src/%.cpp,$(MODEL_BUILD)/obj/%.o,$(MODEL_SOURCES))
MODEL_TOOLS := wtu-stim wtu-code wtu-decode wtu-figures wtu-roundtrip wtu-command-check
MODEL_TOOL_BINS := $(addprefix $(MODEL_BIN)/,$(MODEL_TOOLS))

.PHONY: model-build model-selftest model-figures

model-build: $(MODEL_LIB) $(MODEL_TOOL_BINS)

$(MODEL_BUILD)/obj/%.o: model/src/%.cpp
	@mkdir -p $(@D)
	$(MODEL_CXX) $(MODEL_CXXFLAGS) -MMD -MP -c $< -o $@

$(MODEL_LIB): $(MODEL_OBJECTS)
	@mkdir -p $(@D)
	rm -f $@
	ar rcs $@ $^

$(MODEL_BUILD)/tools/%.o: model/tools/%.cpp
	@mkdir -p $(@D)
	$(MODEL_CXX) $(MODEL_CXXFLAGS) -MMD -MP -c $< -o $@

.SECONDARY: $(patsubst %,$(MODEL_BUILD)/tools/%.o,$(MODEL_TOOLS))

$(MODEL_BIN)/%: $(MODEL_BUILD)/tools/%.o $(MODEL_LIB)
	@mkdir -p $(@D)
	$(MODEL_CXX) $< $(MODEL_LIB) -o $@

-include $(wildcard $(MODEL_BUILD)/obj/*.d $(MODEL_BUILD)/tools/*.d $(MODEL_BUILD)/selftest/*.d)

# SMOKE TESTS
$(MODEL_BUILD)/selftest/%.o: model/selftest/%.cpp
	@mkdir -p $(@D)
	$(MODEL_CXX) $(MODEL_CXXFLAGS) -MMD -MP -c $< -o $@

$(MODEL_BUILD)/selftest/smoke: $(MODEL_BUILD)/selftest/smoke.o $(MODEL_LIB)
	$(MODEL_CXX) $< $(MODEL_LIB) -o $@

model-selftest: model-build $(MODEL_BUILD)/selftest/smoke
	$(MODEL_BUILD)/selftest/smoke
	model/selftest/tools.sh $(MODEL_BIN) $(MODEL_BUILD)/selftest/run

TEST_TARGETS += model-selftest

# COMPRESSION FIGURES (full-length, outside CI)
model-figures: model-build
	@mkdir -p $(MODEL_BUILD)/figures
	$(MODEL_BIN)/wtu-figures --cycles 1000000 --seed 1 > $(MODEL_BUILD)/figures/compression.md
	cat $(MODEL_BUILD)/figures/compression.md

FULL_TARGETS += model-figures

# COMMAND CHECK RATES (at least 2^24 misaligned pairs of each kind, outside CI)
.PHONY: model-command-check
model-command-check: model-build
	@mkdir -p $(MODEL_BUILD)/figures
	$(MODEL_BIN)/wtu-command-check --pairs 16777216 > $(MODEL_BUILD)/figures/command_check.md || \
	    { cat $(MODEL_BUILD)/figures/command_check.md; exit 1; }
	cat $(MODEL_BUILD)/figures/command_check.md

FULL_TARGETS += model-command-check
