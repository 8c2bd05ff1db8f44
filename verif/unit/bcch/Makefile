# Unit testbench of the BCCH engine: RTL in Verilator against the model
ROOT   := $(abspath ../../..)
BUILD  ?= $(ROOT)/build/bcch
CXX    ?= g++
CXXFLAGS := -std=c++17 -O2 -Wall -Wextra
CPPFLAGS := -I$(ROOT)/model/src -I$(ROOT)/model/gsm -I$(ROOT)/model/gen

MODEL_SOURCES := $(ROOT)/model/src/bcch_engine.cpp $(ROOT)/model/src/bcch_stimulus.cpp \
                 $(ROOT)/model/src/sch_engine.cpp $(ROOT)/model/src/sch_stimulus.cpp \
                 $(ROOT)/model/gen/channel.cpp $(wildcard $(ROOT)/model/gsm/*.cpp)
MODEL_OBJECTS := $(patsubst $(ROOT)/model/%.cpp,$(BUILD)/unit/obj/%.o,$(MODEL_SOURCES))

# The engine's own submodules and the shared ones are found by module name
TOP   := $(ROOT)/rtl/engine/bcch_engine.v
RTL   := $(TOP) $(wildcard $(ROOT)/rtl/engine/bcch_*.v $(ROOT)/rtl/engine/sch_*.v $(ROOT)/rtl/common/*.v)
PATHS := -y $(ROOT)/rtl/engine -y $(ROOT)/rtl/common

BLOCKS ?= 208
SEED   ?= 5
JOBS   ?= 2

all: test

test: run lint xcheck

# A missing RTL is a failure, never a skip
rtl-present:
	@test -f $(TOP) || { echo "FAIL: $(TOP) not found, the BCCH engine RTL is not in the tree"; exit 1; }

$(BUILD)/unit/obj/%.o: $(ROOT)/model/%.cpp
	@mkdir -p $(dir $@)
	$(CXX) $(CPPFLAGS) $(CXXFLAGS) -MMD -MP -c $< -o $@

$(BUILD)/unit/libbcch.a: $(MODEL_OBJECTS)
	rm -f $@ && ar rcs $@ $^

lint: rtl-present
	verilator --lint-only -Wall --top-module bcch_engine $(PATHS) $(TOP)

$(BUILD)/unit/obj_dir/Vbcch_engine: rtl-present $(RTL) bcch_tb.cpp $(BUILD)/unit/libbcch.a
	@mkdir -p $(BUILD)/unit
	verilator --cc --exe --build -j $(JOBS) -Wno-fatal --top-module bcch_engine $(PATHS) \
	  -CFLAGS "-std=c++17 -O2 $(CPPFLAGS)" -LDFLAGS "$(BUILD)/unit/libbcch.a" \
	  --Mdir $(BUILD)/unit/obj_dir $(TOP) $(abspath bcch_tb.cpp) > $(BUILD)/unit/verilator.log 2>&1 \
	  || { tail -30 $(BUILD)/unit/verilator.log; exit 1; }

run: $(BUILD)/unit/obj_dir/Vbcch_engine
	$(BUILD)/unit/obj_dir/Vbcch_engine $(BLOCKS) $(SEED)

-include $(MODEL_OBJECTS:.o=.d)
# Four-state run: no unknown control output after reset
xcheck: rtl-present
	@mkdir -p $(BUILD)/unit
	iverilog -g2005 -o $(BUILD)/unit/reset_tb $(ROOT)/verif/unit/bcch/bcch_reset_tb.v \
	  $(wildcard $(ROOT)/rtl/engine/bcch_*.v $(ROOT)/rtl/engine/sch_*.v) $(ROOT)/rtl/common/ram_sdp_outreg.v
	vvp -n $(BUILD)/unit/reset_tb > $(BUILD)/unit/reset_tb.log
	@cat $(BUILD)/unit/reset_tb.log
	@grep -q "^1 passed, 0 failed" $(BUILD)/unit/reset_tb.log

.PHONY: all test run lint rtl-present xcheck
