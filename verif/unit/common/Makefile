# Common library testbenches
ROOT  := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../../..)
BUILD ?= $(ROOT)/build/unit/common

test: $(BUILD)/tb_stream_slice
	vvp -n $< | tee $(BUILD)/stream_slice.log
	grep -q "slice PASS" $(BUILD)/stream_slice.log

$(BUILD)/tb_stream_slice: $(ROOT)/verif/unit/common/tb_stream_slice.v $(ROOT)/rtl/common/stream_slice.v
	@mkdir -p $(BUILD)
	iverilog -g2005 -o $@ $^

.PHONY: test
