# Shell alone: synthesis, and place and route in its pin harness at a third above every clock
ROOT  := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../../..)
BUILD ?= $(ROOT)/build/shell/ooc
SEED  ?= 1

COMMON := $(sort $(wildcard $(ROOT)/rtl/common/*.v))
SHELL_RTL := $(filter-out %/shell_harness.v,$(wildcard $(ROOT)/rtl/shell/*.v))

SEEDS ?= 1 2

.PHONY: all synth pnr seeds
all: pnr

synth: $(BUILD)/shell.json
pnr: $(BUILD)/harness_routed_seed$(SEED).json

# Two seeds side by side (make -j2 seeds)
seeds: $(foreach seed,$(SEEDS),$(BUILD)/harness_routed_seed$(seed).json)

$(BUILD)/shell.json: $(COMMON) $(SHELL_RTL)
	mkdir -p $(BUILD)
	yosys -q -l $(BUILD)/shell_synth.log -p "read_verilog $(COMMON) $(SHELL_RTL); synth_ecp5 -top shell -json $@; tee -o $(BUILD)/shell_stat.txt stat"

$(BUILD)/harness.json: $(COMMON) $(SHELL_RTL) harness.py
	mkdir -p $(BUILD)
	python3 harness.py $(ROOT)/rtl/shell/shell.v $(BUILD)
	yosys -q -l $(BUILD)/harness_synth.log -p "read_verilog $(COMMON) $(SHELL_RTL) $(BUILD)/shell_harness.v; synth_ecp5 -top shell_harness -json $@; tee -o $(BUILD)/harness_stat.txt stat"

$(BUILD)/harness_routed_seed%.json: $(BUILD)/harness.json
	nextpnr-ecp5 --85k --package CABGA554 --speed 7 --json $< --lpf $(BUILD)/shell_harness.lpf \
		--placer static --seed $* --write $@ --report $(BUILD)/harness_report_seed$*.json \
		-l $(BUILD)/harness_pnr_seed$*.log > /dev/null
