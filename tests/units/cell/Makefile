UNIT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../../..)
BUILD ?= $(UNIT_ROOT)/build/units/cell
ROOT    := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../../..)
HERE    := $(ROOT)/tests/units/cell
SEED    ?= 1
include $(ROOT)/tools/tools.mk
CELLS   ?= 4
VECTORS := $(BUILD)/vectors
export PYTHONDONTWRITEBYTECODE := 1
SOURCES := $(ROOT)/rtl/srif_rotation_cell.sv $(ROOT)/rtl/srif_sram_256x128.sv \
           $(ROOT)/rtl/srif_clock_gate.sv $(ROOT)/tb/models/fakeram_256x128.v \
           $(HERE)/icg_model.sv $(HERE)/tb_cell.sv

.PHONY: all vectors lint verilator fourstate dense clean

all: lint verilator fourstate

vectors:
	python3 $(HERE)/gen_vectors.py --out $(VECTORS) --seed $(SEED) --cells $(CELLS)

lint:
	verilator --lint-only -Wall --top-module srif_rotation_cell \
	  $(ROOT)/rtl/srif_rotation_cell.sv $(ROOT)/rtl/srif_sram_256x128.sv $(ROOT)/rtl/srif_clock_gate.sv \
	  $(ROOT)/tb/models/fakeram_256x128.v $(HERE)/icg_model.sv -Wno-DECLFILENAME

verilator: vectors
	verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style +define+FAKERAM_IDLE_X \
	  -GN=$(CELLS) --top-module tb -Mdir $(BUILD)/obj $(SOURCES) -o tb_cell
	$(BUILD)/obj/tb_cell +vectors=$(VECTORS)

fourstate: vectors
	printf '%s\n' +define+FAKERAM_IDLE_X $(SOURCES) > $(BUILD)/files.f
	cd $(BUILD) && $(call run_sim,$(BUILD)/files.f,tb,$(SEED)) +vectors=$(VECTORS)

dense: verilator
	python3 $(HERE)/gen_vectors.py --out $(BUILD)/dense --seed $(SEED) --dense 8
	$(BUILD)/obj/tb_cell +vectors=$(BUILD)/dense

clean:
	rm -rf $(BUILD)/obj $(VECTORS) $(BUILD)/dense $(BUILD)/files.f
