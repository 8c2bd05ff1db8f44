# Power unit checks, detection statistics and out-of-context timing
ROOT   := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../../..)
BUILD  ?= $(ROOT)/build/dsp
RTL    := $(addprefix $(ROOT)/rtl/dsp/,dsp_unit.v dsp_ram.v dsp_table_ram.v dsp_decibels.v dsp_log_serial.v)
MODEL  := $(addprefix $(ROOT)/model/src/,dsp_power.cpp dsp_requantizer.cpp dsp_tone.cpp)
HERE   := $(ROOT)/verif/unit/dsp
CXX    ?= g++
FLAGS  := -std=c++17 -O2 -Wall -Wextra -I$(ROOT)/model/src -I$(HERE)
SEEDS  ?= 1 2 3
FRAMES ?= 12000

all: lint test

lint:
	verilator --lint-only -Wall -Wno-UNUSEDSIGNAL $(RTL) --top-module dsp_unit

$(BUILD)/tb/Vdsp_unit: $(RTL) $(MODEL) $(HERE)/dsp_unit_tb.cpp $(HERE)/channel_scene.h $(wildcard $(ROOT)/model/src/dsp_*.h)
	@mkdir -p $(BUILD)/tb
	verilator --cc --exe --build -j 2 -O2 --Mdir $(BUILD)/tb --top-module dsp_unit \
	  -CFLAGS "-std=c++17 -O2 -I$(ROOT)/model/src -I$(HERE)" \
	  $(RTL) $(HERE)/dsp_unit_tb.cpp $(MODEL) -o Vdsp_unit

# Fails on any mismatch between RTL and model, on a lost output, a wrong counter or a late reply
test: $(BUILD)/tb/Vdsp_unit restarts
	@for s in $(SEEDS); do $(BUILD)/tb/Vdsp_unit --seed $$s --frames $(FRAMES) || exit 1; done

# Two restarts 1 to 300 cycles apart, by input and by rst, between loaded and compared traffic
restarts: $(BUILD)/tb/Vdsp_unit
	@for s in $(SEEDS); do $(BUILD)/tb/Vdsp_unit --seed $$s --case restarts || exit 1; done

# Line coverage of the RTL over one seed, annotated sources in $(BUILD)/coverage/annotated
coverage:
	@mkdir -p $(BUILD)/coverage
	verilator --cc --exe --build -j 2 -O2 --coverage-line --Mdir $(BUILD)/coverage/obj --top-module dsp_unit \
	  -CFLAGS "-std=c++17 -O2 -I$(ROOT)/model/src -I$(HERE)" \
	  $(RTL) $(HERE)/dsp_unit_tb.cpp $(MODEL) -o Vdsp_unit
	cd $(BUILD)/coverage && ./obj/Vdsp_unit --seed 1 --frames $(FRAMES)
	verilator_coverage --annotate $(BUILD)/coverage/annotated $(BUILD)/coverage/coverage.dat

$(BUILD)/tone_statistics: $(HERE)/tone_statistics.cpp $(HERE)/channel_scene.h $(MODEL) $(wildcard $(ROOT)/model/src/dsp_*.h)
	@mkdir -p $(BUILD)
	$(CXX) $(FLAGS) $(HERE)/tone_statistics.cpp $(MODEL) -o $@

$(BUILD)/model_speed: $(HERE)/model_speed.cpp $(MODEL) $(wildcard $(ROOT)/model/src/dsp_*.h)
	@mkdir -p $(BUILD)
	$(CXX) $(FLAGS) $(HERE)/model_speed.cpp $(MODEL) -o $@

STATS_SECONDS ?= 1
STATS_SEEDS ?= 2
stats: $(BUILD)/tone_statistics
	$(BUILD)/tone_statistics --seconds $(STATS_SECONDS) --seeds $(STATS_SEEDS)

speed: $(BUILD)/model_speed
	$(BUILD)/model_speed --frames

# Out-of-context synthesis and place and route at 136.5 MHz
ooc:
	@mkdir -p $(BUILD)/ooc
	yosys -q -l $(BUILD)/ooc/yosys.log -p "read_verilog $(RTL); synth_ecp5 -top dsp_unit -json $(BUILD)/ooc/dsp_unit.json; stat"
	nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context --freq 136.5 --placer static \
	  --json $(BUILD)/ooc/dsp_unit.json --report $(BUILD)/ooc/report.json --placed-svg $(BUILD)/ooc/placed.svg \
	  -l $(BUILD)/ooc/nextpnr.log

.PHONY: all lint test restarts coverage stats speed ooc
