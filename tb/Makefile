ROOT  := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
BUILD ?= $(ROOT)/build/tests/tb
FILES ?= $(ROOT)/rtl/files.f
JOBS  ?= 4

TB_SOURCES := tb_pkg.sv link_driver.sv encoder_driver.sv rgmii_rx_driver.sv \
              rgmii_tx_monitor.sv sdram_model.sv qspi_flash_model.sv phy_mdio_model.sv tb_top.sv
TB_FILES   := $(addprefix $(ROOT)/tb/,$(TB_SOURCES))
SIM_MODELS := $(wildcard $(ROOT)/sim/ecp5/*.v)
RTL_FILES   = $(filter %.sv %.v,$(shell sed -e "s/#.*//" $(FILES)))

.PHONY: build run clean

build: $(BUILD)/tb_top

# the design is warned about by its own lint run, so warnings do not stop this build;
# -F takes the names in the file list relative to the list
$(BUILD)/tb_top: $(FILES) $(TB_FILES) $(SIM_MODELS) $(addprefix $(dir $(FILES)),$(RTL_FILES))
	mkdir -p $(BUILD)
	cd $(ROOT) && verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j $(JOBS) \
	  --top-module tb_top -Mdir $(BUILD) -o tb_top \
	  -F $(FILES) $(SIM_MODELS) $(TB_FILES) > $(BUILD)/build.log 2>&1 \
	  || (tail -40 $(BUILD)/build.log; exit 1)

run: $(BUILD)/tb_top
	test -n "$(CASE)" || (echo "CASE=DIR is required"; exit 1)
	$(BUILD)/tb_top +case=$(CASE) $(PLUSARGS)

clean:
	rm -rf $(BUILD)
