ROOT  := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../../..)
BUILD ?= $(ROOT)/build/link/bench
HERE  := $(ROOT)/tests/unit/camera_link

RTL := $(addprefix $(ROOT)/rtl/, rmc_pkg.sv cdc_sync.sv counter_bank.sv link_receiver.sv link_deframer.sv \
         link_line_buffer.sv link_reader.sv link_relock.sv link_core.sv camera_link.sv)
PRIMS := $(addprefix $(ROOT)/sim/ecp5/, IDDRX2F.v ECLKSYNCB.v CLKDIVF.v DELAYF.v)

.PHONY: all run counters variants planted four-state lint icarus ooc io-check clean

all: run icarus

run: counters $(BUILD)/obj/Vtb_camera_link $(BUILD)/link_words.hex
	cd $(BUILD) && ./obj/Vtb_camera_link | tee run.log
	grep -q "^[0-9]* passed, 0 failed" $(BUILD)/run.log

# shared status counters, and a crowded run that must report a lost step
counters:
	mkdir -p $(BUILD)
	iverilog -g2012 -o $(BUILD)/counters.vvp -s tb_counter_bank $(ROOT)/rtl/counter_bank.sv $(HERE)/tb_counter_bank.sv
	vvp -n $(BUILD)/counters.vvp | tee $(BUILD)/counters.log
	grep -q "^5 passed, 0 failed" $(BUILD)/counters.log
	! grep -q "ERROR" $(BUILD)/counters.log
	vvp -n $(BUILD)/counters.vvp +crowd | tee $(BUILD)/counters_crowd.log
	grep -q "lost a step" $(BUILD)/counters_crowd.log

# other word clock offsets, skew signs and late lanes
variants: $(BUILD)/obj/Vtb_camera_link $(BUILD)/link_words.hex
	cd $(BUILD) && ./obj/Vtb_camera_link +ppm=-150 +late_lane=2 +mirror +verilator+seed+3 | tee variant1.log
	grep -q "^[0-9]* passed, 0 failed" $(BUILD)/variant1.log
	cd $(BUILD) && ./obj/Vtb_camera_link +ppm=300 +late_lane=7 +verilator+seed+11 | tee variant2.log
	grep -q "^[0-9]* passed, 0 failed" $(BUILD)/variant2.log

# crossed lanes at the pins must make the bench fail
planted: $(BUILD)/obj/Vtb_camera_link $(BUILD)/link_words.hex
	cd $(BUILD) && ./obj/Vtb_camera_link +swap_lanes | tee planted.log
	grep -q "^[0-9]* passed, [1-9][0-9]* failed" $(BUILD)/planted.log

$(BUILD)/link_words.hex: $(HERE)/gen_lines.py
	python3 $< $(BUILD)

$(BUILD)/obj/Vtb_camera_link: $(RTL) $(PRIMS) $(HERE)/tb_camera_link.sv
	mkdir -p $(BUILD)
	verilator --binary --timing --sched-zero-delay -O2 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	  $(PRIMS) $(RTL) $(HERE)/tb_camera_link.sv --top-module tb_camera_link -Mdir $(BUILD)/obj -j 3

lint:
	verilator --lint-only -Wall --timing --timescale 1ns/1ps $(PRIMS) $(RTL) --top-module camera_link \
	  -Wno-UNUSEDPARAM
	yosys -q -p "read_slang -v $(shell yosys-config --datdir)/ecp5/cells_bb.v $(RTL) --top camera_link; \
	  hierarchy -check -top camera_link"

icarus:
	mkdir -p $(BUILD)
	iverilog -g2012 -o $(BUILD)/camera_link.vvp -s camera_link $(PRIMS) $(RTL)

# no unknown control output after pix_rst, and the check fails without it
four-state:
	mkdir -p $(BUILD)
	iverilog -g2012 -o $(BUILD)/reset_x.vvp -s tb_reset_x $(PRIMS) $(RTL) $(HERE)/tb_reset_x.sv
	vvp -n $(BUILD)/reset_x.vvp | tee $(BUILD)/reset_x.log
	grep -q "^1 passed, 0 failed" $(BUILD)/reset_x.log
	vvp -n $(BUILD)/reset_x.vvp +no_reset | tee $(BUILD)/reset_x_planted.log
	grep -q "^0 passed, 1 failed" $(BUILD)/reset_x_planted.log

clean:
	rm -rf $(BUILD)

# out-of-context timing of the fabric part, a third above the unit's clocks
OOC     := $(ROOT)/build/link/ooc
OOC_RTL := $(filter-out %/camera_link.sv, $(RTL))

ooc: $(OOC)/seed1/report.json $(OOC)/seed2/report.json

$(OOC)/link_core.json: $(OOC_RTL)
	mkdir -p $(OOC)
	yosys -l $(OOC)/yosys.log -q -p "read_slang $(OOC_RTL) --top link_core; \
	  synth_ecp5 -nowidelut -top link_core -json $@; tee -q -o $(OOC)/stat.txt stat"

# two seeds, run side by side with make -j2
$(OOC)/seed%/report.json: $(OOC)/link_core.json $(HERE)/ooc_clocks.py
	mkdir -p $(@D)
	nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --placer static --seed $* \
	  --json $< --pre-pack $(HERE)/ooc_clocks.py --report $@ -l $(@D)/nextpnr.log

# camera_link with its I/O cells on the camera 0 pins, to show that nextpnr
# packs and places ECLKSYNCB, CLKDIVF, DELAYF and IDDRX2F as instantiated
IO := $(ROOT)/build/link/io

io-check: $(IO)/camera_link.config

$(IO)/camera_link.json: $(RTL)
	mkdir -p $(IO)
	yosys -l $(IO)/yosys.log -q -p "read_slang -v $(shell yosys-config --datdir)/ecp5/cells_bb.v $(RTL) \
	  --top camera_link; synth_ecp5 -top camera_link -json $@"

$(IO)/camera_link.config: $(IO)/camera_link.json $(HERE)/io_check.lpf $(HERE)/io_clocks.py
	nextpnr-ecp5 --85k --package CABGA756 --speed 8 --placer static --json $< \
	  --lpf $(HERE)/io_check.lpf --lpf-allow-unconstrained --pre-pack $(HERE)/io_clocks.py --report $(IO)/report.json \
	  --textcfg $@ -l $(IO)/nextpnr.log
