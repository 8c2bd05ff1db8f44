# Scanner images: lint, models, unit and top-level tests, synthesis and place and route
BUILD   := build
TRELLIS ?= /usr/local/share/trellis/database
IODB    := $(TRELLIS)/ECP5/LFE5U-85F/iodb.json
SEEDS   ?= 1 2 3 4
# Seed whose bitstream is packed
SEED    ?= 2

RTL_COMMON := $(sort $(wildcard rtl/common/*.v))
RTL_SHELL  := $(sort $(wildcard rtl/shell/*.v))
RTL_CORE   := $(sort $(wildcard rtl/chan/*.v rtl/dsp/*.v rtl/sched/*.v rtl/engine/*.v rtl/mac/*.v))
UNIT_DIRS  := $(sort $(dir $(wildcard verif/unit/*/Makefile)))

.PHONY: ci lint model-test unit tb syn pack pins pnr model mutation clean $(addprefix unit-,$(UNIT_NAMES))

ci: lint model-test unit tb syn pack pins mutation

# Lint
lint:
	verilator --lint-only -Wall -Wno-fatal -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL -Wno-UNUSEDPARAM -Wno-PINCONNECTEMPTY -Wno-TIMESCALEMOD \
	  -DSYNTHESIS --top-module decode_top -Iverif/sim \
	  $(RTL_COMMON) $(RTL_SHELL) $(RTL_CORE) rtl/top/decode_top.v $(wildcard verif/sim/*.v) \
	  2>&1 | tee $(BUILD)/lint.log | grep -E "%(Error|Warning)" | head -40; \
	  ! grep -q "%Error" $(BUILD)/lint.log

# Bit-exact model unit tests
model-test:
	$(MAKE) -C model BUILD=$(abspath $(BUILD))/model test

# Unit testbenches, each folder's own make test, side by side
UNIT_NAMES := $(notdir $(patsubst %/,%,$(UNIT_DIRS)))

unit: $(addprefix unit-,$(UNIT_NAMES))
	@test -n "$(UNIT_NAMES)" || { echo "no unit testbenches"; exit 1; }

unit-%:
	@mkdir -p $(BUILD)/unit
	@if $(MAKE) -C verif/unit/$* test BUILD=$(abspath $(BUILD))/unit/$* > $(BUILD)/unit/$*.log 2>&1; \
	then echo "PASS unit $*"; else echo "FAIL unit $*"; tail -30 $(BUILD)/unit/$*.log; exit 1; fi

# Top-level scenarios
tb:
	$(MAKE) -C verif/tb BUILD=$(abspath $(BUILD))/tb JOBS=10 test

# Synthesis: the shell alone, then each image reading the shell's netlist
syn: $(BUILD)/syn/decode.json

$(BUILD)/syn/shell.json: $(RTL_COMMON) $(RTL_SHELL) syn/shell.tcl
	@mkdir -p $(dir $@)
	RTL_COMMON="$(RTL_COMMON)" RTL_SHELL="$(RTL_SHELL)" OUT=$@ \
	  yosys -q -l $(BUILD)/syn/shell.log -c syn/shell.tcl

$(BUILD)/syn/decode.json: $(BUILD)/syn/shell.json $(RTL_COMMON) $(RTL_CORE) rtl/top/decode_top.v syn/image.tcl
	RTL_COMMON="$(RTL_COMMON)" RTL_SHELL="$(RTL_SHELL)" RTL_CORE="$(RTL_CORE)" \
	  TOP=decode_top SHELL_JSON=$(BUILD)/syn/shell.json OUT=$@ \
	  yosys -q -l $(BUILD)/syn/decode.log -c syn/image.tcl

pins: $(BUILD)/syn/decode.json
	python3 pnr/check_pins.py --lpf pnr/scanner.lpf --netlist $< --top decode_top --iodb $(IODB)

pack: $(BUILD)/syn/decode.json
	nextpnr-ecp5 --85k --package CABGA554 --speed 7 --json $< --lpf pnr/scanner.lpf \
	  --pack-only --log $(BUILD)/syn/decode-pack.log

# Full place and route on every seed, crossing check and bitstream (outside CI)
pnr: $(foreach seed,$(SEEDS),$(BUILD)/pnr/decode-seed$(seed).crossings) $(BUILD)/pnr/decode.bit

$(BUILD)/pnr/decode-seed%.json: $(BUILD)/syn/decode.json pnr/scanner.lpf
	@mkdir -p $(dir $@)
	nextpnr-ecp5 --85k --package CABGA554 --speed 7 --json $< --lpf pnr/scanner.lpf \
	  --placer static --seed $* --write $@ --report $(BUILD)/pnr/decode-seed$*-report.json \
	  --textcfg $(BUILD)/pnr/decode-seed$*.config --log $(BUILD)/pnr/decode-seed$*.log > /dev/null

$(BUILD)/pnr/decode-seed%.crossings: $(BUILD)/pnr/decode-seed%.json pnr/crossings.csv
	python3 pnr/check_crossings.py --report $(BUILD)/pnr/decode-seed$*-report.json \
	  --list pnr/crossings.csv | tee $@.log
	mv $@.log $@

$(BUILD)/pnr/decode.bit: $(BUILD)/pnr/decode-seed$(SEED).json
	ecppack --compress $(BUILD)/pnr/decode-seed$(SEED).config $@

# Planted-bug check
mutation:
	$(MAKE) -C verif/mutation mutation BUILD=$(abspath $(BUILD))/mutation

# Register protocol models (outside CI)
model:
	$(MAKE) -C verif/murphi

clean:
	rm -rf $(BUILD)/*
