# Unit testbench of the C/I measurement engine: RTL in Verilator against the model
ROOT   := $(abspath ../../..)
BUILD  ?= $(ROOT)/build/ci
CXX    ?= g++
CXXFLAGS := -std=c++17 -O2 -Wall -Wextra
CPPFLAGS := -I$(ROOT)/model/src -I$(ROOT)/model/gsm -I$(ROOT)/model/gen

MODEL_SOURCES := $(addprefix $(ROOT)/model/src/,ci_engine.cpp ci_stimulus.cpp sch_engine.cpp channelizer.cpp \
                   dsp_power.cpp dsp_requantizer.cpp dsp_tone.cpp) \
                 $(filter-out %_main.cpp,$(wildcard $(ROOT)/model/gen/*.cpp)) $(wildcard $(ROOT)/model/gsm/*.cpp)
MODEL_OBJECTS := $(patsubst $(ROOT)/model/%.cpp,$(BUILD)/unit/obj/%.o,$(MODEL_SOURCES))

# The engine and its own submodules; sch_*.v and rtl/common are found by module name
TOP := $(ROOT)/rtl/engine/ci_engine.v
RTL := $(TOP) $(filter-out $(TOP),$(wildcard $(ROOT)/rtl/engine/ci_*.v))
SEARCH := -y $(ROOT)/rtl/engine -y $(ROOT)/rtl/common

BURSTS ?= 240
SEED ?= 7

all: test

# A missing engine is a failure, never a skip
rtl-present:
	@test -f $(TOP) || { echo "FAIL: $(TOP) does not exist, so the C/I engine cannot be tested"; exit 1; }

$(BUILD)/unit/obj/%.o: $(ROOT)/model/%.cpp
	@mkdir -p $(dir $@)
	$(CXX) $(CPPFLAGS) $(CXXFLAGS) -MMD -MP -c $< -o $@

$(BUILD)/unit/libci.a: $(MODEL_OBJECTS)
	rm -f $@ && ar rcs $@ $^

lint: rtl-present
	verilator --lint-only -Wall --top-module ci_engine $(SEARCH) $(RTL)

$(BUILD)/unit/obj_dir/Vci_engine: $(RTL) ci_tb.cpp $(BUILD)/unit/libci.a | rtl-present
	@mkdir -p $(BUILD)/unit
	rm -f $@
	verilator --cc --exe --build -j 1 --top-module ci_engine $(SEARCH) \
	  -CFLAGS "-std=c++17 -O2 $(CPPFLAGS)" -LDFLAGS "$(BUILD)/unit/libci.a" \
	  --Mdir $(BUILD)/unit/obj_dir $(RTL) $(abspath ci_tb.cpp) > $(BUILD)/unit/verilator.log 2>&1 \
	  || { tail -30 $(BUILD)/unit/verilator.log; exit 1; }

test: lint xcheck $(BUILD)/unit/obj_dir/Vci_engine
	$(BUILD)/unit/obj_dir/Vci_engine $(BURSTS) $(SEED)

# Planted faults, each in a wrapper around a renamed copy of the engine; each must make the run fail.
# The drift fault takes u a cycle early inside the copy, so the last drift sum of each bit sees the next bit.
PLANTS := record fetch reset drift
plant: rtl-present $(BUILD)/unit/libci.a
	@for p in $(PLANTS); do \
	  dir=$(BUILD)/plant/$$p; mkdir -p $$dir; \
	  sed 's/^\(\s*\)module\s\+ci_engine\b/\1module ci_engine_core/' $(TOP) > $$dir/ci_engine_core.v; \
	  if [ $$p = drift ]; then \
	    sed -i 's/\(S_BURST_RESIDUAL\] \&\& inner == 5.d\)3/\12/' $$dir/ci_engine_core.v; \
	    grep -q "S_BURST_RESIDUAL\] && inner == 5.d2" $$dir/ci_engine_core.v \
	      || { echo "FAIL: planted fault drift could not be applied"; exit 1; }; \
	  fi; \
	  verilator --cc --exe --build -j 1 --top-module ci_engine -DPLANT_$$p $(SEARCH) \
	    -CFLAGS "-std=c++17 -O2 $(CPPFLAGS)" -LDFLAGS "$(BUILD)/unit/libci.a" --Mdir $$dir/obj_dir \
	    $(abspath plant.v) $$dir/ci_engine_core.v $(filter-out $(TOP),$(RTL)) $(abspath ci_tb.cpp) > $$dir/verilator.log 2>&1 \
	    || { tail -20 $$dir/verilator.log; exit 1; }; \
	  if $$dir/obj_dir/Vci_engine 60 $(SEED) > $$dir/run.log 2>&1; then \
	    echo "FAIL: planted fault $$p was not caught"; exit 1; \
	  else echo "planted fault $$p caught: $$(grep -m1 MISMATCH $$dir/run.log || tail -1 $$dir/run.log)"; fi; \
	done

-include $(MODEL_OBJECTS:.o=.d)
# Four-state run: no unknown control output after reset and after a reset in mid-job
xcheck: rtl-present
	@mkdir -p $(BUILD)/unit
	iverilog -g2005 -o $(BUILD)/unit/reset_tb $(ROOT)/verif/unit/ci/ci_reset_tb.v $(RTL) $(ROOT)/rtl/engine/sch_rom.v
	vvp -n $(BUILD)/unit/reset_tb > $(BUILD)/unit/reset_tb.log
	@cat $(BUILD)/unit/reset_tb.log
	@grep -q "^1 passed, 0 failed" $(BUILD)/unit/reset_tb.log

.PHONY: all test lint plant rtl-present xcheck
