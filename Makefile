# rother-nic build and test entry points

SHELL := /bin/bash
BUILD ?= build
FLOW_BUILD ?= $(BUILD)/flow
export TMPDIR ?= /tmp

include flow/flow.mk
-include murphi/model.mk
-include flow/plant.mk

PRIM_MODELS = $(wildcard sim/prim/*.v)
LINT_TOPS ?= $(shell grep -v '^\#' flow/lint_tops.txt)

.PHONY: test lint lint-verilator lint-iverilog model-test unit-tests tmr-check docs fullsize release-runs top-smoke top-smoke-latency coverage

# ci entry: every check by name, judged against tests/known_misses.txt
test:
	bash scripts/ci_test.sh

# lint, every unit top on its own and the whole top
lint: lint-verilator lint-iverilog

lint-verilator:
	@status=0; for top in $(LINT_TOPS); do \
		verilator --lint-only -Wall --top-module $$top flow/lint.vlt $$(cat $(RTL_LIST)) flow/ecp5_blackbox.sv \
			|| { echo "lint failed: $$top"; status=1; }; \
	done; exit $$status

lint-iverilog:
	mkdir -p $(BUILD)/lint
	iverilog -g2012 -o $(BUILD)/lint/nic_top.vvp -s nic_top $$(cat $(RTL_LIST)) $(PRIM_MODELS)

# transport model unit tests
model-test:
	$(MAKE) -C model test

# unit testbenches, each runner exits non-zero on a failure
unit-tests:
	@status=0; for runner in $$(ls tb/unit/*/run.sh 2>/dev/null); do \
		echo "== $$runner"; bash $$runner || { echo "unit tests failed: $$runner"; status=1; }; \
	done; exit $$status

# top-level testbench, short cases against the transport model
top-smoke:
	$(MAKE) --no-print-directory -f tb/top/Makefile smoke

# the latency bound of top_smoke, judged apart from its other checks on the log of top-smoke
top-smoke-latency:
	python3 scripts/latency_check.py $(BUILD)/tbtop/runs/top_smoke.log top_smoke

# netlist check of the triplication, on the synthesized top
tmr-check: synth
	python3 scripts/tmr_check.py $(SYNTH_DIR)/$(FLOW_TOP).json

# the specification renders without errors or warnings
docs:
	mkdir -p $(BUILD)/docs
	python3 scripts/check_docs.py $(BUILD)/docs

# full-size place and route on every seed, outside ci
fullsize: pnr-seeds

# line coverage of the rtl by the unit testbenches and the top-level smoke cases, outside ci
COVERAGE_OUT ?= $(BUILD)/coverage
COVERAGE_JOBS ?= 4
coverage:
	python3 scripts/coverage.py --out $(COVERAGE_OUT) --jobs $(COVERAGE_JOBS)
