# Scanner images: lint, models, unit and top-level tests, synthesis and place and route
BUILD   := build
TRELLIS ?= /usr/local/share/trellis/database
IODB    := $(TRELLIS)/ECP5/LFE5U-85F/iodb.json
SEEDS   ?= 1 2 3 4
# Seed whose bitstream is packed
SEED    ?= 2
IMAGES  ?= decode interference

RTL_COMMON := $(sort $(wildcard rtl/common/*.v))
RTL_SHELL  := $(sort $(wildcard rtl/shell/*.v))
RTL_CORE   := $(sort $(wildcard rtl/chan/*.v rtl/dsp/*.v rtl/sched/*.v rtl/engine/*.v rtl/mac/*.v rtl/prof/*.v))
UNIT_DIRS  := $(sort $(dir $(wildcard verif/unit/*/Makefile)))

.PHONY: ci lint model-test unit tb syn pack pins hold-selftest crossings-selftest host-test flash pnr model mutation clean $(addprefix unit-,$(UNIT_NAMES))

ci: lint model-test unit tb syn pack pins hold-selftest crossings-selftest host-test mutation

# Lint of each image: every message must be in the waiver list, with its reason
lint: $(foreach image,$(IMAGES),lint-$(image))

lint-%:
	@mkdir -p $(BUILD)
	verilator --lint-only -Wall -Wno-fatal -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL -Wno-UNUSEDPARAM -Wno-PINCONNECTEMPTY -Wno-TIMESCALEMOD \
	  -DSYNTHESIS --top-module $*_top -Iverif/sim \
	  $(RTL_COMMON) $(RTL_SHELL) $(RTL_CORE) rtl/top/$*_top.v $(wildcard verif/sim/*.v) \
	  > $(BUILD)/lint-$*.log 2>&1 || { head -40 $(BUILD)/lint-$*.log; exit 1; }
	python3 verif/lint/check_lint.py --log $(BUILD)/lint-$*.log --waivers verif/lint/waivers.csv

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

# Synthesis: the shell alone, then each image reading the shell's netlist.
# SYNTH_FLAGS goes to synth_ecp5 in both. Without wide-LUT muxes clk_eng
# rose from 65 to 70 MHz (run 13) to 75 to 79 MHz (run 15) on the Decode image.
SYNTH_FLAGS ?= -nowidelut
syn: $(foreach image,$(IMAGES),$(BUILD)/syn/$(image).json)

$(BUILD)/syn/shell.json: $(RTL_COMMON) $(RTL_SHELL) syn/shell.tcl
	@mkdir -p $(dir $@)
	RTL_COMMON="$(RTL_COMMON)" RTL_SHELL="$(RTL_SHELL)" OUT=$@ SYNTH_FLAGS="$(SYNTH_FLAGS)" \
	  yosys -q -l $(BUILD)/syn/shell.log -c syn/shell.tcl

$(BUILD)/syn/%.json: $(BUILD)/syn/shell.json $(RTL_COMMON) $(RTL_CORE) rtl/top/%_top.v syn/image.tcl syn/check_reset_copies.py
	RTL_COMMON="$(RTL_COMMON)" RTL_SHELL="$(RTL_SHELL)" RTL_CORE="$(RTL_CORE)" \
	  TOP=$*_top SHELL_JSON=$(BUILD)/syn/shell.json OUT=$@ SYNTH_FLAGS="$(SYNTH_FLAGS)" \
	  yosys -q -l $(BUILD)/syn/$*.log -c syn/image.tcl
	python3 syn/check_reset_copies.py $@ || { rm -f $@; exit 1; }

pins: $(foreach image,$(IMAGES),pins-$(image))
pins-%: $(BUILD)/syn/%.json
	python3 pnr/check_pins.py --lpf pnr/scanner.lpf --netlist $< --top $*_top --iodb $(IODB)

pack: $(foreach image,$(IMAGES),pack-$(image))
pack-%: $(BUILD)/syn/%.json
	nextpnr-ecp5 --85k --package CABGA554 --speed 7 --json $< --lpf pnr/scanner.lpf \
	  --pack-only --log $(BUILD)/syn/$*-pack.log

# Full place and route on every seed, with the timing, hold and crossing
# checks of each and the bitstream of the committed seed (outside CI)
pnr: $(foreach image,$(IMAGES),$(foreach seed,$(SEEDS),$(addprefix $(BUILD)/pnr/$(image)-seed$(seed).,timing hold crossings)) \
	  $(BUILD)/pnr/$(image).bit)

# nextpnr exits non-zero on a failing clock or a hold violation but still
# writes its result, so its exit code is kept and judged by the timing check,
# and the other checks still read every seed that routed.
.SECONDEXPANSION:
.PRECIOUS: $(BUILD)/pnr/%.json $(BUILD)/syn/%.json
# pnr/floorplan.py locks every shell cell of the Interference image where the
# Decode image's committed seed placed it. With anchors on it also binds each
# engine's, the channelizer's and the power unit's hard blocks to a box of
# its own. The Decode image places with HeAP and anchors (runs 16 and 18),
# because the static placer left lone flip-flops across the die (runs 15
# and 17). HeAP found no legal place for some Interference cells, so that
# image keeps the static placer.
PLACER_decode        ?= --placer heap --threads 2
ANCHORS_decode       ?= 1
PLACER_interference  ?= --placer static
ANCHORS_interference ?= 0
SHELL_PLACEMENT := $(BUILD)/pnr/shell-placement.txt
$(SHELL_PLACEMENT): $(BUILD)/pnr/decode-seed$(SEED).json pnr/shell_placement.py
	python3 pnr/shell_placement.py --routed $< --out $@

$(BUILD)/pnr/%.json: $(BUILD)/syn/$$(firstword $$(subst -seed, ,$$*)).json pnr/scanner.lpf pnr/floorplan.py pnr/place_leftovers.py \
	  $$(if $$(findstring interference-,$$*),$(SHELL_PLACEMENT))
	@mkdir -p $(dir $@)
	ANCHORS=$(ANCHORS_$(firstword $(subst -seed, ,$*))) $(if $(filter interference-%,$*),SHELL_PLACEMENT=$(SHELL_PLACEMENT)) \
	nextpnr-ecp5 --85k --package CABGA554 --speed 7 --json $< --lpf pnr/scanner.lpf --pre-place pnr/floorplan.py --pre-route pnr/place_leftovers.py \
	  $(PLACER_$(firstword $(subst -seed, ,$*))) --seed $(lastword $(subst -seed, ,$*)) --write $@ --report $(BUILD)/pnr/$*-report.json --detailed-timing-report \
	  --textcfg $(BUILD)/pnr/$*.config --log $(BUILD)/pnr/$*.log > /dev/null; echo $$? > $(BUILD)/pnr/$*.exit
	@test -s $@ || { echo "$*: no routed result"; exit 1; }

$(BUILD)/pnr/%.timing: $(BUILD)/pnr/%.json
	@grep -E "Max frequency for clock" $(BUILD)/pnr/$*.log | tail -8
	@test "$$(cat $(BUILD)/pnr/$*.exit)" = 0 || { echo "$*: nextpnr exit $$(cat $(BUILD)/pnr/$*.exit)"; exit 1; }
	touch $@

$(BUILD)/pnr/%.crossings: $(BUILD)/pnr/%.json pnr/crossings.csv pnr/gray_pointers.csv pnr/check_crossings.py
	python3 pnr/check_crossings.py --report $(BUILD)/pnr/$*-report.json --list pnr/crossings.csv \
	  --pointers pnr/gray_pointers.csv --netlist $(BUILD)/syn/$(firstword $(subst -seed, ,$*)).json \
	  --image $(firstword $(subst -seed, ,$*)) > $@.log; \
	  status=$$?; cat $@.log; test $$status = 0
	mv $@.log $@

$(BUILD)/pnr/%.hold: $(BUILD)/pnr/%.json
	python3 pnr/check_hold.py --log $(BUILD)/pnr/$*.log > $@.log; status=$$?; cat $@.log; test $$status = 0
	mv $@.log $@

$(BUILD)/pnr/%.bit: $(BUILD)/pnr/%-seed$(SEED).timing
	ecppack --compress $(BUILD)/pnr/$*-seed$(SEED).config $@

# The crossing check on a routed two-clock FIFO: it passes with clk_mem at
# 200 MHz; with clk_mem at 1,400 MHz (0.71 ns) the write pointer's bits take
# more than one clk_mem period and less than two, so the pointer rule must
# fail while the clock pair rule still passes. A report without detailed
# net timings, and a pointer list without the write pointer, must fail.
CROSSINGS_CASE := tests/cases/crossings
crossings-selftest:
	@mkdir -p $(BUILD)/crossings
	yosys -q -p "read_verilog rtl/common/cdc_fifo_level.v rtl/common/reset_sync.v $(CROSSINGS_CASE)/two_clock_fifo.v; \
	  synth_ecp5 -nowidelut -top two_clock_fifo -json $(BUILD)/crossings/fifo.json"
	for case in "good 200" "fast 1400"; do set -- $$case; \
	  MEM_MHZ=$$2 SYS_MHZ=125 nextpnr-ecp5 --85k --package CABGA554 --speed 7 --json $(BUILD)/crossings/fifo.json \
	    --pre-pack $(CROSSINGS_CASE)/clocks.py --seed 1 --report $(BUILD)/crossings/$$1.json --detailed-timing-report \
	    --log $(BUILD)/crossings/$$1.log > /dev/null 2>&1; \
	  test -s $(BUILD)/crossings/$$1.json || { echo "crossings-selftest: nextpnr wrote no report for $$1"; exit 1; }; \
	done
	python3 -c "import json,sys; r=json.load(open(sys.argv[1])); del r['detailed_net_timings']; json.dump(r, open(sys.argv[2], 'w'))" \
	  $(BUILD)/crossings/good.json $(BUILD)/crossings/bare.json
	for case in "good good gray_pointers" "fast fast gray_pointers" "bare bare gray_pointers" "unlisted good unlisted_pointer"; do \
	  set -- $$case; \
	  python3 pnr/check_crossings.py --report $(BUILD)/crossings/$$2.json --list $(CROSSINGS_CASE)/pairs.csv \
	    --pointers $(CROSSINGS_CASE)/$$3.csv --netlist $(BUILD)/crossings/fifo.json --image selftest \
	    > $(BUILD)/crossings/$$1.out; echo $$? > $(BUILD)/crossings/$$1.status; done
	@cat $(BUILD)/crossings/fast.out
	@grep -qx "crossing check passed" $(BUILD)/crossings/good.out && test "$$(cat $(BUILD)/crossings/good.status)" = 0 \
	  || { cat $(BUILD)/crossings/good.out; echo "crossings-selftest: FAIL, the good FIFO did not pass"; exit 1; }
	@grep -qx "pair check passed" $(BUILD)/crossings/fast.out && grep -qx "pointer check failed" $(BUILD)/crossings/fast.out \
	  && grep -q "^ERROR fifo.wr_gray.*exceeds one mem period" $(BUILD)/crossings/fast.out \
	  && ! grep -q "^ERROR fifo.rd_gray" $(BUILD)/crossings/fast.out && test "$$(cat $(BUILD)/crossings/fast.status)" = 1 \
	  || { echo "crossings-selftest: FAIL, the slow write pointer was not caught by the pointer rule alone"; exit 1; }
	@grep -q "no detailed net timings" $(BUILD)/crossings/bare.out && test "$$(cat $(BUILD)/crossings/bare.status)" = 1 \
	  || { cat $(BUILD)/crossings/bare.out; echo "crossings-selftest: FAIL, a report without net timings passed"; exit 1; }
	@grep -q "^ERROR multi-bit synchronizer fifo.wr_sync_0 (mem -> sys, 5 bits) is neither" $(BUILD)/crossings/unlisted.out \
	  && test "$$(cat $(BUILD)/crossings/unlisted.status)" = 1 \
	  || { cat $(BUILD)/crossings/unlisted.out; echo "crossings-selftest: FAIL, an unlisted pointer passed"; exit 1; }
	@echo "crossings-selftest: pass, the pointer rule caught the write pointer that the pair rule passes, and the unlisted pointer"

# The hold check must fail on a shift register whose clock is kept off the
# global network, so that a log without a hold line is known to mean none
hold-selftest:
	@mkdir -p $(BUILD)/hold
	yosys -q -p "read_verilog pnr/hold_probe/fabric_clock.v; synth_ecp5 -top fabric_clock -json $(BUILD)/hold/fabric_clock.json"
	-nextpnr-ecp5 --85k --package CABGA554 --speed 7 --json $(BUILD)/hold/fabric_clock.json --freq 100 \
	  --placer static --no-promote-globals --log $(BUILD)/hold/fabric_clock.log > /dev/null 2>&1
	@if python3 pnr/check_hold.py --log $(BUILD)/hold/fabric_clock.log; then \
	  echo "hold-selftest: FAIL, the hold check passed a design with a hold violation"; exit 1; \
	else echo "hold-selftest: pass, the hold check caught the violation"; fi

# Host program and its update tests against the flash model
host-test:
	$(MAKE) -C host test BUILD=$(abspath $(BUILD))/host

# Flash image of a golden and a primary bitstream, with its checks (outside CI)
flash:
	$(MAKE) -C flash BUILD=$(abspath $(BUILD))/flash

# Planted-bug check
mutation:
	$(MAKE) -C verif/mutation mutation BUILD=$(abspath $(BUILD))/mutation

# Register protocol models (outside CI)
model:
	$(MAKE) -C verif/murphi

clean:
	rm -rf $(BUILD)/*
