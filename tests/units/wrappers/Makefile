UNIT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../../..)
BUILD ?= $(UNIT_ROOT)/build/units/wrappers
ROOT  := $(abspath ../../..)
include $(ROOT)/tools/tools.mk
SEED  ?= 1
KIT_SEQ := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
SOURCES := $(ROOT)/rtl/srif_reset_sync.sv $(ROOT)/rtl/srif_sync.sv $(ROOT)/rtl/srif_clock_gate.sv \
           $(ROOT)/rtl/srif_sram_256x128.sv $(ROOT)/rtl/srif_sram_256x64.sv \
           $(ROOT)/tb/models/fakeram_256x128.v $(ROOT)/tb/models/fakeram_256x64.v $(KIT_SEQ) \
           $(CURDIR)/tb_wrappers.sv

.PHONY: all lint verilator fourstate
all: lint verilator fourstate

verilator:
	mkdir -p $(BUILD)
	verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN --top-module tb \
	  -Mdir $(BUILD)/obj $(SOURCES) > $(BUILD)/verilator_build.log
	$(BUILD)/obj/Vtb +verilator+seed+$(SEED) | tee $(BUILD)/verilator.log
	grep -q "PASS tb_wrappers" $(BUILD)/verilator.log

fourstate:
	mkdir -p $(BUILD)
	printf '%s\n' +define+FAKERAM_IDLE_X $(SOURCES) > $(BUILD)/files.f
	cd $(BUILD) && $(call run_sim,$(BUILD)/files.f,tb,$(SEED)) | tee $(BUILD)/fourstate.log
	grep -q "PASS tb_wrappers" $(BUILD)/fourstate.log

lint:
	mkdir -p $(BUILD)
	printf '`verilator_config\nlint_off -file "$(FLOW_HOME)/*"\n' > $(BUILD)/kit.vlt
	for top in srif_reset_sync srif_sync srif_sram_256x128 srif_sram_256x64 srif_clock_gate; do \
	  verilator --lint-only -Wall -Wno-SPECIFYIGN -Wno-TIMESCALEMOD $(BUILD)/kit.vlt \
	    $(filter-out $(CURDIR)/tb_wrappers.sv,$(SOURCES)) --top-module $$top || exit 1; done
