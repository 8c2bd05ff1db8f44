# Top-level testbench of the Decode and Interference images
ROOT    := $(abspath ../..)
BUILD   ?= $(ROOT)/build/tb
JOBS    ?= 3
THREADS ?= 1
CASE_ARGS ?=
CASES   ?= $(filter-out $(ROOT)/tests/cases/tb_ci_int_%,$(sort $(wildcard $(ROOT)/tests/cases/tb_ci_*.txt)))
# Interference: its own cases, and the Decode cases that do not need BCCH engines run on it too
INT_CASES    ?= $(sort $(wildcard $(ROOT)/tests/cases/tb_ci_int_*.txt))
SHARED_NAMES ?= cells drift_adc drift_fast drift_slow errors outage pps replay reset_adc reset_dsp reset_eng \
  reset_mem reset_rx reset_sys stall update_complete update_link_erase update_link_program update_reset \
  update_reset_header
SHARED_CASES := $(foreach n,$(SHARED_NAMES),$(ROOT)/tests/cases/tb_ci_$(n).txt)
# Cases that fail for a reason listed in the README's known issues
MISSES  ?= $(ROOT)/tests/cases/tb_known_misses.txt

MODEL_LIB := $(BUILD)/model/libakebia.a
HARNESS   := $(wildcard $(CURDIR)/tb_*.cpp)
HEADERS   := $(wildcard $(CURDIR)/tb_*.h) $(wildcard $(ROOT)/host/src/*.h $(ROOT)/host/src/*.cpp)
INCLUDES  := -I$(CURDIR) -I$(ROOT)/model/src -I$(ROOT)/model/gsm -I$(ROOT)/model/gen
SIM_CELLS := $(sort $(wildcard $(ROOT)/verif/sim/*.v))
TOP_FILE  ?= $(ROOT)/rtl/top/decode_top.v
PATCHED   ?=
RTL       := $(filter-out $(foreach f,$(PATCHED),%/$(notdir $(f))),$(sort $(wildcard $(ROOT)/rtl/common/*.v $(ROOT)/rtl/shell/*.v $(ROOT)/rtl/chan/*.v \
               $(ROOT)/rtl/dsp/*.v $(ROOT)/rtl/sched/*.v $(ROOT)/rtl/engine/*.v $(ROOT)/rtl/mac/*.v)) \
             $(TOP_FILE)) $(PATCHED)

COMMON_FLAGS := --cc --exe --build --prefix Vtop --pins-inout-enables --timescale 1ns/1ps \
  -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -Wno-STMTDLY --x-assign fast --x-initial fast \
  --build-jobs $(JOBS) -CFLAGS "-O2 -std=c++17 $(INCLUDES) -DTB_THREADS=$(THREADS)" -LDFLAGS "$(MODEL_LIB)"

# Behavioural PLL and delay cells with delays, run by Verilator's timing scheduler
VERILATOR_FLAGS := $(COMMON_FLAGS) --timing

# PLL outputs and delays placed by the harness, evaluated on clock edges only
COVERAGE ?=
EDGE_FLAGS := $(COMMON_FLAGS) +define+TB_EDGE_CLOCKS -CFLAGS -DTB_EDGE_CLOCKS $(COVERAGE)
EDGE_CELLS := $(filter-out %/EHXPLLL.v %/DELAYF.v %/DELAYG.v,$(SIM_CELLS)) \
  $(addprefix $(CURDIR)/sim/,EHXPLLL.v DELAYF.v DELAYG.v)

ACTIVE ?= image

.PHONY: image-standin image-probe image-build run-cases run-both tally test-decode test-standin test test-timing \
  standin model fourstate netlist-smoke speed full full-int coverage clean

# CI: both images built side by side, then every case of both in one pool, and the PPS latency
# of the two images compared. A build that fails leaves every case of its image failed.
test:
	@$(MAKE) --no-print-directory $(MODEL_LIB) > /dev/null
	@$(MAKE) --no-print-directory image-build IMAGE_DIR=image JOBS=$(HALF_JOBS) & \
	  $(MAKE) --no-print-directory image-build IMAGE_DIR=image_int JOBS=$(HALF_JOBS); wait
	@$(MAKE) --no-print-directory run-both

HALF_JOBS = $(shell echo $$(( ($(JOBS) + 1) / 2 )))

# Runs as image folder, case file and log name; the shared cases get image=interference
RUNS = $(foreach f,$(INT_CASES),image_int:$(f):$(basename $(notdir $(f)))) \
  $(foreach f,$(SHARED_CASES),image_int:$(f):int_$(basename $(notdir $(f)))) \
  $(foreach f,$(CASES),image:$(f):$(basename $(notdir $(f))))
RUN_NAMES = $(foreach r,$(RUNS),$(word 3,$(subst :, ,$(r)))) pps_compare

run-both:
	@test -n "$(CASES)" -a -n "$(INT_CASES)" || { echo "no CI cases"; echo "0 passed, 1 failed"; exit 1; }
	@rm -f $(BUILD)/logs/*.records $(BUILD)/logs/wall.txt
	@cd $(ROOT) && printf '%s\n' $(RUNS) | xargs -P $(JOBS) -I{} sh -c \
	  'dir=$$(echo {} | cut -d: -f1); file=$$(echo {} | cut -d: -f2); name=$$(echo {} | cut -d: -f3); \
	   extra=; case $$name in int_*) extra=image=interference ;; esac; \
	   if test -f $(BUILD)/logs/$$dir-build-failed; then echo "FAIL $$name (image did not build)"; \
	   else start=$$(date +%s); \
	     if $(BUILD)/$$dir/Vtop $$file $$extra records=$(BUILD)/logs/$$name.records $(CASE_ARGS) \
	       > $(BUILD)/logs/$$name.log 2>&1; then result=PASS; else result=FAIL; fi; \
	     echo "$$result $$name"; echo "$$name $$(( $$(date +%s) - start ))" >> $(BUILD)/logs/wall.txt; fi' \
	  | tee $(BUILD)/logs/summary.txt
	@if python3 $(CURDIR)/pps_compare.py $(BUILD)/logs/tb_ci_pps.records $(BUILD)/logs/int_tb_ci_pps.records \
	    > $(BUILD)/logs/pps_compare.log 2>&1; then echo "PASS pps_compare"; else echo "FAIL pps_compare"; fi \
	  | tee -a $(BUILD)/logs/summary.txt
	@$(MAKE) --no-print-directory tally NAMES="$(RUN_NAMES)"

# Failing cases' first lines, and the count against the list of known misses
tally:
	@for n in $(NAMES); do grep -q "^PASS $$n$$" $(BUILD)/logs/summary.txt || \
	   { echo "---- $$n"; grep -E "^FAIL|FAILED|PASSED" $(BUILD)/logs/$$n.log 2>/dev/null | head -12; }; done
	@pass=0; fail=0; missed=0; for n in $(NAMES); do \
	  listed=$$(grep -qx "$$n" $(MISSES) 2>/dev/null && echo yes); \
	  if grep -q "^PASS $$n$$" $(BUILD)/logs/summary.txt; then \
	    if [ -n "$$listed" ]; then echo "FAIL $$n passes but is listed as a miss in $(notdir $(MISSES))"; fail=$$((fail+1)); \
	    else pass=$$((pass+1)); fi; \
	  elif [ -n "$$listed" ]; then echo "MISS $$n (listed)"; missed=$$((missed+1)); \
	  else fail=$$((fail+1)); fi; done; \
	  echo "$$pass passed, $$fail failed, $$missed listed misses"; test $$fail -eq 0

# The Decode cases alone on the Decode image, as before the Interference build
test-decode:
	@$(MAKE) --no-print-directory image-build IMAGE_DIR=image; $(MAKE) --no-print-directory run-cases IMAGE_DIR=image

# The same cases on the behavioural PLL with Verilator's timing scheduler
test-timing:
	@$(MAKE) --no-print-directory image-build IMAGE_DIR=image_timing; \
	  $(MAKE) --no-print-directory run-cases IMAGE_DIR=image_timing

# The same cases on the stand-in shell
test-standin:
	@$(MAKE) --no-print-directory image-build IMAGE_DIR=image_standin; \
	  $(MAKE) --no-print-directory run-cases IMAGE_DIR=image_standin

image-build:
	@mkdir -p $(BUILD)/logs
	@rm -f $(BUILD)/logs/build-failed $(BUILD)/logs/$(IMAGE_DIR)-build-failed
	@$(MAKE) --no-print-directory $(BUILD)/$(IMAGE_DIR)/Vtop > $(BUILD)/logs/$(IMAGE_DIR)-build.log 2>&1 || \
	  { touch $(BUILD)/logs/build-failed $(BUILD)/logs/$(IMAGE_DIR)-build-failed; \
	    grep -E "%Error|error:" $(BUILD)/logs/$(IMAGE_DIR)-build.log | head -10; }

run-cases:
	@test ! -f $(BUILD)/logs/build-failed || { for f in $(CASES); do echo "FAIL $$(basename $$f .txt) (image did not build)"; done; \
	  echo "0 passed, $(words $(CASES)) failed"; exit 1; }
	@test -n "$(CASES)" || { echo "no CI cases"; echo "0 passed, 1 failed"; exit 1; }
	@cd $(ROOT) && printf '%s\n' $(CASES) | xargs -P $(JOBS) -I{} sh -c \
	  'name=$$(basename {} .txt); if $(BUILD)/$(IMAGE_DIR)/Vtop {} $(CASE_ARGS) > $(BUILD)/logs/$$name.log 2>&1; \
	   then echo "PASS $$name"; else echo "FAIL $$name"; fi' | tee $(BUILD)/logs/summary.txt
	@for f in $(CASES); do n=$$(basename $$f .txt); grep -q "^PASS $$n$$" $(BUILD)/logs/summary.txt || \
	   { echo "---- $$n"; grep -E "^FAIL|FAILED|PASSED" $(BUILD)/logs/$$n.log | head -12; }; done
	@pass=0; fail=0; missed=0; for f in $(CASES); do n=$$(basename $$f .txt); \
	  listed=$$(grep -qx "$$n" $(MISSES) 2>/dev/null && echo yes); \
	  if grep -q "^PASS $$n$$" $(BUILD)/logs/summary.txt; then \
	    if [ -n "$$listed" ]; then echo "FAIL $$n passes but is listed as a miss in $(notdir $(MISSES))"; fail=$$((fail+1)); \
	    else pass=$$((pass+1)); fi; \
	  elif [ -n "$$listed" ]; then echo "MISS $$n (listed)"; missed=$$((missed+1)); \
	  else fail=$$((fail+1)); fi; done; \
	  echo "$$pass passed, $$fail failed, $$missed listed misses"; test $$fail -eq 0

model: $(MODEL_LIB)
# The model's own make tracks its sources, the channelizer tables in rtl/chan included
$(MODEL_LIB): FORCE
	@$(MAKE) --no-print-directory -C $(ROOT)/model BUILD=$(BUILD)/model $(MODEL_LIB)

FORCE:

# The image around the stand-in shell, for running before the shell exists
SHELL_FILES := $(shell grep -l "^module shell\b" $(ROOT)/rtl/shell/*.v 2>/dev/null)

image-standin: $(BUILD)/image_standin/Vtop
$(BUILD)/image_standin/Vtop: $(MODEL_LIB) $(HARNESS) $(HEADERS) $(RTL) $(SIM_CELLS) $(CURDIR)/standin/shell_standin.v
	@mkdir -p $(BUILD)/image_standin
	verilator $(VERILATOR_FLAGS) --threads $(THREADS) --top-module decode_top --Mdir $(BUILD)/image_standin/obj \
	  -I$(ROOT)/rtl/chan -o ../Vtop $(filter-out $(SHELL_FILES),$(RTL)) $(CURDIR)/standin/shell_standin.v \
	  $(SIM_CELLS) $(HARNESS)

# Resets and channelizer output probed inside the image, for bring-up
image-probe: $(BUILD)/image_probe/Vtop
$(BUILD)/image_probe/Vtop: $(MODEL_LIB) $(HARNESS) $(HEADERS) $(RTL) $(SIM_CELLS) $(CURDIR)/tb_probe.vlt
	@mkdir -p $(BUILD)/image_probe
	verilator $(VERILATOR_FLAGS) -CFLAGS -DTB_PROBE --top-module decode_top --Mdir $(BUILD)/image_probe/obj \
	  -I$(ROOT)/rtl/chan -o ../Vtop $(CURDIR)/tb_probe.vlt $(RTL) $(SIM_CELLS) $(HARNESS)

# Harness on a stand-in with the image's pins, and cases that must fail
STANDIN_RTL := $(CURDIR)/standin/standin_top.v $(ROOT)/rtl/shell/sram_io.v

standin: $(BUILD)/standin/Vtop
	@cd $(ROOT) && fail=0; for f in $(ROOT)/tests/cases/tb_standin_*.txt; do \
	  $(BUILD)/standin/Vtop $$f > $(BUILD)/standin/$$(basename $$f .txt).log 2>&1; rc=$$?; \
	  tail -3 $(BUILD)/standin/$$(basename $$f .txt).log; \
	  case $$f in *_bad_*) test $$rc -ne 0 || { echo "  expected failures, got none"; fail=1; } ;; \
	              *) test $$rc -eq 0 || fail=1 ;; esac; done; test $$fail -eq 0

$(BUILD)/standin/Vtop: $(MODEL_LIB) $(HARNESS) $(HEADERS) $(STANDIN_RTL) $(SIM_CELLS)
	@mkdir -p $(BUILD)/standin
	verilator $(VERILATOR_FLAGS) --top-module standin_top --Mdir $(BUILD)/standin/obj \
	  -o ../Vtop $(STANDIN_RTL) $(SIM_CELLS) $(HARNESS)

# Four-state run of the real image in Icarus, from power-up to 50 us after the last reset falls
fourstate:
	@mkdir -p $(BUILD)/fourstate
	@rm -f $(BUILD)/fourstate/tb_fourstate.vvp $(BUILD)/fourstate/run.log
	@echo "iverilog: tb_fourstate with $(words $(RTL)) RTL files, log in $(BUILD)/fourstate"
	@iverilog -g2012 -o $(BUILD)/fourstate/tb_fourstate.vvp -s tb_fourstate -I$(ROOT)/rtl/chan \
	  $(CURDIR)/fourstate/tb_fourstate.v $(RTL) $(SIM_CELLS) > $(BUILD)/fourstate/build.log 2>&1 || \
	  { grep -v "warning" $(BUILD)/fourstate/build.log | head -20; echo "FAILED fourstate: image did not elaborate"; exit 1; }
	@cd $(ROOT) && start=$$(date +%s) && vvp -n $(BUILD)/fourstate/tb_fourstate.vvp > $(BUILD)/fourstate/run.log 2>&1; \
	  grep -v "^fourstate: [0-9]* us$$" $(BUILD)/fourstate/run.log | tail -40; \
	  echo "fourstate: vvp ran for $$(( $$(date +%s) - start )) s"
	@grep -q "^PASSED fourstate" $(BUILD)/fourstate/run.log

# Synthesized netlist against the RTL on the cells case. Both runs must end with the same
# failures, the same checker summary with no wrong ring word, and the same first reports. Both
# use the behavioural PLL and delay cells, so the RTL side is the timing build.
NETLIST_JSON ?= $(BUILD)/syn/decode.json
NETLIST_CELLS := $(CURDIR)/sim/fabric_cells.v $(CURDIR)/sim/DP16KD.v $(CURDIR)/sim/MULT18X18D.v $(CURDIR)/sim/TBUF.v \
  $(addprefix $(ROOT)/verif/sim/,DELAYF.v DELAYG.v EHXPLLL.v IDDRX1F.v ODDRX1F.v TRELLIS_IO.v USRMCLK.v)
SMOKE_CASE    ?= $(ROOT)/tests/cases/tb_ci_cells.txt
SMOKE_ARGS    ?= wall_s=1800
SMOKE_RECORDS ?= 40
SMOKE_DIR      = $(BUILD)/netlist

netlist-smoke:
	@mkdir -p $(SMOKE_DIR)
	@rm -f $(SMOKE_DIR)/rtl.* $(SMOKE_DIR)/netlist.*
	@$(MAKE) --no-print-directory $(BUILD)/image_timing/Vtop > $(SMOKE_DIR)/rtl-build.log 2>&1 || \
	  { tail -5 $(SMOKE_DIR)/rtl-build.log; echo "FAILED netlist-smoke: RTL image did not build"; exit 1; }
	@$(MAKE) --no-print-directory $(BUILD)/netlist/Vtop > $(SMOKE_DIR)/build.log 2>&1 || \
	  { grep -E "%Error|ERROR|error:" $(SMOKE_DIR)/build.log | head -10; echo "FAILED netlist-smoke: netlist did not build"; exit 1; }
	@cd $(ROOT) && $(BUILD)/image_timing/Vtop $(SMOKE_CASE) records=$(SMOKE_DIR)/rtl.records $(SMOKE_ARGS) \
	  > $(SMOKE_DIR)/rtl.log 2>&1 & \
	  cd $(ROOT) && $(BUILD)/netlist/Vtop $(SMOKE_CASE) records=$(SMOKE_DIR)/netlist.records $(SMOKE_ARGS) \
	  > $(SMOKE_DIR)/netlist.log 2>&1; wait
	@for run in rtl netlist; do \
	  echo "$$run: $$(grep -o "simulated .* per minute)" $(SMOKE_DIR)/$$run.log)"; \
	  grep "^FAIL" $(SMOKE_DIR)/$$run.log | sed "s/^FAIL [0-9.]* us //" > $(SMOKE_DIR)/$$run.failures; \
	  grep -o "ring words checked .*" $(SMOKE_DIR)/$$run.log > $(SMOKE_DIR)/$$run.summary; \
	  head -$(SMOKE_RECORDS) $(SMOKE_DIR)/$$run.records > $(SMOKE_DIR)/$$run.head 2>/dev/null; done
	@cat $(SMOKE_DIR)/netlist.summary; fail=0; \
	  grep -q "(0 wrong)" $(SMOKE_DIR)/rtl.summary || { echo "no clean ring summary from the RTL"; fail=1; }; \
	  cmp -s $(SMOKE_DIR)/rtl.summary $(SMOKE_DIR)/netlist.summary || \
	    { echo "summaries differ"; diff $(SMOKE_DIR)/rtl.summary $(SMOKE_DIR)/netlist.summary; fail=1; }; \
	  cmp -s $(SMOKE_DIR)/rtl.failures $(SMOKE_DIR)/netlist.failures || \
	    { echo "failures differ"; diff $(SMOKE_DIR)/rtl.failures $(SMOKE_DIR)/netlist.failures | head; fail=1; }; \
	  test $$(wc -l < $(SMOKE_DIR)/rtl.head) -ge $(SMOKE_RECORDS) || { echo "RTL sent under $(SMOKE_RECORDS) records"; fail=1; }; \
	  cmp -s $(SMOKE_DIR)/rtl.head $(SMOKE_DIR)/netlist.head || \
	    { echo "first records differ"; diff $(SMOKE_DIR)/rtl.head $(SMOKE_DIR)/netlist.head | head -6; fail=1; }; \
	  if [ $$fail -eq 0 ]; then echo "PASSED netlist-smoke: summaries, failures and first $(SMOKE_RECORDS) records equal"; \
	  else echo "FAILED netlist-smoke"; exit 1; fi

$(BUILD)/syn/decode.json: FORCE
	@$(MAKE) --no-print-directory -C $(ROOT) BUILD=$(BUILD) syn

$(BUILD)/netlist/decode_netlist.v: $(NETLIST_JSON)
	@mkdir -p $(BUILD)/netlist
	yosys -q -p "read_json $(NETLIST_JSON); hierarchy -top decode_top; write_verilog -noattr $@"

# The netlist verilates to about 85 files of 2 to 3 MB. Each is compiled alone at -O1, or -O0 for
# the slow path, which takes about 9 CPU minutes, because Verilator's default of a few large groups
# at -Os did not finish in 7 minutes on two jobs.
NETLIST_FLAGS := $(subst -O2 ,,$(VERILATOR_FLAGS)) --output-groups 0 -MAKEFLAGS OPT_FAST=-O1 -MAKEFLAGS OPT_SLOW=-O0

$(BUILD)/netlist/Vtop: $(BUILD)/netlist/decode_netlist.v $(MODEL_LIB) $(HARNESS) $(HEADERS) $(NETLIST_CELLS)
	verilator $(NETLIST_FLAGS) --top-module decode_top --Mdir $(BUILD)/netlist/obj \
	  -o ../Vtop $(BUILD)/netlist/decode_netlist.v $(NETLIST_CELLS) $(HARNESS)

$(BUILD)/image/Vtop: $(MODEL_LIB) $(HARNESS) $(HEADERS) $(RTL) $(EDGE_CELLS) $(CURDIR)/tb_signals.vlt
	@mkdir -p $(BUILD)/image
	verilator $(EDGE_FLAGS) --threads $(THREADS) --top-module decode_top --Mdir $(BUILD)/image/obj \
	  -I$(ROOT)/rtl/chan -o ../Vtop $(CURDIR)/tb_signals.vlt $(RTL) $(EDGE_CELLS) $(HARNESS)

# The Interference image on the same harness. Its net list is the Decode one on interference_top
# with the profiler's ports added.
INT_RTL := $(filter-out %/decode_top.v,$(RTL)) $(filter-out $(foreach f,$(PATCHED),%/$(notdir $(f))),\
  $(sort $(wildcard $(ROOT)/rtl/prof/*.v)) $(ROOT)/rtl/top/interference_top.v)

$(BUILD)/image_int/Vtop: $(MODEL_LIB) $(HARNESS) $(HEADERS) $(INT_RTL) $(EDGE_CELLS) $(CURDIR)/tb_signals.vlt \
    $(CURDIR)/tb_interference.vlt
	@mkdir -p $(BUILD)/image_int
	sed 's/"decode_top"/"interference_top"/' $(CURDIR)/tb_signals.vlt > $(BUILD)/image_int/tb_signals.vlt
	verilator $(EDGE_FLAGS) -CFLAGS -DTB_IMAGE=1 --threads $(THREADS) --top-module interference_top \
	  --Mdir $(BUILD)/image_int/obj -I$(ROOT)/rtl/chan -o ../Vtop $(BUILD)/image_int/tb_signals.vlt \
	  $(CURDIR)/tb_interference.vlt $(INT_RTL) $(EDGE_CELLS) $(HARNESS)

$(BUILD)/image_timing/Vtop: $(MODEL_LIB) $(HARNESS) $(HEADERS) $(RTL) $(SIM_CELLS)
	@mkdir -p $(BUILD)/image_timing
	verilator $(VERILATOR_FLAGS) --threads $(THREADS) --top-module decode_top --Mdir $(BUILD)/image_timing/obj \
	  -I$(ROOT)/rtl/chan -o ../Vtop $(RTL) $(SIM_CELLS) $(HARNESS)

# Speed of the edge-clocked and the timing build side by side on the whole cells case
SPEED_CASE ?= $(ROOT)/tests/cases/tb_ci_cells.txt
speed:
	@$(MAKE) --no-print-directory $(BUILD)/image/Vtop $(BUILD)/image_timing/Vtop
	@mkdir -p $(BUILD)/logs
	@cd $(ROOT) && { $(BUILD)/image/Vtop $(SPEED_CASE) > $(BUILD)/logs/speed-edge.log 2>&1 & \
	  $(BUILD)/image_timing/Vtop $(SPEED_CASE) > $(BUILD)/logs/speed-timing.log 2>&1; wait; }
	@for build in edge timing; do echo "$$build: $$(grep -o "simulated .* steps" $(BUILD)/logs/speed-$$build.log)"; \
	  tail -1 $(BUILD)/logs/speed-$$build.log; grep -q "^PASSED" $(BUILD)/logs/speed-$$build.log || exit 1; done

# Full-length runs, outside CI, each with its summary. A run that fails still gets its summary,
# and the target fails after both.
FULL_CASES ?= tb_full_forty_1s tb_full_forty_5s

full: $(BUILD)/image/Vtop
	@mkdir -p $(BUILD)/full
	@cd $(ROOT) && fail=0; for name in $(FULL_CASES); do \
	  command="$(BUILD)/image/Vtop tests/cases/$$name.txt records=$(BUILD)/full/$$name.records"; \
	  echo "$$command"; $$command > $(BUILD)/full/$$name.log 2>&1 || fail=1; tail -3 $(BUILD)/full/$$name.log; \
	  python3 $(CURDIR)/full_summary.py --case tests/cases/$$name.txt --log $(BUILD)/full/$$name.log \
	    --records $(BUILD)/full/$$name.records --command "$$command" --out $(BUILD)/full/$$name.summary.md \
	    > /dev/null || fail=1; \
	  echo "summary in $(BUILD)/full/$$name.summary.md"; done; test $$fail -eq 0

# The same for the Interference image, with snapshots at the reader's cap
FULL_INT_CASES ?= tb_full_int_forty_1s

full-int: $(BUILD)/image_int/Vtop
	@mkdir -p $(BUILD)/full
	@cd $(ROOT) && fail=0; for name in $(FULL_INT_CASES); do \
	  command="$(BUILD)/image_int/Vtop tests/cases/$$name.txt records=$(BUILD)/full/$$name.records"; \
	  echo "$$command"; $$command > $(BUILD)/full/$$name.log 2>&1 || fail=1; tail -3 $(BUILD)/full/$$name.log; \
	  python3 $(CURDIR)/full_summary.py --case tests/cases/$$name.txt --log $(BUILD)/full/$$name.log \
	    --records $(BUILD)/full/$$name.records --command "$$command" --out $(BUILD)/full/$$name.summary.md \
	    > /dev/null || fail=1; \
	  echo "summary in $(BUILD)/full/$$name.summary.md"; done; test $$fail -eq 0

# Line coverage of both images over the CI cases, in a build folder of its own. Every run writes
# its own .dat through the coverage plusarg. The wall limit is raised for every case because the
# counters slow the model and the update cases allow only 110 s.
COVERAGE_FLAGS  ?= --coverage-line
COVERAGE_WALL_S ?= 1800
COVERAGE_BUILD   = $(BUILD)/coverage

coverage:
	@rm -rf $(COVERAGE_BUILD)/dat && mkdir -p $(COVERAGE_BUILD)/dat
	@start=$$(date +%s); \
	  $(MAKE) --no-print-directory test BUILD=$(COVERAGE_BUILD) COVERAGE="$(COVERAGE_FLAGS)" \
	    CASE_ARGS='$(CASE_ARGS) wall_s=$(COVERAGE_WALL_S) +verilator+coverage+file+$(COVERAGE_BUILD)/dat/$$$$dir.$$$$name.dat'; \
	  cases=$$?; echo "coverage: builds and runs took $$(( $$(date +%s) - start )) s"; \
	  missing=0; for run in $(RUNS); do dir=$$(echo $$run | cut -d: -f1); name=$$(echo $$run | cut -d: -f3); \
	    test -s $(COVERAGE_BUILD)/dat/$$dir.$$name.dat || { echo "FAIL no coverage from $$name on $$dir"; missing=1; }; done; \
	  merged=0; \
	  verilator_coverage --write-info $(COVERAGE_BUILD)/decode.info $(COVERAGE_BUILD)/dat/image.*.dat && \
	  verilator_coverage --write-info $(COVERAGE_BUILD)/interference.info $(COVERAGE_BUILD)/dat/image_int.*.dat && \
	  verilator_coverage --write-info $(COVERAGE_BUILD)/both.info $(COVERAGE_BUILD)/dat/*.dat || merged=1; \
	  summary=1; test $$merged -ne 0 || { python3 $(CURDIR)/coverage_summary.py --root $(ROOT) \
	    Decode=$(COVERAGE_BUILD)/decode.info Interference=$(COVERAGE_BUILD)/interference.info \
	    Both=$(COVERAGE_BUILD)/both.info --uncovered 10 > $(COVERAGE_BUILD)/summary.txt; summary=$$?; cat $(COVERAGE_BUILD)/summary.txt; }; \
	  test $$cases -eq 0 -a $$missing -eq 0 -a $$merged -eq 0 -a $$summary -eq 0

clean:
	rm -rf $(BUILD)/image $(BUILD)/image_int $(BUILD)/image_timing $(BUILD)/standin $(BUILD)/logs $(BUILD)/full
