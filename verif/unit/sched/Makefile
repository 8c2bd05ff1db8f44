# Scheduler unit testbench: RTL in Verilator against the C++ model
ROOT  := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../../..)
BUILD ?= $(ROOT)/build/sched/tb
RTL   := $(ROOT)/rtl/sched/scheduler.v
GSM   := $(wildcard $(ROOT)/model/gsm/*.cpp)
ENGINE := $(ROOT)/model/src/sch_engine.cpp $(GSM)
MODEL := $(ROOT)/model/src/scheduler.cpp $(ROOT)/model/src/sched_records.cpp $(ROOT)/model/src/bcch_engine.cpp \
         $(ROOT)/model/src/ci_engine.cpp $(ENGINE)
HEADERS := $(wildcard $(ROOT)/model/src/*.h $(ROOT)/model/gsm/*.h)
WINDOW := $(BUILD)/window_check

# The model and the Verilator runtime are compiled once and shared by three benches, one per
# build of the RTL: without block engines, Decode with four BCCH engines and Interference with
# four C/I engines
VROOT    := $(shell verilator --getenv VERILATOR_ROOT)
VDEFINES := -DVERILATOR=1 -DVM_COVERAGE=0 -DVM_SC=0 -DVM_TIMING=0 -DVM_TRACE=0 -DVM_TRACE_FST=0 -DVM_TRACE_VCD=0 \
            -DVM_TRACE_SAIF=0
CXXFLAGS := -std=c++17 -O2 -faligned-new -I$(VROOT)/include -I$(VROOT)/include/vltstd -I$(ROOT)/model/src \
            -I$(ROOT)/model/gsm $(VDEFINES)
RUNTIME  := $(addprefix $(BUILD)/shared/,verilated.o verilated_dpi.o verilated_threads.o)
MODEL_LIB := $(BUILD)/shared/libmodel.a
MODEL_OBJ := $(patsubst $(ROOT)/model/%.cpp,$(BUILD)/shared/%.o,$(MODEL))

# The bench peeks at the controller's idle state to present one input at a time
VFLAGS := --cc -Wall --top-module scheduler -O3 --x-assign fast --x-initial fast

BENCHES := plain decode measure
plain_GENERICS   := -GBLOCK_ENGINES=0
decode_GENERICS  := -GIMAGE=0 -GBLOCK_ENGINES=4
measure_GENERICS := -GIMAGE=1 -GBLOCK_ENGINES=4
plain_DEFINES    := -DBENCH_IMAGE=0 -DBENCH_BLOCK_ENGINES=0
decode_DEFINES   := -DBENCH_IMAGE=0 -DBENCH_BLOCK_ENGINES=4
measure_DEFINES  := -DBENCH_IMAGE=1 -DBENCH_BLOCK_ENGINES=4

# Cases at full length, outside CI (make full)
CASES := \
	"plain --case basic --seed 1 --length 3.0 --false-rate 5" \
	"plain --case forty --seed 2 --length 2.5 --latency 1.5e-3" \
	"plain --case churn --seed 3 --length 8.0 --false-rate 40" \
	"plain --case faults --seed 4 --length 2.5 --false-rate 10 --fault-rate 0.2 --power-every 2000" \
	"plain --case epoch --seed 5 --length 3.0 --false-rate 5" \
	"plain --case epoch_wrap --seed 19 --length 2.0 --false-rate 5" \
	"plain --case epoch_alias --seed 19 --length 2.0 --false-rate 5" \
	"plain --case reset --seed 6 --length 2.2 --false-rate 5 --power-every 3000" \
	"plain --case duplicates --seed 7 --length 6.5 --false-rate 20 --jitter 1 --search 20" \
	"plain --case pulled --seed 8 --length 2.5 --false-rate 5" \
	"plain --case ring_reset --seed 9 --length 2.2" \
	"plain --case shared --seed 17 --length 2.1" \
	"decode --case blocks --seed 11 --length 3.5 --latency 0.55e-3 --block-stretch 3" \
	"decode --case block_faults --seed 12 --length 2.5 --latency 0.55e-3 --false-rate 10 --block-fault-rate 0.3" \
	"decode --case block_skip --seed 13 --length 2.0 --latency 0.55e-3 --block-hold 0.6" \
	"decode --case block_epoch --seed 14 --length 2.5 --latency 0.55e-3 --false-rate 5 --block-hold 0.05" \
	"decode --case block_rereads --seed 18 --length 3.2 --latency 0.55e-3 --block-fault-rate 0.1" \
	"decode --case block_reset --seed 15 --length 2.5 --latency 0.55e-3 --false-rate 5" \
	"measure --case ci --seed 16 --length 2.5 --latency 0.55e-3 --false-rate 5 --block-fault-rate 0.15 --block-hold 0.01"

# Shortened cases for CI, which must stay within 4 minutes on one core with the builds
CI_CASES := \
	"plain --case basic --seed 1 --length 1.3 --false-rate 5" \
	"plain --case reset --seed 6 --length 1.5 --false-rate 5 --power-every 3000" \
	"plain --case epoch --seed 5 --length 1.0 --false-rate 5" \
	"plain --case epoch_wrap --seed 19 --length 1.2 --false-rate 5" \
	"plain --case shared --seed 17 --length 2.1" \
	"decode --case blocks --seed 11 --length 2.9 --latency 0.55e-3 --block-stretch 3" \
	"decode --case block_rereads --seed 18 --length 3.2 --latency 0.55e-3 --block-fault-rate 0.1" \
	"decode --case block_skip --seed 13 --length 1.4 --latency 0.55e-3 --block-hold 0.6" \
	"measure --case ci --seed 16 --length 1.0 --latency 0.55e-3 --false-rate 5 --block-fault-rate 0.15 --block-hold 0.01"

all: test

$(BUILD)/shared/%.o: $(ROOT)/model/%.cpp $(HEADERS)
	@mkdir -p $(dir $@)
	g++ $(CXXFLAGS) -c $< -o $@

$(MODEL_LIB): $(MODEL_OBJ)
	rm -f $@ && ar rcs $@ $^

$(RUNTIME): $(BUILD)/shared/%.o: $(VROOT)/include/%.cpp
	@mkdir -p $(dir $@)
	g++ $(CXXFLAGS) -c $< -o $@

# One bench: the Verilated RTL with its parameters, the bench compiled against its headers
define bench
$(BUILD)/$(1)/Vscheduler__ALL.a: $(RTL_UNDER_TEST) $(RTL)
	@mkdir -p $(BUILD)/$(1)
	verilator $(VFLAGS) $($(1)_GENERICS) --Mdir $(BUILD)/$(1) $(or $(RTL_UNDER_TEST),$(RTL))
	$(MAKE) -s -C $(BUILD)/$(1) -f Vscheduler.mk OPT_FAST=-O2 OPT_SLOW=-O1 Vscheduler__ALL.a

$(BUILD)/$(1)/Vscheduler: $(BUILD)/$(1)/Vscheduler__ALL.a tb_scheduler.cpp $(RUNTIME) $(MODEL_LIB) $(HEADERS)
	g++ $(CXXFLAGS) $($(1)_DEFINES) -I$(BUILD)/$(1) -c $(abspath tb_scheduler.cpp) -o $(BUILD)/$(1)/tb_scheduler.o
	g++ $(BUILD)/$(1)/tb_scheduler.o $(BUILD)/$(1)/Vscheduler__ALL.a $(RUNTIME) $(MODEL_LIB) -pthread -latomic -o $$@
endef
$(foreach b,$(BENCHES),$(eval $(call bench,$(b))))

BINARIES := $(foreach b,$(BENCHES),$(BUILD)/$(b)/Vscheduler)

$(WINDOW): window_check.cpp $(HEADERS) $(MODEL_LIB)
	@mkdir -p $(BUILD)
	g++ -std=c++17 -O2 -Wall -Wextra -I$(ROOT)/model/src -I$(ROOT)/model/gsm $(abspath window_check.cpp) $(MODEL_LIB) -o $@

# Every case must run and pass; a case that cannot run counts as a failure
RUN_CASES = fail=0; for c in $(1); do set -- $$c; bench=$$1; shift; \
	  if ! $(BUILD)/$$bench/Vscheduler "$$@"; then echo "FAIL $$c"; fail=$$((fail+1)); fi; done; \
	  echo "scheduler cases failed: $$fail"; test $$fail -eq 0

test: $(BINARIES) $(WINDOW)
	$(WINDOW)
	@$(call RUN_CASES,$(CI_CASES))

full: $(BINARIES) $(WINDOW)
	$(WINDOW)
	@$(call RUN_CASES,$(CASES))

# Planted faults: each copy of the RTL must make its case fail. The first sends the later
# bursts of a block to the engine with the fewest open blocks, as without binding, and the second
# never frees a slot on a matching result (both R1). The third withdraws a channel whose other
# synchronized cell remains (R31), and the fourth slows to one read in three once SI 1 to 4 are
# seen (R38). The fifth compares epochs by order and the sixth keeps every context over an epoch
# change (R24).
PLANTED := split leak withdraw rate order keep
split_EDIT := s/block_best_engine <= cell_bound ? cell_bound_engine : fewest_engine;/block_best_engine <= fewest_engine;/
leak_EDIT  := s/slot_open\[result_slot\] <= 1'b0;/slot_open[result_slot] <= slot_open[result_slot];/
withdraw_EDIT := s/phase_remains <= 1'b1;/phase_remains <= 1'b0;/
rate_EDIT  := s/cell_tc_read == 8'hff/cell_si == 4'hf/g
split_RUN  := decode --case blocks --seed 11 --length 2.9 --latency 0.55e-3 --block-stretch 3
leak_RUN   := $(split_RUN)
withdraw_RUN := plain --case shared --seed 17 --length 2.1
order_EDIT := s/_epoch != epoch;/_epoch > epoch;/g
keep_EDIT  := s/ || (state == S_CLEAR)//
order_RUN  := plain --case epoch_wrap --seed 19 --length 1.2 --false-rate 5
keep_RUN   := $(order_RUN)
rate_RUN   := decode --case block_rereads --seed 18 --length 3.2 --latency 0.55e-3 --block-fault-rate 0.1

planted: $(addprefix planted-,$(PLANTED))

planted-%:
	@mkdir -p $(BUILD)/planted_$*
	sed "$($*_EDIT)" $(RTL) > $(BUILD)/planted_$*/scheduler.v
	@! cmp -s $(RTL) $(BUILD)/planted_$*/scheduler.v || { echo "planted fault $*: edit matched nothing"; exit 1; }
	$(MAKE) -s BUILD=$(BUILD)/planted_$* RTL_UNDER_TEST=$(BUILD)/planted_$*/scheduler.v \
	    $(BUILD)/planted_$*/$(word 1,$($*_RUN))/Vscheduler
	@if $(BUILD)/planted_$*/$(word 1,$($*_RUN))/Vscheduler $(wordlist 2,99,$($*_RUN)) \
	    > $(BUILD)/planted_$*/case.log 2>&1; then \
	    echo "planted fault $*: not caught"; exit 1; fi
	@echo "planted fault $*: caught"; grep -m 3 ERROR $(BUILD)/planted_$*/case.log

lint:
	verilator --lint-only -Wall $(RTL)
	verilator --lint-only -Wall -GBLOCK_ENGINES=0 $(RTL)
	verilator --lint-only -Wall -GIMAGE=1 $(RTL)

.PHONY: all test full planted lint
