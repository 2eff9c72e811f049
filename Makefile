PYTHON  ?= python3
BUILD   ?= build
SEED    ?= 1
SEEDS   ?= 1 2 3 4
DEVICE  := --85k --package CABGA756 --speed 8
LPF     := constraints/rmc_top.lpf
CELLS   := $(shell yosys-config --datdir)/ecp5/cells_bb.v
RTL     := $(addprefix rtl/,$(shell sed -e 's/\#.*//' rtl/files.f))
PRIMS   := $(wildcard sim/ecp5/*.v)

.PHONY: all lint test ci synth pnr pack flash-image upgrade-image factory-image pins check-pins \
        model capture-rate coverage \
        fourstate smoke rate rate-full rate-spot rate-lowest long release seeds clean

all: lint test

# lint
lint: $(BUILD)/lint/verilator.ok $(BUILD)/lint/icarus.ok $(BUILD)/lint/slang.ok

$(BUILD)/lint/verilator.ok: $(RTL) $(PRIMS) lint/waivers.vlt
	mkdir -p $(@D)
	verilator --lint-only -Wall --timing -Isim/ecp5 lint/waivers.vlt $(PRIMS) $(RTL) --top-module rmc_top
	touch $@

$(BUILD)/lint/icarus.ok: $(RTL) $(PRIMS)
	mkdir -p $(@D)
	iverilog -g2012 -o $(BUILD)/lint/rmc_top.vvp -s rmc_top $(PRIMS) $(RTL)
	touch $@

$(BUILD)/lint/slang.ok: $(RTL)
	mkdir -p $(@D)
	yosys -q -p "read_slang -v $(CELLS) -F rtl/files.f --top rmc_top; hierarchy -check -top rmc_top"
	touch $@

# tests
test:
	$(PYTHON) -m pytest -q tests

ci:
	$(PYTHON) -m pytest -q -n 6 --dist loadgroup tests

# synthesis, with the first eight hex digits of the commit as the build
# identifier; the value used is kept beside the netlist for ecppack
BUILD_ID ?= $(shell git rev-parse HEAD 2>/dev/null | cut -c1-8)

synth: $(BUILD)/synth/rmc_top.json

$(BUILD)/synth/rmc_top.json: $(RTL) flow/synth.ys flow/small_srst.tcl flow/carry_map.v flow/trim_carry.py flow/tie_ram_address.py
	mkdir -p $(@D)
	test -n "$(BUILD_ID)"
	yosys -l $(BUILD)/synth/yosys.log -p "read_slang -v $(CELLS) -F rtl/files.f --top rmc_top -G BUILD_ID=32'h$(BUILD_ID); script flow/synth.ys; write_json $(BUILD)/synth/netlist.json; tee -o $(BUILD)/synth/stat.txt stat"
	$(PYTHON) flow/trim_carry.py $(BUILD)/synth/netlist.json $(BUILD)/synth/trimmed.json
	$(PYTHON) flow/tie_ram_address.py $(BUILD)/synth/trimmed.json $@
	echo $(BUILD_ID) > $(BUILD)/synth/build_id

# place and route on one seed. nextpnr 0.11 squares the cell count in an int
# for the heap placer's attempts per cell, which wraps above 46,340 cells and
# gives 10,000 attempts or many millions by chance; 0 lifts the limit.
# flow/place_blocks.py gives every camera its own block RAM and multiplier
# sites before placement. The heap placer's solver runs on three threads.
# CI places with the static placer, which is faster and times worse
# (runs/ci-time.md).
PLACER ?= --placer heap --placer-heap-cell-placement-timeout 0 --threads 3

# A seed still running after PNR_LIMIT_S is stopped, so that a stalled router
# cannot hold up a release. A run that stops for any reason leaves its reason
# in `unfinished`, and the timing summary and the CDC check report that seed
# as not finished, which is a miss. timeout stays in make's process group
# (--foreground), so that a caller that stops make's group stops nextpnr too.
PNR_LIMIT_S ?= 14400

# CI's build step places into a folder of its own, so that the test suite of a
# release run never overwrites the release's seeds
PNR_DIR ?= $(BUILD)/pnr

pnr: $(PNR_DIR)/seed$(SEED)/rmc_top.config

# a routed placement is kept after packing, for the flash image
.PRECIOUS: $(PNR_DIR)/seed%/rmc_top.config

$(PNR_DIR)/seed%/rmc_top.config: $(BUILD)/synth/rmc_top.json $(LPF) flow/dump_placement.py flow/place_blocks.py
	mkdir -p $(@D)
	rm -f $@ $(@D)/report.json $(@D)/routed.json $(@D)/nextpnr.log $(@D)/unfinished
	RMC_PLACEMENT=$(@D)/placement.txt timeout --foreground -k 60 $(PNR_LIMIT_S) nextpnr-ecp5 $(DEVICE) \
	  --json $< --lpf $(LPF) $(PLACER) --seed $* \
	  --pre-place flow/place_blocks.py --pre-route flow/dump_placement.py \
	  --report $(@D)/report.json --write $(@D)/routed.json \
	  --textcfg $@ -l $(@D)/nextpnr.log $(PNR_FLAGS) \
	  || { code=$$?; echo "nextpnr-ecp5 ended with status $$code (124 is the $(PNR_LIMIT_S) s limit)" \
	       > $(@D)/unfinished; rm -f $@; exit $$code; }

pack: $(PNR_DIR)/seed$(SEED)/rmc_top.bit

$(PNR_DIR)/seed%/rmc_top.bit: $(PNR_DIR)/seed%/rmc_top.config
	ecppack --compress --usercode $$((0x$$(cat $(BUILD)/synth/build_id))) --input $< --bit $@

# flash images, outside ci, each uncompressed with next boot address 0.
# flash-image puts this build in both regions, as the 1.0 units were written.
# upgrade-image is the file for the upgrade slot. factory-image puts this
# build in the slot and the release 1.0 image GOLDEN in the golden region,
# whose length and SHA-256 must be those of GOLDEN_RECORD, and runs the boot
# rule on the upgrade cases. An image is kept only once its check has passed.
FLASH_TOOLS   := scripts/flash_image.py scripts/check_flash_image.py
GOLDEN_RECORD ?= flow/golden-1.0.txt
GOLDEN        ?=

flash-image: $(BUILD)/flash/rmc_flash.bin
upgrade-image: $(BUILD)/flash/rmc_upgrade.bit
factory-image: $(BUILD)/flash/rmc_factory.bin

$(BUILD)/flash/rmc_top.bit: $(PNR_DIR)/seed$(SEED)/rmc_top.config
	mkdir -p $(@D)
	ecppack --bootaddr 0 --usercode $$((0x$$(cat $(BUILD)/synth/build_id))) --input $< --bit $@

$(BUILD)/flash/rmc_flash.bin: $(BUILD)/flash/rmc_top.bit $(FLASH_TOOLS)
	$(PYTHON) scripts/flash_image.py $< $@.new
	$(PYTHON) scripts/check_flash_image.py $@.new --usercode 0x$$(cat $(BUILD)/synth/build_id)
	mv $@.new $@

$(BUILD)/flash/rmc_upgrade.bit: $(BUILD)/flash/rmc_top.bit $(FLASH_TOOLS)
	$(PYTHON) scripts/check_flash_image.py --slot-image $< --usercode 0x$$(cat $(BUILD)/synth/build_id)
	cp $< $@

$(BUILD)/flash/rmc_factory.bin: $(BUILD)/flash/rmc_top.bit $(GOLDEN) $(GOLDEN_RECORD) $(FLASH_TOOLS)
	test -n "$(GOLDEN)" || { echo "factory-image: give GOLDEN=the release 1.0 image"; exit 1; }
	$(PYTHON) scripts/flash_image.py $< $@.new --golden $(GOLDEN) --golden-record $(GOLDEN_RECORD)
	$(PYTHON) scripts/check_flash_image.py $@.new --usercode 0x$$(cat $(BUILD)/synth/build_id) \
	  --golden-record $(GOLDEN_RECORD) --fallback
	mv $@.new $@

# pins
pins:
	$(PYTHON) constraints/pinplan.py
	$(PYTHON) constraints/pindoc.py

check-pins:
	$(PYTHON) scripts/check_pins.py

# protocol models, outside ci
model:
	formal/murphi/run.sh $(BUILD)/murphi

# capture at full load with the readout running, outside ci
capture-rate:
	$(PYTHON) scripts/capture_rate.py --build $(BUILD)/capture-rate

# line coverage of the top-level testbench with the long cases that add to
# it, outside ci
coverage:
	$(PYTHON) scripts/coverage.py run --long --timeout 3600 --build $(BUILD)/coverage $(COVERAGE_FLAGS)

# no unknown control pin after power-up, Icarus
fourstate:
	$(PYTHON) scripts/fourstate.py --out $(BUILD)/fourstate

# the synthesized netlist on the cell models against the model, and the same
# build with one LUT inverted, which must fail
smoke: $(BUILD)/synth/rmc_top.json
	$(PYTHON) scripts/netlist_smoke.py --netlist $< --build $(BUILD)/smoke

# four cameras at the full line rate over REPEATS repeats, without and with
# spot marks on plane 4, then the lowest line rate; each builds its own
# testbench, so that the three can run at once
REPEATS ?= 3

rate: rate-full rate-spot rate-lowest

rate-full:
	$(PYTHON) scripts/rate_run.py tests/cases/rate_full.json --repeats $(REPEATS) --build $(BUILD)/rate

rate-spot:
	$(PYTHON) scripts/rate_run.py tests/cases/rate_full_spot.json --repeats $(REPEATS) --build $(BUILD)/rate-spot

rate-lowest:
	$(PYTHON) scripts/rate_run.py tests/cases/rate_lowest.json --build $(BUILD)/rate-lowest

# the long top-level cases, four at a time
long:
	RMC_LONG=1 RMC_JOBS=4 RMC_CASE_LIMIT_S=7200 $(PYTHON) -m pytest -q tests/test_top.py \
	  -k "dr8_origin_step or r2_1_stripe_truncation or cap_read_timeout or mdio_phy"

# full-size runs for a release. nextpnr checks hold only within a clock, so
# the crossings are left to scripts/check_cdc.py and the pins to the
# interface budgets (doc/clocks.rst). As the requirements put it, every clock
# and hold must be met on the committed seed (SEED) and on at least one of
# the others, and all of them are reported. The crossings must be within
# their bounds on every seed that finished. A seed that did not finish in
# PNR_LIMIT_S is reported by both checks and counts as a miss.
seeds:
	-$(MAKE) -k -j4 $(foreach s,$(SEEDS),$(PNR_DIR)/seed$(s)/rmc_top.bit)
	timing=0; $(PYTHON) scripts/timing_summary.py --hold-unchecked-crossings --hold-unchecked-pins \
	  --committed seed$(SEED) \
	  $(foreach s,$(SEEDS),$(PNR_DIR)/seed$(s)) || timing=1; \
	$(PYTHON) scripts/check_cdc.py --committed seed$(SEED) \
	  $(foreach s,$(SEEDS),$(PNR_DIR)/seed$(s)/nextpnr.log) && \
	  test $$timing -eq 0

# every run of a release, each from the same netlist: lint and synthesis,
# then the other runs side by side as chains (scripts/release.py), then the
# test suite; a failed run ends its chain only, and the release fails at the
# end. BUILD/release/summary.md gives each run's result and time.
release:
	$(PYTHON) scripts/release.py --build $(BUILD) PYTHON=$(PYTHON) REPEATS=$(REPEATS) GOLDEN=$(GOLDEN)

clean:
	rm -rf $(BUILD)/lint $(BUILD)/synth $(PNR_DIR)
