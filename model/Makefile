# Bit-exact model, GSM coding library and scenario generator
ROOT  := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
BUILD ?= $(ROOT)/build/model
CXX   ?= g++
CXXFLAGS ?= -std=c++17 -O2 -Wall -Wextra -g
CPPFLAGS += -I$(ROOT)/model/src -I$(ROOT)/model/gsm -I$(ROOT)/model/gen

LIB_SOURCES  := $(wildcard $(ROOT)/model/src/*.cpp $(ROOT)/model/gsm/*.cpp $(ROOT)/model/gen/*.cpp)
LIB_SOURCES  := $(filter-out %_main.cpp,$(LIB_SOURCES))
LIB_OBJECTS  := $(patsubst $(ROOT)/model/%.cpp,$(BUILD)/obj/%.o,$(LIB_SOURCES))
TOOL_SOURCES := $(wildcard $(ROOT)/model/*/*_main.cpp)
TOOLS        := $(patsubst %_main.cpp,$(BUILD)/bin/%,$(notdir $(TOOL_SOURCES)))
TEST_SOURCES := $(wildcard $(ROOT)/model/tests/test_*.cpp)
TESTS        := $(patsubst $(ROOT)/model/tests/%.cpp,$(BUILD)/tests/%,$(TEST_SOURCES))

all: $(BUILD)/libakebia.a $(TOOLS) $(TESTS)

$(BUILD)/obj/%.o: $(ROOT)/model/%.cpp
	@mkdir -p $(dir $@)
	$(CXX) $(CPPFLAGS) $(CXXFLAGS) -MMD -MP -c $< -o $@

$(BUILD)/libakebia.a: $(LIB_OBJECTS)
	@mkdir -p $(dir $@)
	rm -f $@ && ar rcs $@ $^

$(BUILD)/bin/%: $(ROOT)/model/*/%_main.cpp $(BUILD)/libakebia.a
	@mkdir -p $(dir $@)
	$(CXX) $(CPPFLAGS) $(CXXFLAGS) $< $(BUILD)/libakebia.a -o $@

$(BUILD)/tests/%: $(ROOT)/model/tests/%.cpp $(BUILD)/libakebia.a
	@mkdir -p $(dir $@)
	$(CXX) $(CPPFLAGS) $(CXXFLAGS) $< $(BUILD)/libakebia.a -o $@

# Every test binary must exist and exit 0; an empty test list is a failure
test: all
	@test -n "$(TESTS)" || { echo "no model tests found"; exit 1; }
	@pass=0; fail=0; for t in $(TESTS); do \
	  if $$t; then pass=$$((pass+1)); else echo "FAIL $$t"; fail=$$((fail+1)); fi; \
	done; echo "model tests: $$pass passed, $$fail failed"; test $$fail -eq 0

-include $(LIB_OBJECTS:.o=.d)
.PHONY: all test
