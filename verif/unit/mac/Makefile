# Unit testbench of the MAC and packetizer (Verilator, checked against the packet model)
ROOT  := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../../..)
HERE  := $(ROOT)/verif/unit/mac
BUILD ?= $(ROOT)/build/mac/unit
OOC   ?= $(ROOT)/build/mac/ooc
RTL   := $(wildcard $(ROOT)/rtl/mac/*.v) $(ROOT)/rtl/common/ram_sdp_outreg.v $(ROOT)/rtl/common/reset_copy.v $(ROOT)/rtl/common/stream_slice.v
MODEL := $(ROOT)/model/src/packets.cpp

test: $(BUILD)/Vmac_packetizer
	$(BUILD)/Vmac_packetizer

lint:
	verilator --lint-only -Wall -Wno-DECLFILENAME --top-module mac_packetizer $(RTL)

$(BUILD)/Vmac_packetizer: $(RTL) $(HERE)/tb_mac.cpp $(MODEL) $(ROOT)/model/src/packets.h
	@mkdir -p $(BUILD)
	verilator --cc --exe --build -j 2 -Wall -Wno-DECLFILENAME --top-module mac_packetizer \
	  -Mdir $(BUILD) -o Vmac_packetizer -CFLAGS "-std=c++17 -O2 -I$(ROOT)/model/src" \
	  $(RTL) $(HERE)/tb_mac.cpp $(MODEL)

# out-of-context synthesis and place and route, both clocks at 167 MHz
SEED ?= 1
ooc: $(RTL)
	@mkdir -p $(OOC)
	printf 'ctx.addClock("clk_sys", 167)\nctx.addClock("clk_rx", 167)\n' > $(OOC)/clocks.py
	yosys -q -l $(OOC)/yosys.log -p "read_verilog -DSYNTHESIS $(RTL); synth_ecp5 -nowidelut -top mac_packetizer -json $(OOC)/mac.json; tee -o $(OOC)/synth_stat.txt stat"
	nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context --placer static --seed $(SEED) \
	  --json $(OOC)/mac.json --pre-pack $(OOC)/clocks.py \
	  --report $(OOC)/report.json -l $(OOC)/nextpnr.log

.PHONY: test lint ooc
