UNIT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../../..)
BUILD ?= $(UNIT_ROOT)/build/units/ingest
ROOT  := $(abspath ../../..)
include $(ROOT)/tools/tools.mk
SEED  ?= 1
ROWS  ?= 250
DUT     ?= $(ROOT)/rtl/srif_ingest.sv
SOURCES := $(DUT) $(ROOT)/rtl/srif_sram_256x128.sv \
           $(ROOT)/tb/models/fakeram_256x128.v $(CURDIR)/tb_ingest.sv

.PHONY: all lint verilator fourstate
all: lint verilator fourstate

$(BUILD)/beats.hex: ingest_case.py $(ROOT)/model/srif_ingest.py
	mkdir -p $(BUILD)
	python3 ingest_case.py gen $@ $(SEED) $(ROWS)

verilator: $(BUILD)/beats.hex
	verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --top-module tb \
	  -Mdir $(BUILD)/obj $(SOURCES) > $(BUILD)/verilator_build.log
	$(BUILD)/obj/Vtb +verilator+seed+$(SEED) +beats=$(BUILD)/beats.hex +count=$$(wc -l < $(BUILD)/beats.hex) +out=$(BUILD)/rows_verilator.out
	python3 ingest_case.py compare $(BUILD)/beats.hex $(BUILD)/rows_verilator.out
	$(BUILD)/obj/Vtb +verilator+seed+$(SEED) +beats=$(BUILD)/beats.hex +count=$$(wc -l < $(BUILD)/beats.hex) \
	  +out=$(BUILD)/rows_dense.out +gap=0 +hold=0
	python3 ingest_case.py compare $(BUILD)/beats.hex $(BUILD)/rows_dense.out

fourstate: $(BUILD)/beats.hex
	mkdir -p $(BUILD)
	printf '%s\n' +define+FAKERAM_IDLE_X $(SOURCES) > $(BUILD)/files.f
	cd $(BUILD) && $(call run_sim,$(BUILD)/files.f,tb,$(SEED)) +beats=$(BUILD)/beats.hex +count=$$(wc -l < $(BUILD)/beats.hex) \
	  +out=$(BUILD)/rows_fourstate.out > $(BUILD)/fourstate.log
	python3 ingest_case.py compare $(BUILD)/beats.hex $(BUILD)/rows_fourstate.out

lint:
	mkdir -p $(BUILD)
	printf '`verilator_config\nlint_off -file "$(FLOW_HOME)/*"\n' > $(BUILD)/kit.vlt
	verilator --lint-only -Wall -Wno-SPECIFYIGN -Wno-TIMESCALEMOD $(BUILD)/kit.vlt $(ROOT)/rtl/srif_ingest.sv $(ROOT)/rtl/srif_sram_256x128.sv $(ROOT)/tb/models/fakeram_256x128.v --top-module srif_ingest
