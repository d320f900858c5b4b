ROOT  := $(abspath ../../..)
BUILD ?= $(ROOT)/build/units/cfg
include $(ROOT)/tools/tools.mk
SEED  ?= 1
STEPS ?= 400
DUT   ?= $(ROOT)/rtl/srif_cfg.sv
SOURCES := $(DUT) $(ROOT)/rtl/srif_reset_sync.sv $(CURDIR)/tb_cfg.sv

.PHONY: all lint verilator fourstate
all: lint verilator fourstate

$(BUILD)/script.txt: cfg_case.py $(ROOT)/model/srif_regs.py
	mkdir -p $(BUILD)
	python3 cfg_case.py $@ $(SEED) $(STEPS)

verilator: $(BUILD)/script.txt
	verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --top-module tb \
	  -Mdir $(BUILD)/obj $(SOURCES) > $(BUILD)/verilator_build.log
	$(BUILD)/obj/Vtb +verilator+seed+$(SEED) +script=$(BUILD)/script.txt | tee $(BUILD)/verilator.log
	! grep -q FAIL $(BUILD)/verilator.log

fourstate: $(BUILD)/script.txt
	mkdir -p $(BUILD)
	printf '%s\n' $(SOURCES) > $(BUILD)/files.f
	cd $(BUILD) && $(call run_sim,$(BUILD)/files.f,tb,$(SEED)) +script=$(BUILD)/script.txt | tee $(BUILD)/fourstate.log
	grep -q "PASS tb_cfg" $(BUILD)/fourstate.log

lint:
	mkdir -p $(BUILD)
	printf '`verilator_config\nlint_off -file "$(FLOW_HOME)/*"\n' > $(BUILD)/kit.vlt
	verilator --lint-only -Wall -Wno-SPECIFYIGN -Wno-TIMESCALEMOD $(BUILD)/kit.vlt $(ROOT)/rtl/srif_cfg.sv --top-module srif_cfg
