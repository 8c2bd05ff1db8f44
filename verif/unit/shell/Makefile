# Shell unit testbenches (Icarus). Each target fails unless its testbench prints PASS.
ROOT   := ../../..
BUILD  ?= $(ROOT)/build/shell/unit
COMMON := $(wildcard $(ROOT)/rtl/common/*.v)
SIM    := $(ROOT)/verif/sim
SHELL_RTL := $(filter-out $(wildcard $(ROOT)/rtl/shell/reg_*.v),$(wildcard $(ROOT)/rtl/shell/*.v))
IVERILOG := iverilog -g2005 -Wall -Wno-timescale -Wno-implicit-dimensions -Wno-portbind

SRAM_RTL := $(addprefix $(ROOT)/rtl/shell/,sram_subsystem.v sram_controller.v ring_write_front.v fetch_ports.v sram_io.v) \
            $(SIM)/DELAYG.v $(SIM)/ODDRX1F.v $(SIM)/OFS1P3DX.v $(SIM)/OFS1P3BX.v $(SIM)/IFS1P3DX.v $(SIM)/TRELLIS_IO.v

TESTS := cdc_fifo sram capture bridge clocks flash

.PHONY: all $(TESTS)
all: $(TESTS)

define run
	@mkdir -p $(BUILD)
	$(IVERILOG) -o $(BUILD)/$(1).vvp $(2)
	cd $(BUILD) && vvp -n $(1).vvp $(3) | tee $(1).log
	@grep -q "^PASS" $(BUILD)/$(1).log
endef

cdc_fifo:
	$(call run,tb_cdc_fifo,tb_cdc_fifo.v $(COMMON))

sram:
	$(call run,tb_sram,tb_sram.v sram_model.v $(SRAM_RTL) $(COMMON))

CAPTURE_RTL := $(addprefix $(ROOT)/rtl/shell/,adc_io.v adc_capture.v sample_reader.v) $(SIM)/IDDRX1F.v

capture:
	$(call run,tb_capture,tb_capture.v $(CAPTURE_RTL) $(COMMON))

BRIDGE_RTL := $(addprefix $(ROOT)/rtl/shell/,reset_controller.v register_hub.v bridge.v bridge_far.v)

bridge:
	$(call run,tb_bridge,tb_bridge.v $(BRIDGE_RTL) $(COMMON))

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
		$(wildcard $(ROOT)/rtl/shell/*.v) $(COMMON) $(addprefix $(SIM)/,EHXPLLL.v IDDRX1F.v ODDRX1F.v DELAYG.v USRMCLK.v OFS1P3DX.v OFS1P3BX.v IFS1P3DX.v TRELLIS_IO.v)
