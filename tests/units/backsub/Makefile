UNIT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../../..)
BUILD ?= $(UNIT_ROOT)/build/units/backsub
ROOT  := $(abspath ../../..)
include $(ROOT)/tools/tools.mk
SEED  ?= 1
KINDS ?= dense sparse wide edge spread
DUT   ?= $(ROOT)/rtl/srif_backsub.sv
KIT_SEQ := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
SOURCES := $(DUT) $(ROOT)/rtl/srif_clock_gate.sv $(KIT_SEQ) $(CURDIR)/tb_backsub.sv

.PHONY: all cases lint verilator fourstate size-bad
all: lint verilator fourstate

cases: backsub_case.py $(ROOT)/model/srif_backsub.py
	for kind in $(KINDS); do python3 backsub_case.py $(BUILD)/$$kind $(SEED) $$kind; done

verilator: cases
	verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN --top-module tb \
	  -Mdir $(BUILD)/obj $(SOURCES) > $(BUILD)/verilator_build.log
	(for kind in $(KINDS); do $(BUILD)/obj/Vtb +verilator+seed+$(SEED) +case=$(BUILD)/$$kind; done; \
	  $(BUILD)/obj/Vtb +verilator+seed+$(SEED) +case=$(BUILD)/dense +burst=400) | tee $(BUILD)/verilator.log
	! grep -q FAIL $(BUILD)/verilator.log

fourstate: cases
	mkdir -p $(BUILD)
	printf '%s\n' $(SOURCES) > $(BUILD)/files.f
	for kind in $(KINDS); do (cd $(BUILD) && $(call run_sim,$(BUILD)/files.f,tb,$(SEED)) +case=$(BUILD)/$$kind); done \
	  | tee $(BUILD)/fourstate.log
	! grep -q FAIL $(BUILD)/fourstate.log
	test $$(grep -c PASS $(BUILD)/fourstate.log) -eq $(words $(KINDS))

lint:
	mkdir -p $(BUILD)
	printf '`verilator_config\nlint_off -file "$(FLOW_HOME)/*"\n' > $(BUILD)/kit.vlt
	verilator --lint-only -Wall -Wno-SPECIFYIGN -Wno-TIMESCALEMOD $(BUILD)/kit.vlt $(ROOT)/rtl/srif_backsub.sv $(ROOT)/rtl/srif_clock_gate.sv $(KIT_SEQ) --top-module srif_backsub

# The bench must fail on a copy of the solve that measures each row with its z.
SIZE_BAD := $(BUILD)/size_bad
size-bad: cases
	mkdir -p $(SIZE_BAD)
	sed -e "s/if (!(ret_has_z \&\& ret_z_lane == 3'(l))) begin/if (1'b1) begin/" $(ROOT)/rtl/srif_backsub.sv > $(SIZE_BAD)/srif_backsub.sv
	! cmp -s $(ROOT)/rtl/srif_backsub.sv $(SIZE_BAD)/srif_backsub.sv
	verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN --top-module tb \
	  -Mdir $(SIZE_BAD)/obj $(SIZE_BAD)/srif_backsub.sv $(ROOT)/rtl/srif_clock_gate.sv $(KIT_SEQ) $(CURDIR)/tb_backsub.sv \
	  > $(SIZE_BAD)/verilator_build.log
	$(SIZE_BAD)/obj/Vtb +verilator+seed+$(SEED) +case=$(BUILD)/spread | tee $(SIZE_BAD)/run.log
	grep -q "FAIL tb_backsub" $(SIZE_BAD)/run.log
