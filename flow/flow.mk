# fpga flow targets, included by the top-level Makefile

FLOW_BUILD ?= build
FLOW_TOP ?= nic_top
RTL_LIST ?= flow/rtl_files.f
LPF ?= constraints/nic.lpf
SEED ?= 1
SEEDS ?= 1 2 3 4
DEVICE_FLAGS = --85k --package CABGA756 --speed 8

SYNTH_DIR = $(FLOW_BUILD)/synth
PACK_DIR = $(FLOW_BUILD)/pack
PNR_DIR = $(FLOW_BUILD)/pnr
RTL_SOURCES = $(shell cat $(RTL_LIST))

.PHONY: pins pins-check synth fit-check pack pnr pnr-seeds bitstream ooc top-tb

# pin plan
pins:
	python3 scripts/gen_pins.py

pins-check:
	python3 scripts/gen_pins.py --check
	python3 scripts/gen_pins.py --selftest

# synthesis
synth: $(SYNTH_DIR)/$(FLOW_TOP).json

$(SYNTH_DIR)/$(FLOW_TOP).json: $(RTL_SOURCES) $(RTL_LIST) flow/ecp5_blackbox.sv flow/synth.tcl
	mkdir -p $(SYNTH_DIR)
	TOP=$(FLOW_TOP) RTL_LIST=$(RTL_LIST) OUT_DIR=$(SYNTH_DIR) yosys -q -l $(SYNTH_DIR)/synth.log -c flow/synth.tcl

# resources against the device, from the synthesis report
fit-check: $(SYNTH_DIR)/$(FLOW_TOP).json
	python3 scripts/fit_check.py $(SYNTH_DIR)/stat.txt

# packing, the ci check of pins and i/o cells
pack: $(SYNTH_DIR)/$(FLOW_TOP).json
	mkdir -p $(PACK_DIR)
	nextpnr-ecp5 $(DEVICE_FLAGS) --json $< --lpf $(LPF) --pack-only --write $(PACK_DIR)/packed.json \
		-l $(PACK_DIR)/pack.log -q
	python3 scripts/check_io_cells.py $(PACK_DIR)/packed.json

# place and route, one seed; FLOORPLAN may name a pre-place script that puts the copies in their regions
FLOORPLAN ?=
FLOORPLAN_FLAGS = $(if $(FLOORPLAN),--pre-place $(FLOORPLAN))

pnr: $(SYNTH_DIR)/$(FLOW_TOP).json
	mkdir -p $(PNR_DIR)/seed$(SEED)
	status=0; nextpnr-ecp5 $(DEVICE_FLAGS) --json $< --lpf $(LPF) --placer static --seed $(SEED) $(FLOORPLAN_FLAGS) \
		--report $(PNR_DIR)/seed$(SEED)/report.json --sdf $(PNR_DIR)/seed$(SEED)/$(FLOW_TOP).sdf \
		--write $(PNR_DIR)/seed$(SEED)/routed.json --textcfg $(PNR_DIR)/seed$(SEED)/$(FLOW_TOP).config \
		-l $(PNR_DIR)/seed$(SEED)/pnr.log -q || status=1; \
	test -f $(PNR_DIR)/seed$(SEED)/routed.json || exit 1; \
	python3 scripts/place_png.py $(PNR_DIR)/seed$(SEED)/routed.json $(PNR_DIR)/seed$(SEED)/placed.png || status=1; \
	python3 scripts/pnr_summary.py --top $(FLOW_TOP) $(PNR_DIR)/seed$(SEED) | tee $(PNR_DIR)/seed$(SEED)/summary.txt; \
	test $${PIPESTATUS[0]} -eq 0 || status=1; \
	python3 scripts/region_check.py $(PNR_DIR)/seed$(SEED)/routed.json --gap 2 --report $(PNR_DIR)/seed$(SEED)/regions.txt \
		|| status=1; \
	exit $$status

# every seed in SEEDS side by side (nextpnr uses one core), then one table; a failed seed stays in the table
pnr-seed-%: $(SYNTH_DIR)/$(FLOW_TOP).json
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) pnr SEED=$*

pnr-seeds: $(SYNTH_DIR)/$(FLOW_TOP).json
	python3 scripts/fit_check.py $(SYNTH_DIR)/stat.txt | tee $(SYNTH_DIR)/fit.txt; test $${PIPESTATUS[0]} -eq 0
	status=0; $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) -k -j $(words $(SEEDS)) \
		$(SEEDS:%=pnr-seed-%) || status=1; \
	python3 scripts/pnr_summary.py --top $(FLOW_TOP) $(foreach seed,$(SEEDS),$(PNR_DIR)/seed$(seed)) \
		| tee $(PNR_DIR)/seeds.txt || status=1; exit $$status

bitstream: pnr
	ecppack --compress --input $(PNR_DIR)/seed$(SEED)/$(FLOW_TOP).config --bit $(PNR_DIR)/seed$(SEED)/$(FLOW_TOP).bit

# out-of-context timing of one unit, for example make ooc OOC_TOP=tag_engine OOC_CLOCK=clk_tag OOC_MHZ=90
# a unit without pins takes no lpf, so its clock is set through the python api
OOC_TOP ?=
OOC_CLOCK ?=
OOC_MHZ ?=
OOC_DIR = $(FLOW_BUILD)/ooc/$(OOC_TOP)

ooc:
	test -n "$(OOC_TOP)" -a -n "$(OOC_CLOCK)" -a -n "$(OOC_MHZ)" || \
		{ echo "ooc needs OOC_TOP, OOC_CLOCK and OOC_MHZ"; exit 1; }
	mkdir -p $(OOC_DIR)
	TOP=$(OOC_TOP) RTL_LIST=$(RTL_LIST) OUT_DIR=$(OOC_DIR) yosys -q -l $(OOC_DIR)/synth.log -c flow/synth.tcl
	echo 'ctx.addClock("$(OOC_CLOCK)", $(OOC_MHZ))' > $(OOC_DIR)/clock.py
	nextpnr-ecp5 $(DEVICE_FLAGS) --out-of-context --json $(OOC_DIR)/$(OOC_TOP).json --pre-pack $(OOC_DIR)/clock.py \
		--placer static --seed $(SEED) --report $(OOC_DIR)/report.json --sdf $(OOC_DIR)/$(OOC_TOP).sdf \
		--write $(OOC_DIR)/routed.json \
		-l $(OOC_DIR)/pnr.log -q
	python3 scripts/pnr_summary.py --top $(OOC_TOP) $(OOC_DIR) | tee $(OOC_DIR)/summary.txt

# top-level testbench of the clock, reset and i/o layers with the primitive models
PRIM_MODELS = $(wildcard sim/prim/*.v)
# the clock, reset and i/o layers are checked around a loopback core, so the test stays short
TOP_TB_RTL = nic_clocks nic_ddr_sync nic_ddr_sync_copy nic_io_link nic_io_rgmii nic_io_sram nic_reset_sync \
	nic_reset_sync_copy nic_sram_pin_copy nic_top
TOP_TB_SOURCES = rtl/common/tmr_vote.sv rtl/common/sync_bits.sv $(TOP_TB_RTL:%=rtl/top/%.sv) \
	tb/unit/top/nic_core_loopback.sv tb/unit/top/tb_nic_top.sv

top-tb:
	mkdir -p $(FLOW_BUILD)/top_tb
	iverilog -g2012 -o $(FLOW_BUILD)/top_tb/tb_nic_top.vvp -s tb_nic_top $(PRIM_MODELS) $(TOP_TB_SOURCES)
	vvp -n $(FLOW_BUILD)/top_tb/tb_nic_top.vvp | tee $(FLOW_BUILD)/top_tb/iverilog.log
	grep -q "^[0-9]* passed, 0 failed" $(FLOW_BUILD)/top_tb/iverilog.log
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module tb_nic_top \
		-Mdir $(FLOW_BUILD)/top_tb/verilator $(PRIM_MODELS) $(TOP_TB_SOURCES) > $(FLOW_BUILD)/top_tb/verilator_build.log
	$(FLOW_BUILD)/top_tb/verilator/Vtb_nic_top | tee $(FLOW_BUILD)/top_tb/verilator.log
	grep -q "^[0-9]* passed, 0 failed" $(FLOW_BUILD)/top_tb/verilator.log
