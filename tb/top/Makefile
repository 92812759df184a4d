# top-level testbench, from the repository root: make -f tb/top/Makefile smoke | full | models | icarus
ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
BUILD := $(ROOT)/build/tbtop
RTL_LIST ?= $(ROOT)/flow/rtl_files.f
# verilator drops pulses shorter than the delay of the DELAYF model, so the testbench has its own
PRIM_MODELS := $(filter-out %/DELAYF.v,$(wildcard $(ROOT)/sim/prim/*.v)) $(ROOT)/tb/top/tb_delayf.sv
TB_SOURCES := $(addprefix $(ROOT)/tb/top/,tb_dpi.sv tb_board_lane.sv tb_phy.sv tb_sram.sv tb_top.sv)
MODEL_SOURCES := $(addprefix $(ROOT)/model/,codec.cpp world.cpp nic.cpp farm.cpp nic_model_api.cpp)
HARNESS_SOURCES := $(ROOT)/tb/top/harness.cpp
JOBS ?= 12
THREADS ?=
VERILATOR_FLAGS := --binary --timing $(THREADS) -O3 --output-split 20000 --output-split-cfuncs 2000 -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD --x-assign unique \
  --x-initial unique -j $(JOBS) -CFLAGS "-std=c++17 -O2 -I$(ROOT)/model -I$(ROOT)/tb/top"
RTL_SOURCES = $(addprefix $(ROOT)/,$(shell cat $(RTL_LIST)))

# CORE=placeholder builds the top with the placeholder core of the first top-level commit
CORE ?= integrated
ifeq ($(CORE),placeholder)
PLACEHOLDER := $(BUILD)/placeholder/nic_core.sv
RTL_SOURCES := $(filter-out %/rtl/top/nic_core.sv,$(RTL_SOURCES)) $(PLACEHOLDER)
TOP_DIR := $(BUILD)/top_placeholder
VERILATOR_FLAGS += +define+PLACEHOLDER_CORE
else ifneq ($(THREADS),)
TOP_DIR := $(BUILD)/top_threads
else ifeq ($(TRACE),1)
# TRACE=1 adds the latency trace (+trace_latency), which reaches into the packetizer and the links
TOP_DIR := $(BUILD)/top_trace
VERILATOR_FLAGS += +define+TRACE_LATENCY
else
TOP_DIR := $(BUILD)/top
endif

.PHONY: build smoke full models icarus clean

build: $(TOP_DIR)/Vtb_top

$(BUILD)/placeholder/nic_core.sv: $(ROOT)/tb/top/placeholder.sh
	bash $(ROOT)/tb/top/placeholder.sh $@

$(TOP_DIR)/Vtb_top: $(RTL_SOURCES) $(RTL_LIST) $(PRIM_MODELS) $(TB_SOURCES) $(HARNESS_SOURCES) \
  $(ROOT)/tb/top/code8b10b.h $(MODEL_SOURCES)
	mkdir -p $(TOP_DIR)
	cd $(TOP_DIR) && verilator $(VERILATOR_FLAGS) --top-module tb_top -Mdir obj -o ../Vtb_top \
		$(PRIM_MODELS) $(RTL_SOURCES) $(TB_SOURCES) $(HARNESS_SOURCES) $(MODEL_SOURCES) > build.log 2>&1 \
		|| { tail -40 build.log; exit 1; }

# the phy and sram models on their own
MODELS_SOURCES := $(addprefix $(ROOT)/tb/top/,tb_dpi.sv tb_phy.sv tb_sram.sv tb_models.sv)

$(BUILD)/models/Vtb_models: $(MODELS_SOURCES) $(HARNESS_SOURCES) $(ROOT)/tb/top/code8b10b.h $(MODEL_SOURCES)
	mkdir -p $(BUILD)/models
	cd $(BUILD)/models && verilator $(VERILATOR_FLAGS) --top-module tb_models -Mdir obj -o ../Vtb_models \
		$(MODELS_SOURCES) $(HARNESS_SOURCES) $(MODEL_SOURCES) > build.log 2>&1 || { tail -40 build.log; exit 1; }

models: $(BUILD)/models/Vtb_models
	python3 $(ROOT)/tb/top/run.py --binary $(BUILD)/models/Vtb_models --list models --out $(BUILD)/runs

smoke: build
	python3 $(ROOT)/tb/top/run.py --binary $(TOP_DIR)/Vtb_top --list smoke --out $(BUILD)/runs

full: build
	python3 $(ROOT)/tb/top/run.py --binary $(TOP_DIR)/Vtb_top --list full --out $(BUILD)/runs

clean:
	rm -rf $(BUILD)
