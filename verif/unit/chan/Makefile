# Channelizer unit checks: coefficient response, model, RTL against the model
ROOT  := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../../..)
BUILD ?= $(ROOT)/build/chan/unit
RTL   := $(addprefix $(ROOT)/rtl/chan/,channelizer.v chan_fir.v chan_fft.v chan_sdf_stage.v chan_delay.v chan_twiddle.v chan_multiply.v chan_tick.v)
MODEL := $(ROOT)/model/src/channelizer.cpp $(ROOT)/model/src/channelizer.h
TABLES := $(wildcard $(ROOT)/rtl/chan/*.hex) $(ROOT)/rtl/chan/chan_tables.inc
CXXFLAGS := -std=c++17 -O2 -Wall -Wextra

test: filter model fft rtl

filter:
	python3 $(ROOT)/rtl/chan/gen_chan_tables.py --check

model: $(BUILD)/chan_model_check
	$(BUILD)/chan_model_check

$(BUILD)/chan_model_check: chan_model_check.cpp $(MODEL) $(TABLES)
	@mkdir -p $(dir $@)
	g++ $(CXXFLAGS) -I$(ROOT)/model/src chan_model_check.cpp $(ROOT)/model/src/channelizer.cpp -o $@

rtl: $(BUILD)/obj/Vchannelizer
	$(BUILD)/obj/Vchannelizer

fft: $(BUILD)/fft/Vchan_fft
	$(BUILD)/fft/Vchan_fft

$(BUILD)/fft/Vchan_fft: tb_chan_fft.cpp $(RTL) $(MODEL) $(TABLES)
	@mkdir -p $(dir $@)
	verilator --cc --exe --build -j 2 --top-module chan_fft \
	  -GTABLE_DIR='"$(ROOT)/rtl/chan/"' \
	  -CFLAGS "-std=c++17 -O2 -I$(ROOT)/model/src" \
	  --Mdir $(BUILD)/fft -o Vchan_fft \
	  $(filter-out %/channelizer.v %/chan_fir.v,$(RTL)) $(abspath tb_chan_fft.cpp) $(ROOT)/model/src/channelizer.cpp

lint:
	verilator --lint-only -Wall --top-module channelizer $(RTL)

$(BUILD)/obj/Vchannelizer: tb_channelizer.cpp $(RTL) $(MODEL) $(TABLES)
	@mkdir -p $(dir $@)
	verilator --cc --exe --build -j 2 --top-module channelizer \
	  -GTABLE_DIR='"$(ROOT)/rtl/chan/"' \
	  -CFLAGS "-std=c++17 -O2 -I$(ROOT)/model/src" \
	  --Mdir $(BUILD)/obj -o Vchannelizer \
	  $(RTL) $(abspath tb_channelizer.cpp) $(ROOT)/model/src/channelizer.cpp

.PHONY: test filter model fft rtl lint

# Out-of-context closure at 136.5 MHz, a third above the 102.4 MHz clock
OOC     ?= $(ROOT)/build/chan/ooc
SYNTH   ?= synth_ecp5 -top channelizer
PLACER  ?= heap
SEED    ?= 1

ooc:
	@mkdir -p $(OOC)
	cd $(ROOT) && yosys -q -l $(OOC)/yosys.log -p "read_verilog $(RTL); $(SYNTH); stat; write_json $(OOC)/chan.json"
	nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context --freq 136.5 \
	  --placer $(PLACER) --seed $(SEED) --json $(OOC)/chan.json \
	  --write $(OOC)/routed.json --report $(OOC)/report.json -l $(OOC)/nextpnr.log

.PHONY: ooc placement

placement: $(OOC)/routed.json
	python3 place_picture.py $(OOC)/routed.json $(ROOT)/runs/chan_ooc_placement.png
