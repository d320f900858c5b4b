UNIT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../../..)
BUILD ?= $(UNIT_ROOT)/build/units/cell
ROOT    := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../../..)
HERE    := $(ROOT)/tests/units/cell
SEED    ?= 1
include $(ROOT)/tools/tools.mk
CELLS   ?= 4
VECTORS := $(BUILD)/vectors
export PYTHONDONTWRITEBYTECODE := 1
# The cell under test; limit-bad points it at a broken copy.
CELL_RTL ?= $(ROOT)/rtl/srif_rotation_cell.sv
OBJ     ?= $(BUILD)/obj
# limit-bad: the update term limit lowered by 2^20, written at twice its weight as the cell holds it.
# A cut w_i is written with a shift of at least 40, so no change below 2^20 - 1 can show.
LIMIT_BAD := $(BUILD)/limit_bad
LIMIT_SED ?= s/64'sh7fff_ffff_ffff_fffe/64'sh7fff_ffff_ffdf_fffe/
SOURCES := $(CELL_RTL) $(ROOT)/rtl/srif_sram_256x128.sv \
           $(ROOT)/rtl/srif_clock_gate.sv $(ROOT)/tb/models/fakeram_256x128.v \
           $(HERE)/icg_model.sv $(HERE)/tb_cell.sv

.PHONY: all vectors lint verilator lookahead fourstate dense limit-bad factor-bad clean

all: lint verilator lookahead fourstate

vectors:
	python3 $(HERE)/gen_vectors.py --out $(VECTORS) --seed $(SEED) --cells $(CELLS)

lint:
	verilator --lint-only -Wall --top-module srif_rotation_cell \
	  $(CELL_RTL) $(ROOT)/rtl/srif_sram_256x128.sv $(ROOT)/rtl/srif_clock_gate.sv \
	  $(ROOT)/tb/models/fakeram_256x128.v $(HERE)/icg_model.sv -Wno-DECLFILENAME

verilator: vectors
	verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style +define+FAKERAM_IDLE_X \
	  -GN=$(CELLS) --top-module tb -Mdir $(OBJ) $(SOURCES) -o tb_cell
	$(OBJ)/tb_cell +vectors=$(VECTORS)

# The boundary's timing of cell_full, with packets on consecutive cycles: every queue entry in use.
lookahead: verilator
	$(OBJ)/tb_cell +vectors=$(VECTORS) +lookahead

fourstate: vectors
	printf '%s\n' +define+FAKERAM_IDLE_X $(SOURCES) > $(BUILD)/files.f
	cd $(BUILD) && $(call run_sim,$(BUILD)/files.f,tb,$(SEED)) +vectors=$(VECTORS)

dense: verilator
	python3 $(HERE)/gen_vectors.py --out $(BUILD)/dense --seed $(SEED) --dense 8
	$(OBJ)/tb_cell +vectors=$(BUILD)/dense

# The bench must fail on a copy of the cell changed by LIMIT_SED. This passes only when the
# bench reports its failure.
limit-bad:
	mkdir -p $(LIMIT_BAD)
	sed -e "$(LIMIT_SED)" $(ROOT)/rtl/srif_rotation_cell.sv > $(LIMIT_BAD)/srif_rotation_cell.sv
	@if cmp -s $(ROOT)/rtl/srif_rotation_cell.sv $(LIMIT_BAD)/srif_rotation_cell.sv; then \
	  echo "limit-bad: LIMIT_SED changes nothing in the cell"; exit 1; fi
	-$(MAKE) -f $(HERE)/Makefile BUILD=$(BUILD) CELLS=$(CELLS) SEED=$(SEED) \
	  CELL_RTL=$(LIMIT_BAD)/srif_rotation_cell.sv OBJ=$(LIMIT_BAD)/obj verilator > $(LIMIT_BAD)/bench.log 2>&1
	@grep -E "MISMATCH|FAIL cell array" $(LIMIT_BAD)/bench.log | head -20
	@if grep -q "FAIL cell array" $(LIMIT_BAD)/bench.log && ! grep -q "PASS cell array" $(LIMIT_BAD)/bench.log; \
	then echo "limit-bad: the bench fails on the broken limit, as it must"; \
	else echo "limit-bad: the bench did not fail on the broken limit (see $(LIMIT_BAD)/bench.log)"; exit 1; fi

# The bench must also fail on a cell that takes the factor row unshifted, on one whose
# size bits of a slot are never cleared by a rotate packet, and on one that inverts bit 14
# of cell 1's size bits of slot 1 at every load (a mutant that the top-level bench misses).
FACTOR_BAD := $(BUILD)/factor_bad

# $(1) folder name, $(2) sed expression
define factor_fails
	mkdir -p $(FACTOR_BAD)/$(1)
	sed -e "$(2)" $(ROOT)/rtl/srif_rotation_cell.sv > $(FACTOR_BAD)/$(1)/srif_rotation_cell.sv
	! cmp -s $(ROOT)/rtl/srif_rotation_cell.sv $(FACTOR_BAD)/$(1)/srif_rotation_cell.sv
	-$(MAKE) -f $(HERE)/Makefile BUILD=$(BUILD) CELLS=$(CELLS) SEED=$(SEED) \
	  CELL_RTL=$(FACTOR_BAD)/$(1)/srif_rotation_cell.sv OBJ=$(FACTOR_BAD)/$(1)/obj verilator > $(FACTOR_BAD)/$(1)/bench.log 2>&1
	@grep -E "MISMATCH|FAIL cell array" $(FACTOR_BAD)/$(1)/bench.log | head -5
	grep -q "FAIL cell array" $(FACTOR_BAD)/$(1)/bench.log
	! grep -q "PASS cell array" $(FACTOR_BAD)/$(1)/bench.log
endef

factor-bad:
	$(call factor_fails,rshift,s/ << ((hh_state == HH_LANE) ? hh_rshift : queue_rshift\[rword_pkt\]);/;/)
	$(call factor_fails,clear,s/(bc_op == OP_ROTATE \&\& bc_slot == 1'(s)) || //)
	$(call factor_fails,bit14,s/factor_size <= (factor_clear ? 20'd0 : factor_size) | (factor_write ? write_size : 20'd0);/factor_size <= ((factor_clear ? 20'd0 : factor_size) | (factor_write ? write_size : 20'd0)) ^ ((s == 1 \&\& CELL == 1) ? 20'h04000 : 20'd0);/)
	@echo "factor-bad: the bench fails on all three broken cells, as it must"

clean:
	rm -rf $(OBJ) $(VECTORS) $(BUILD)/dense $(BUILD)/files.f $(LIMIT_BAD) $(FACTOR_BAD)
