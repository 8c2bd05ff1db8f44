# Scheduler unit testbench: RTL in Verilator against the C++ model
ROOT  := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../../..)
BUILD ?= $(ROOT)/build/sched/tb
RTL   := $(ROOT)/rtl/sched/scheduler.v
MODEL := $(ROOT)/model/src/scheduler.cpp $(ROOT)/model/src/sched_records.cpp
BENCH := $(BUILD)/Vscheduler
WINDOW := $(BUILD)/window_check
ENGINE := $(ROOT)/model/src/sch_engine.cpp $(wildcard $(ROOT)/model/gsm/*.cpp)

# The bench peeks at the controller's idle state to present one input at a time
VFLAGS := --cc --exe --build -j 2 -Wall --top-module scheduler \
          -CFLAGS "-std=c++17 -O2 -I$(ROOT)/model/src" -MAKEFLAGS "OPT_FAST=-O2 OPT_SLOW=-O1" \
          -O3 --x-assign fast --x-initial fast --Mdir $(BUILD)

CASES := \
	"--case basic --seed 1 --length 3.0 --false-rate 5" \
	"--case forty --seed 2 --length 2.5 --latency 1.5e-3" \
	"--case churn --seed 3 --length 8.0 --false-rate 40" \
	"--case faults --seed 4 --length 2.5 --false-rate 10 --fault-rate 0.2 --power-every 2000" \
	"--case epoch --seed 5 --length 3.0 --false-rate 5" \
	"--case reset --seed 6 --length 2.2 --false-rate 5 --power-every 3000" \
	"--case duplicates --seed 7 --length 6.5 --false-rate 20 --jitter 1 --search 20" \
	"--case pulled --seed 8 --length 2.5 --false-rate 5" \
	"--case ring_reset --seed 9 --length 2.2"

all: test

$(BENCH): $(RTL) $(MODEL) $(wildcard $(ROOT)/model/src/sched*.h $(ROOT)/model/src/dsp_tone.h $(ROOT)/model/src/dsp_power.h) tb_scheduler.cpp
	@mkdir -p $(BUILD)
	verilator $(VFLAGS) $(RTL) $(abspath tb_scheduler.cpp) $(MODEL) -o Vscheduler

$(WINDOW): window_check.cpp $(ROOT)/model/src/scheduler.h $(ENGINE)
	@mkdir -p $(BUILD)
	g++ -std=c++17 -O2 -Wall -Wextra -I$(ROOT)/model/src -I$(ROOT)/model/gsm $(abspath window_check.cpp) $(ENGINE) -o $@

# Every case must run and pass; a case that cannot run counts as a failure
test: $(BENCH) $(WINDOW)
	$(WINDOW)
	@fail=0; for c in $(CASES); do \
	  if ! $(BENCH) $$c; then echo "FAIL $$c"; fail=$$((fail+1)); fi; \
	done; echo "scheduler cases failed: $$fail"; test $$fail -eq 0

lint:
	verilator --lint-only -Wall $(RTL)

.PHONY: all test lint
