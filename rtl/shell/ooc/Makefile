# Shell alone: synthesis, and place and route in its pin harness at a third above every clock
ROOT  := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../../..)
BUILD ?= $(ROOT)/build/shell/ooc
SEED  ?= 1

COMMON := $(addprefix $(ROOT)/rtl/common/,reset_sync.v cdc_sync.v cdc_pulse.v cdc_handshake.v cdc_fifo_level.v cdc_fifo.v)
SHELL_RTL := $(filter-out %/shell_harness.v,$(wildcard $(ROOT)/rtl/shell/*.v))

.PHONY: all synth pnr
all: pnr

synth: $(BUILD)/shell.json
pnr: $(BUILD)/harness_routed.json

$(BUILD)/shell.json: $(COMMON) $(SHELL_RTL)
	mkdir -p $(BUILD)
	yosys -q -l $(BUILD)/shell_synth.log -p "read_verilog $(COMMON) $(SHELL_RTL); synth_ecp5 -top shell -json $@; tee -o $(BUILD)/shell_stat.txt stat"

$(BUILD)/harness.json: $(COMMON) $(SHELL_RTL) harness.py
	mkdir -p $(BUILD)
	python3 harness.py $(ROOT)/rtl/shell/shell.v $(BUILD)
	yosys -q -l $(BUILD)/harness_synth.log -p "read_verilog $(COMMON) $(SHELL_RTL) $(BUILD)/shell_harness.v; synth_ecp5 -top shell_harness -json $@; tee -o $(BUILD)/harness_stat.txt stat"

$(BUILD)/harness_routed.json: $(BUILD)/harness.json
	nextpnr-ecp5 --85k --package CABGA554 --speed 7 --json $< --lpf $(BUILD)/shell_harness.lpf \
		--placer static --seed $(SEED) --write $@ --report $(BUILD)/harness_report.json \
		-l $(BUILD)/harness_pnr.log
