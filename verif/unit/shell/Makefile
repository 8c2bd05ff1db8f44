# Shell unit testbenches (Icarus). Each target fails unless its testbench prints PASS.
ROOT   := ../../..
BUILD  ?= $(ROOT)/build/shell/unit
COMMON := $(wildcard $(ROOT)/rtl/common/*.v)
SIM    := $(ROOT)/verif/sim
SHELL_RTL := $(filter-out $(wildcard $(ROOT)/rtl/shell/reg_*.v),$(wildcard $(ROOT)/rtl/shell/*.v))
IVERILOG := iverilog -g2005 -Wall -Wno-timescale -Wno-implicit-dimensions -Wno-portbind

SRAM_RTL := $(addprefix $(ROOT)/rtl/shell/,sram_subsystem.v sram_controller.v ring_write_front.v fetch_ports.v sram_io.v) \
            $(SIM)/DELAYF.v $(SIM)/ODDRX1F.v $(SIM)/OFS1P3DX.v $(SIM)/OFS1P3BX.v $(SIM)/IFS1P3DX.v $(SIM)/TRELLIS_IO.v

TESTS := cdc_fifo ram sram sram_slow sram_fast capture bridge bridge_reset clocks flash registers boot rgmii

.PHONY: all test lint $(TESTS)
all: $(TESTS)

# Every testbench, three at a time, failing if any failed or did not report
test:
	@mkdir -p $(BUILD)
	@rm -f $(addprefix $(BUILD)/,$(addsuffix .status,$(TESTS)))
	@$(MAKE) --no-print-directory -j3 -k $(addprefix result-,$(TESTS)) BUILD=$(BUILD)
	@failed=""; for t in $(TESTS); do grep -qs "^PASS" $(BUILD)/$$t.status || failed="$$failed $$t"; done; \
	  if [ -n "$$failed" ]; then echo "shell tests failed:$$failed"; exit 1; else echo "shell tests: all $(words $(TESTS)) passed"; fi

result-%:
	@if $(MAKE) --no-print-directory $* BUILD=$(BUILD) > $(BUILD)/$*.out 2>&1; \
	  then echo "PASS $*" | tee $(BUILD)/$*.status; \
	  else echo "FAIL $*" | tee $(BUILD)/$*.status; tail -5 $(BUILD)/$*.out; fi

define run
	@mkdir -p $(BUILD)
	$(IVERILOG) -o $(BUILD)/$(1).vvp $(2)
	cd $(BUILD) && stdbuf -oL vvp -n $(1).vvp $(3) | tee $(1).log
	@grep -q "^PASS" $(BUILD)/$(1).log
endef

cdc_fifo:
	$(call run,tb_cdc_fifo,tb_cdc_fifo.v $(COMMON))

sram:
	$(call run,tb_sram,tb_sram.v sram_model.v $(SRAM_RTL) $(COMMON))

# The board of the I/O budget at the slow and fast corners, taps scaled by 1.25 and 0.75
sram_slow:
	$(call run,tb_sram_slow,tb_sram.v sram_model.v $(SRAM_RTL) $(COMMON),+corner=slow +short +tap_ps=31)

sram_fast:
	$(call run,tb_sram_fast,tb_sram.v sram_model.v $(SRAM_RTL) $(COMMON),+corner=fast +short +tap_ps=19)

ram:
	$(call run,tb_ram,tb_ram.v $(ROOT)/rtl/common/ram_sdp_outreg.v)
	$(IVERILOG) -DYOSYS -o $(BUILD)/tb_ram_primitive.vvp tb_ram.v dp16kd_model.v $(ROOT)/rtl/common/ram_sdp_outreg.v
	cd $(BUILD) && stdbuf -oL vvp -n tb_ram_primitive.vvp | tee tb_ram_primitive.log
	@grep -q "^PASS" $(BUILD)/tb_ram_primitive.log

CAPTURE_RTL := $(addprefix $(ROOT)/rtl/shell/,adc_io.v adc_capture.v sample_reader.v) $(SIM)/IDDRX1F.v

capture:
	$(call run,tb_capture,tb_capture.v $(CAPTURE_RTL) $(COMMON))

BRIDGE_RTL := $(addprefix $(ROOT)/rtl/shell/,reset_controller.v register_hub.v bridge.v bridge_far.v)

bridge:
	$(call run,tb_bridge,tb_bridge.v $(BRIDGE_RTL) $(COMMON))

bridge_reset:
	$(call run,tb_bridge_reset,tb_bridge_reset.v $(BRIDGE_RTL) $(COMMON))

CLOCK_RTL := $(ROOT)/rtl/shell/pll_adc.v $(ROOT)/rtl/shell/pll_sys.v $(SIM)/EHXPLLL.v

clocks:
	$(call run,tb_clocks,tb_clocks.v $(CLOCK_RTL))

# The same PLL testbench under Verilator's timing support
clocks_verilator:
	@mkdir -p $(BUILD)/verilator_clocks
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module tb_clocks -Mdir $(BUILD)/verilator_clocks tb_clocks.v $(CLOCK_RTL) > $(BUILD)/verilator_clocks/build.log
	$(BUILD)/verilator_clocks/Vtb_clocks | tee $(BUILD)/tb_clocks_verilator.log
	@grep -q "^PASS" $(BUILD)/tb_clocks_verilator.log

flash:
	$(call run,tb_flash,tb_flash.v $(ROOT)/rtl/shell/flash_access.v $(ROOT)/rtl/shell/spi_master.v)

# Verilator lint of the shell with every warning on
lint:
	verilator --lint-only --timing -Wall lint.vlt -I$(SIM) --top-module shell \
		$(wildcard $(ROOT)/rtl/shell/*.v) $(COMMON) $(addprefix $(SIM)/,EHXPLLL.v IDDRX1F.v ODDRX1F.v DELAYG.v DELAYF.v USRMCLK.v OFS1P3DX.v OFS1P3BX.v IFS1P3DX.v TRELLIS_IO.v)

REGISTER_RTL := $(addprefix $(ROOT)/rtl/shell/,shell_registers.v spi_master.v mdio_master.v flash_access.v)

registers:
	$(call run,tb_registers,tb_registers.v $(REGISTER_RTL))

# Earliest insertion with slow taps, latest with fast taps
RGMII_RTL := $(ROOT)/rtl/shell/rgmii_io.v $(SIM)/DELAYG.v $(SIM)/IDDRX1F.v $(SIM)/ODDRX1F.v

rgmii:
	$(call run,tb_rgmii_early,tb_rgmii.v $(RGMII_RTL),+insertion=1500 +tap_ps=31)
	$(call run,tb_rgmii_late,tb_rgmii.v $(RGMII_RTL),+insertion=3000 +tap_ps=19)

BOOT_RTL := $(filter-out $(ROOT)/rtl/shell/reg_endpoint.v,$(wildcard $(ROOT)/rtl/shell/*.v)) $(ROOT)/rtl/shell/reg_endpoint.v \
            $(addprefix $(SIM)/,EHXPLLL.v IDDRX1F.v ODDRX1F.v DELAYG.v DELAYF.v USRMCLK.v OFS1P3DX.v OFS1P3BX.v IFS1P3DX.v TRELLIS_IO.v)

boot:
	$(call run,tb_boot,tb_boot.v $(BOOT_RTL) $(COMMON))
