# Unit testbench of the slot-power profiler and the snapshot reader (Verilator, against the C++ models)
ROOT  := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../../..)
HERE  := $(ROOT)/verif/unit/prof
BUILD ?= $(ROOT)/build/prof/unit

# RTL_DIR and STANDIN_CPP let the bench be tried on a stand-in module kept outside the tree
RTL_DIR ?= $(ROOT)/rtl/prof
STANDIN_CPP ?=
RTL := $(wildcard $(RTL_DIR)/*.v) $(wildcard $(ROOT)/rtl/common/*.v)

MODEL_SOURCES := $(addprefix $(ROOT)/model/src/,slot_profiler.cpp snapshot_reader.cpp dsp_power.cpp packets.cpp \
                   ring.cpp channelizer.cpp) $(wildcard $(ROOT)/model/gen/*.cpp) $(wildcard $(ROOT)/model/gsm/*.cpp)
MODEL_SOURCES := $(filter-out %_main.cpp,$(MODEL_SOURCES))
MODEL_OBJECTS := $(patsubst $(ROOT)/model/%.cpp,$(BUILD)/model/%.o,$(MODEL_SOURCES))
MODEL_LIB     := $(BUILD)/model/libprofmodel.a
INCLUDES      := -I$(ROOT)/model/src -I$(ROOT)/model/gen -I$(ROOT)/model/gsm

VFLAGS := --cc --exe --build -j 1 -Wall -Wno-DECLFILENAME -O3 --x-assign fast --x-initial fast \
          -CFLAGS "-std=c++17 -O2 $(INCLUDES)" -MAKEFLAGS "OPT_FAST=-O2 OPT_SLOW=-O1" -LDFLAGS "$(MODEL_LIB)"

PROFILER_CASES := "--case r3 --ms 150 --seed 1" "--case r31 --ms 200 --seed 2" "--case updates --seed 3"
READER_CASES   := table chain125 chain126 contention stale reset freed

all: test

# The modules are checked first, so that a missing one fails here and never counts as a pass
rtl-present:
	@for module in slot_profiler snapshot_reader; do \
	  test -f $(RTL_DIR)/$$module.v || { echo "FAIL: $(RTL_DIR)/$$module.v is missing"; exit 1; }; \
	done

$(BUILD)/model/%.o: $(ROOT)/model/%.cpp
	@mkdir -p $(dir $@)
	g++ -std=c++17 -O2 $(INCLUDES) -c $< -o $@

$(MODEL_LIB): $(MODEL_OBJECTS)
	rm -f $@ && ar rcs $@ $^

$(BUILD)/profiler/Vslot_profiler: $(MODEL_LIB) $(HERE)/tb_profiler.cpp $(RTL) $(STANDIN_CPP) | rtl-present
	@mkdir -p $(BUILD)/profiler
	verilator $(VFLAGS) --top-module slot_profiler -Mdir $(BUILD)/profiler -o Vslot_profiler \
	  $(RTL) $(HERE)/tb_profiler.cpp $(STANDIN_CPP)

$(BUILD)/reader/Vsnapshot_reader: $(MODEL_LIB) $(HERE)/tb_reader.cpp $(RTL) $(STANDIN_CPP) | rtl-present
	@mkdir -p $(BUILD)/reader
	verilator $(VFLAGS) --top-module snapshot_reader -Mdir $(BUILD)/reader -o Vsnapshot_reader \
	  $(RTL) $(HERE)/tb_reader.cpp $(STANDIN_CPP)

# Every case must run and pass; a case that cannot run counts as a failure
test: rtl-present $(BUILD)/profiler/Vslot_profiler $(BUILD)/reader/Vsnapshot_reader
	@fail=0; \
	for c in $(PROFILER_CASES); do \
	  if ! $(BUILD)/profiler/Vslot_profiler --root $(ROOT) $$c; then echo "FAIL profiler $$c"; fail=$$((fail+1)); fi; \
	done; \
	for c in $(READER_CASES); do \
	  if ! $(BUILD)/reader/Vsnapshot_reader --case $$c --seed 7; then echo "FAIL reader $$c"; fail=$$((fail+1)); fi; \
	done; \
	echo "profiler and reader cases failed: $$fail"; test $$fail -eq 0

# The R3 case over the full 2 s (about ten minutes)
long: $(BUILD)/profiler/Vslot_profiler
	$(BUILD)/profiler/Vslot_profiler --root $(ROOT) --case r3 --ms 2000 --seed 4

lint: rtl-present
	verilator --lint-only -Wall -Wno-DECLFILENAME --top-module slot_profiler $(RTL)
	verilator --lint-only -Wall -Wno-DECLFILENAME --top-module snapshot_reader $(RTL)

.PHONY: all test long lint rtl-present
