# Read after the makefile that Verilator writes (-MAKEFLAGS "-f ..."). The test sequence
# of tb_top is one coroutine of about 190,000 lines, and g++ took 963 s on its file at -O2,
# 735 s at -O1 and 26 s at -O0. A file above 8 MB that holds an initial-block coroutine is
# built at -O0, and without the precompiled header, which holds the -O2 flags. The design's
# own evaluation stays at -O2.
LARGE_SOURCES := $(shell find . -maxdepth 1 -name '*.cpp' -size +8M -exec grep -l '___eval_initial__' {} +)
$(LARGE_SOURCES:.cpp=.o): CPPFLAGS += -O0
$(LARGE_SOURCES:.cpp=.o): VK_PCH_I_FAST = $(CFG_CXXFLAGS_PCH_I) $(VK_PCH_H)
