UNIT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../../..)
BUILD ?= $(UNIT_ROOT)/build/units/preint
RTL_DIR := ../../../rtl
KIT := $(FLOW_HOME)/platforms/asap7/verilog
RTL := $(RTL_DIR)/srif_preint.sv $(RTL_DIR)/srif_preint_program.sv \
       $(RTL_DIR)/srif_sram_256x64.sv $(RTL_DIR)/srif_clock_gate.sv
# The write-replacing macro model stands in for the kit's, whose write ORs into the word.
CELLS := fakeram_256x64.sv $(KIT)/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
CASE := $(BUILD)/case
SEED ?= 1
VFLAGS := --timescale 1ns/1ps -Wno-SPECIFYIGN

.PHONY: run lint model case verilator fourstate kitram program break clean

run: lint program model verilator fourstate

# kit cell models are not ours to lint
lint:
	mkdir -p $(BUILD)
	printf '`verilator_config\nlint_off -file "$(FLOW_HOME)/*"\nlint_off -file "$(CURDIR)/fakeram_256x64.sv"\n' > $(BUILD)/kit.vlt
	verilator --lint-only -Wall $(VFLAGS) --top-module srif_preint $(BUILD)/kit.vlt $(RTL) \
	  $(abspath $(CELLS))
	verilator --lint-only -Wall $(RTL_DIR)/srif_preint_program.sv

# the committed table must equal the generator's output
program:
	mkdir -p $(BUILD)
	python3 ../../../model/srif_preint.py program > $(BUILD)/srif_preint_program.sv
	diff -q $(BUILD)/srif_preint_program.sv $(RTL_DIR)/srif_preint_program.sv

model:
	PYTHONDONTWRITEBYTECODE=1 python3 check_model.py

case:
	PYTHONDONTWRITEBYTECODE=1 python3 make_case.py $(CASE)

$(BUILD)/obj/Vtb: tb_preint.sv $(RTL) fakeram_256x64.sv
	verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style $(VFLAGS) --top-module tb \
	  --Mdir $(BUILD)/obj tb_preint.sv $(RTL) $(CELLS)

verilator: case $(BUILD)/obj/Vtb
	$(BUILD)/obj/Vtb +case=$(CASE) +seed=$(SEED)
	$(BUILD)/obj/Vtb +case=$(CASE) +seed=$(SEED) +stall=90

# four-state run of the same bench, with the kit's clock gate cell
fourstate: case
	mkdir -p $(BUILD)
	printf '%s\n' $(abspath tb_preint.sv $(RTL) $(CELLS)) +case=$(CASE) > $(BUILD)/files.f
	$(call run_sim,$(BUILD)/files.f,tb,$(SEED))

# Each broken copy must fail: truncation instead of rounding in the normalizer, the
# wrong half of a delta word, no error flag for an open interval, and two model faults
# (rotation step of the wrong sign, no velocity noise) against the float check.
BREAK := $(BUILD)/break
break: case
	mkdir -p $(BREAK)/round $(BREAK)/delta $(BREAK)/error $(BREAK)/model_rot $(BREAK)/model_noise
	sed 's/ + 25.(n_u_q\[25\])//' $(RTL_DIR)/srif_preint.sv > $(BREAK)/round/srif_preint.sv
	sed 's/delta_half_q ? delta_word\[63:32\] : delta_word\[31:0\]/delta_word[31:0]/' \
	  $(RTL_DIR)/srif_preint.sv > $(BREAK)/delta/srif_preint.sv
	sed '/pi_done_q <= 1.b1;/{n;s/pi_error_q <= 1.b1;/pi_error_q <= 1'"'"'b0;/}' \
	  $(RTL_DIR)/srif_preint.sv > $(BREAK)/error/srif_preint.sv
	for fault in round delta error; do \
	  ! cmp -s $(BREAK)/$$fault/srif_preint.sv $(RTL_DIR)/srif_preint.sv || exit 1; \
	  verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style $(VFLAGS) --top-module tb \
	    --Mdir $(BREAK)/$$fault/obj tb_preint.sv $(BREAK)/$$fault/srif_preint.sv \
	    $(filter-out %/srif_preint.sv,$(RTL)) $(CELLS) > $(BREAK)/$$fault/build.log 2>&1 || exit 1; \
	  if $(BREAK)/$$fault/obj/Vtb +case=$(CASE) +seed=$(SEED) > $(BREAK)/$$fault/run.log 2>&1; then \
	    echo "$$fault: not caught"; exit 1; fi; \
	  echo "$$fault: `grep 'passed,' $(BREAK)/$$fault/run.log`"; \
	done
	printf '%s\n' $(abspath tb_preint.sv $(BREAK)/round/srif_preint.sv $(filter-out %/srif_preint.sv,$(RTL)) \
	  $(CELLS)) +case=$(CASE) > $(BREAK)/round/files.f
	if $(call run_sim,$(BREAK)/round/files.f,tb,$(SEED)) > $(BREAK)/round/fourstate.log 2>&1; then \
	  echo "round, four-state: not caught"; exit 1; fi
	@echo "round, four-state: `grep 'passed,' $(BREAK)/round/fourstate.log`"
	sed 's/p.ew(n(DR), n(DR), TMP, one)/p.ew(n(DR), n(DR), TMP, one, neg=1)/' \
	  ../../../model/srif_preint.py > $(BREAK)/model_rot/srif_preint.py
	sed 's/p.ew(s(P_VV), s(P_VV), IOP, sc(S_QV))/pass/' \
	  ../../../model/srif_preint.py > $(BREAK)/model_noise/srif_preint.py
	for fault in model_rot model_noise; do \
	  ! cmp -s $(BREAK)/$$fault/srif_preint.py ../../../model/srif_preint.py || exit 1; \
	  if PYTHONDONTWRITEBYTECODE=1 MODEL_DIR=$(BREAK)/$$fault python3 check_model.py \
	    > $(BREAK)/$$fault/run.log 2>&1; then echo "$$fault: not caught"; exit 1; fi; \
	  echo "$$fault: `tail -1 $(BREAK)/$$fault/run.log`"; \
	done
	@echo "every broken copy failed"

# Listed miss: with the kit's own macro model every overwrite ORs into the old word.
kitram: case
	verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style $(VFLAGS) --top-module tb \
	  --Mdir $(BUILD)/kitram tb_preint.sv $(RTL) $(KIT)/fakeram_256x64.v \
	  $(KIT)/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v > $(BUILD)/kitram.log 2>&1
	$(BUILD)/kitram/Vtb +case=$(CASE) +seed=$(SEED) > $(BUILD)/kitram.run 2>&1 \
	  || { grep "passed," $(BUILD)/kitram.run; exit 1; }

clean:
	rm -rf $(BUILD)

include ../../../tools/tools.mk
