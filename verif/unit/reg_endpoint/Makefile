# Unit testbench of the register endpoint (Icarus)
ROOT  := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../../..)
BUILD ?= $(ROOT)/build/reg/unit
RTL   := $(ROOT)/rtl/shell/reg_endpoint.v

test: $(BUILD)/tb_reg_endpoint.vvp
	vvp -n $< | tee $(BUILD)/tb_reg_endpoint.log
	@grep -q '^RESULT PASS' $(BUILD)/tb_reg_endpoint.log

$(BUILD)/tb_reg_endpoint.vvp: tb_reg_endpoint.v $(RTL)
	@mkdir -p $(BUILD)
	iverilog -g2005 -Wall -Wno-timescale -Wno-sensitivity-entire-array -o $@ tb_reg_endpoint.v $(RTL)

lint:
	verilator --lint-only -Wall $(RTL)

.PHONY: test lint
