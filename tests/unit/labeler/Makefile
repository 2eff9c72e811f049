ROOT  := $(abspath ../../..)
BUILD := $(ROOT)/build/labeler
RTL   := $(addprefix $(ROOT)/rtl/,rmc_pkg.sv centroid_divider.sv labeler_join.sv labeler.sv)
VLT   := $(ROOT)/tests/unit/labeler/lint.vlt

.PHONY: all lint sim test ooc clean

all: lint test

lint:
	verilator --lint-only -Wall $(VLT) $(RTL) --top-module labeler
	iverilog -g2012 -o $(BUILD)/lint.vvp $(RTL)
	yosys -q -p "read_slang $(RTL) --top labeler"

$(BUILD)/obj/tb_labeler: $(RTL) tb_labeler.sv $(VLT)
	mkdir -p $(BUILD)
	verilator --binary -j 4 -Wno-fatal -Wno-WIDTH -o tb_labeler --Mdir $(BUILD)/obj \
		$(VLT) $(RTL) tb_labeler.sv --top-module tb_labeler

sim: $(BUILD)/obj/tb_labeler

test: sim
	cd $(ROOT) && python3 tests/unit/labeler/run.py
	cd $(ROOT) && python3 tests/unit/labeler/plants.py

ooc:
	./ooc.sh

clean:
	rm -rf $(BUILD)/obj $(BUILD)/cases
