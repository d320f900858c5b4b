UNIT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../../..)
BUILD ?= $(UNIT_ROOT)/build/units/imu_link
ROOT  := $(abspath ../../..)
include $(ROOT)/tools/tools.mk
SEED  ?= 1
DUT   ?= $(ROOT)/rtl/srif_imu_link.sv
SOURCES := $(DUT) $(ROOT)/rtl/srif_sync.sv $(ROOT)/rtl/srif_reset_sync.sv $(CURDIR)/tb_imu_link.sv

.PHONY: all lint verilator fourstate
all: lint verilator fourstate

verilator:
	mkdir -p $(BUILD)
	verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --top-module tb \
	  -Mdir $(BUILD)/obj $(SOURCES) > $(BUILD)/verilator_build.log
	$(BUILD)/obj/Vtb +verilator+seed+$(SEED) | tee $(BUILD)/verilator.log
	grep -q "PASS tb_imu_link" $(BUILD)/verilator.log

fourstate:
	mkdir -p $(BUILD)
	printf '%s\n' $(SOURCES) > $(BUILD)/files.f
	cd $(BUILD) && $(call run_sim,$(BUILD)/files.f,tb,$(SEED)) | tee $(BUILD)/fourstate.log
	grep -q "PASS tb_imu_link" $(BUILD)/fourstate.log

lint:
	mkdir -p $(BUILD)
	printf '`verilator_config\nlint_off -file "$(FLOW_HOME)/*"\n' > $(BUILD)/kit.vlt
	verilator --lint-only -Wall -Wno-SPECIFYIGN -Wno-TIMESCALEMOD $(BUILD)/kit.vlt $(ROOT)/rtl/srif_imu_link.sv $(ROOT)/rtl/srif_sync.sv --top-module srif_imu_link
