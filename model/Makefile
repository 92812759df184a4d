# builds into build/model from the repository root: make -C model or make -f model/Makefile
ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
BUILD := $(ROOT)/build/model
CXX ?= g++
CXXFLAGS := -std=c++17 -O2 -g -Wall -Wextra -I$(ROOT)/model
CORE := codec world nic farm nic_model_api
OBJECTS := $(CORE:%=$(BUILD)/%.o)
HEADERS := $(wildcard $(ROOT)/model/*.h)
SCENARIO ?= full
RUN_ARGS ?=

.PHONY: all test run runs clean

all: $(BUILD)/nic_model_run $(BUILD)/nic_model_test $(BUILD)/libnic_model.a

$(BUILD)/%.o: $(ROOT)/model/%.cpp $(HEADERS)
	@mkdir -p $(BUILD)
	$(CXX) $(CXXFLAGS) -c $< -o $@

$(BUILD)/libnic_model.a: $(OBJECTS)
	ar rcs $@ $^

$(BUILD)/nic_model_run: $(BUILD)/run.o $(BUILD)/libnic_model.a
	$(CXX) $(CXXFLAGS) $^ -o $@

$(BUILD)/nic_model_test: $(BUILD)/unit_tests.o $(BUILD)/transport_tests.o $(BUILD)/libnic_model.a
	$(CXX) $(CXXFLAGS) $^ -o $@

test: $(BUILD)/nic_model_test
	cd $(ROOT) && $(BUILD)/nic_model_test tests/cases/model/vectors.txt

run: $(BUILD)/nic_model_run
	cd $(ROOT) && $(BUILD)/nic_model_run --scenario $(SCENARIO) $(RUN_ARGS)

runs: $(BUILD)/nic_model_run
	cd $(ROOT) && sh model/run_all.sh $(BUILD)/nic_model_run

clean:
	rm -rf $(BUILD)
