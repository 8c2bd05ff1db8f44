# Unit testbench of the synchronization-burst engine: RTL in Verilator against the model
ROOT   := $(abspath ../../..)
BUILD  ?= $(ROOT)/build/sch
CXX    ?= g++
CXXFLAGS := -std=c++17 -O2 -Wall -Wextra
CPPFLAGS := -I$(ROOT)/model/src -I$(ROOT)/model/gsm

MODEL_SOURCES := $(wildcard $(ROOT)/model/src/sch_engine.cpp $(ROOT)/model/src/sch_stimulus.cpp) \
                 $(wildcard $(ROOT)/model/gsm/*.cpp)
MODEL_OBJECTS := $(patsubst $(ROOT)/model/%.cpp,$(BUILD)/unit/obj/%.o,$(MODEL_SOURCES))
RTL := $(ROOT)/rtl/engine/sch_engine.v $(ROOT)/rtl/engine/sch_acs.v $(ROOT)/rtl/engine/sch_rom.v

BURSTS ?= 200

all: test

$(BUILD)/unit/obj/%.o: $(ROOT)/model/%.cpp
	@mkdir -p $(dir $@)
	$(CXX) $(CPPFLAGS) $(CXXFLAGS) -MMD -MP -c $< -o $@

$(BUILD)/unit/libsch.a: $(MODEL_OBJECTS)
	rm -f $@ && ar rcs $@ $^

$(BUILD)/unit/sch_sweep: $(ROOT)/model/src/sch_sweep_main.cpp $(BUILD)/unit/libsch.a
	$(CXX) $(CPPFLAGS) $(CXXFLAGS) $^ -o $@

$(BUILD)/unit/sch_rom: $(ROOT)/model/src/sch_rom_main.cpp $(BUILD)/unit/libsch.a
	$(CXX) $(CPPFLAGS) $(CXXFLAGS) $^ -o $@

# The committed ROM must match the model's tables
rom-check: $(BUILD)/unit/sch_rom
	$(BUILD)/unit/sch_rom | diff -q - $(ROOT)/rtl/engine/sch_rom.v

lint:
	verilator --lint-only -Wall --top-module sch_engine $(RTL)

# Out-of-context synthesis and place and route at 76.8 MHz plus a third
ooc: $(RTL)
	@mkdir -p $(BUILD)/ooc
	yosys -q -l $(BUILD)/ooc/yosys.log -p "read_verilog $(RTL); synth_ecp5 -top sch_engine -json $(BUILD)/ooc/sch_engine.json; tee -o $(BUILD)/ooc/stat.txt stat"
	nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context --freq 102.4 --placer static \
	  --json $(BUILD)/ooc/sch_engine.json --report $(BUILD)/ooc/report.json -l $(BUILD)/ooc/nextpnr.log
	nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context --freq 102.4 --placer static --seed 2 \
	  --json $(BUILD)/ooc/sch_engine.json --report $(BUILD)/ooc/report_seed2.json -l $(BUILD)/ooc/nextpnr_seed2.log

$(BUILD)/unit/obj_dir/Vsch_engine: $(RTL) sch_tb.cpp $(BUILD)/unit/libsch.a
	verilator --cc --exe --build -j 2 --top-module sch_engine \
	  -CFLAGS "-std=c++17 -O2 $(CPPFLAGS)" -LDFLAGS "$(BUILD)/unit/libsch.a" \
	  --Mdir $(BUILD)/unit/obj_dir $(RTL) $(abspath sch_tb.cpp) > $(BUILD)/unit/verilator.log 2>&1 \
	  || { tail -30 $(BUILD)/unit/verilator.log; exit 1; }

test: rom-check lint xcheck $(BUILD)/unit/obj_dir/Vsch_engine
	$(BUILD)/unit/obj_dir/Vsch_engine $(BURSTS)

# Four-state run: no unknown control output after reset
xcheck: $(RTL) sch_reset_tb.v
	@mkdir -p $(BUILD)/unit
	iverilog -g2005 -Wall -o $(BUILD)/unit/reset_tb sch_reset_tb.v $(RTL)
	vvp -n $(BUILD)/unit/reset_tb > $(BUILD)/unit/reset_tb.log
	@cat $(BUILD)/unit/reset_tb.log
	@grep -q "^1 passed, 0 failed" $(BUILD)/unit/reset_tb.log

sweep: $(BUILD)/unit/sch_sweep
	$(BUILD)/unit/sch_sweep 500 0
	$(BUILD)/unit/sch_sweep 500 1

-include $(MODEL_OBJECTS:.o=.d)
.PHONY: all test lint sweep rom-check xcheck ooc
