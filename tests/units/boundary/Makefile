UNIT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../../..)
BUILD ?= $(UNIT_ROOT)/build/units/boundary
ROOT    := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../../..)
HERE    := $(ROOT)/tests/units/boundary
SEED    ?= 1
VECTORS := $(BUILD)/vectors
RTL     := $(ROOT)/rtl/srif_boundary.sv $(ROOT)/rtl/srif_clock_gate.sv $(HERE)/icg_model.sv
SOURCES := $(RTL) $(HERE)/tb_boundary.sv

MUTANT  := $(BUILD)/mutant

include $(ROOT)/tools/tools.mk

ARRAY   := $(ROOT)/rtl/srif_boundary.sv $(ROOT)/rtl/srif_rotation_cell.sv $(ROOT)/rtl/srif_sram_256x128.sv \
           $(ROOT)/rtl/srif_clock_gate.sv $(ROOT)/tb/models/fakeram_256x128.v $(HERE)/icg_model.sv \
           $(HERE)/tb_array.sv

.PHONY: all vectors array-vectors model lint verilator fourstate array array-fourstate array-dense negative clean

all: model lint verilator fourstate array

vectors: array-vectors
	python3 $(HERE)/gen_vectors.py --out $(VECTORS) --seed $(SEED)

array-vectors:
	python3 $(HERE)/gen_array.py --out $(VECTORS) --seed $(SEED) --short 4

model:
	cd $(ROOT)/model && python3 check_fold.py --seed $(SEED)

# The boundary cell with the four rotation cells, against the array model: rows, then
# IMU blocks after the rows, after a core reset and from loaded factors.
array: array-vectors
	verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD --assert +define+FAKERAM_IDLE_X \
	  --top-module tb -Mdir $(BUILD)/array_obj $(ARRAY) -o tb_array
	$(BUILD)/array_obj/tb_array +vectors=$(VECTORS)

array-fourstate: array-vectors
	printf '%s\n' +define+FAKERAM_IDLE_X $(ARRAY) > $(BUILD)/array_files.f
	cd $(BUILD) && $(call run_sim,$(BUILD)/array_files.f,tb,$(SEED)) +vectors=$(VECTORS)

# Dense rows into a full factor, two in flight: cycles a row and the diagonal recurrence.
DENSE_ROWS ?= 64
array-dense: array
	python3 $(HERE)/gen_array.py --out $(BUILD)/dense --seed $(SEED) --rows $(DENSE_ROWS) --dense --prior
	$(BUILD)/array_obj/tb_array +vectors=$(BUILD)/dense

lint:
	verilator --lint-only -Wall --top-module srif_boundary -Wno-DECLFILENAME $(RTL)

verilator: vectors
	verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD --assert \
	  --top-module tb -Mdir $(BUILD)/obj $(SOURCES) -o tb_boundary
	$(BUILD)/obj/tb_boundary +vectors=$(VECTORS)

fourstate: vectors
	printf '%s\n' $(SOURCES) > $(BUILD)/files.f
	cd $(BUILD) && $(call run_sim,$(BUILD)/files.f,tb,$(SEED)) +vectors=$(VECTORS)

# A copy of the RTL with one change, built and run; the run must fail.
# $(1) folder name, $(2) sed expression
define mutant_fails
	mkdir -p $(MUTANT)/$(1)
	sed "$(2)" $(ROOT)/rtl/srif_boundary.sv > $(MUTANT)/$(1)/srif_boundary.sv
	! cmp -s $(ROOT)/rtl/srif_boundary.sv $(MUTANT)/$(1)/srif_boundary.sv
	verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD --assert --top-module tb \
	  -Mdir $(MUTANT)/$(1)/obj $(MUTANT)/$(1)/srif_boundary.sv $(ROOT)/rtl/srif_clock_gate.sv \
	  $(HERE)/icg_model.sv $(HERE)/tb_boundary.sv -o tb_$(1) > /dev/null
	! $(MUTANT)/$(1)/obj/tb_$(1) +vectors=$(VECTORS)
endef

# Each of these must fail: the skip decided on the arrival value, x held at its arrival
# exponent (in the float check and in the boundary), x kept from falling below its
# arrival exponent, one rounding of the seed made a
# truncation, the order rule off by one pivot, the recurrence assertion tightened by
# one cycle, the sR or the cX shift taken at the unshifted x exponent, no x shift in the
# packet, the swap's diagonal left unshifted, the shift not stopped at exponent -128, the
# factor row taken at its stored exponent in stage C, no factor row shift in the packet,
# a pair let in while the other slot's record of its pivot is due, the headroom table
# left in place by a marginalization, the solve's headroom writes ignored, the block
# fold's pivot row left unshifted, the release 1.0 block fold, the skip flag of slot 1's
# hold register inverted (a mutant that the top-level bench misses), and a pivot tie won
# by the later candidate.
negative: vectors
	cd $(ROOT)/model && ! python3 check_fold.py --seed $(SEED) --arrival-skip
	cd $(ROOT)/model && ! python3 check_fold.py --seed $(SEED) --fixed-x-exponent
	$(call mutant_fails,xexp,s/n_new_xexp = sat_exp(12'(max10(n_fit_incoming, n_fit_factor)));/n_new_xexp = n_exp_x;/)
	$(call mutant_fails,xfloor,s/max10(n_fit_incoming, n_fit_factor)/max10(n_exp_x, n_fit_factor)/)
	$(call mutant_fails,round,s/s1_base - 24'(rnd_shift(64'(s1_seed_product), 6'd17))/s1_base - 24'(64'(s1_seed_product) >> 17)/)
	$(call mutant_fails,order,s/(progress\[1 - slot\] > cand_order\[slot\])/(progress[1 - slot] >= cand_order[slot])/)
	$(call mutant_fails,budget,s/assert (f2_age <= 5'd2);/assert (f2_age <= 5'd1);/)
	$(call mutant_fails,shift_sr,s/12'(s1_norm_exp_x) - 12'(s1_exp_size)/12'(s1_norm_exp_x) - 12'(s1_exp_size) - 12'(pair_headroom[s1_slot])/)
	$(call mutant_fails,shift_cx,s/12'(s1_norm_exp_d) - 12'(s1_exp_size)/12'(s1_norm_exp_d) - 12'(s1_exp_size) - 12'(pair_headroom[s1_slot])/)
	$(call mutant_fails,shift_packet,s/bc_xshift <= (cand_op\[row_send_slot\] == OP_ROTATE) ? pair_headroom\[row_send_slot\] : 5'd0;/bc_xshift <= 5'd0;/)
	$(call mutant_fails,swap_diag,s/(r_raw_abs_x <<< pair_headroom\[f2_slot\])/r_raw_abs_x/)
	$(call mutant_fails,shift_stop,s/return (limit < 8'(headroom)) ? limit\[4:0\] : headroom;/return headroom;/)
	$(call mutant_fails,factor_exp,s/assign c_exp_factor = (c_mode == MODE_GIV) ? c_exp_d - 10'(pair_rheadroom\[c_slot\]) : c_exp_d;/assign c_exp_factor = c_exp_d;/)
	$(call mutant_fails,factor_packet,s/bc_rshift <= (cand_op\[row_send_slot\] == OP_ROTATE) ? pair_rheadroom\[row_send_slot\] : 5'd0;/bc_rshift <= 5'd0;/)
	$(call mutant_fails,factor_wait,s/assign pend_ready = pend_valid & ~slot_busy & ~factor_wait;/assign pend_ready = pend_valid \& ~slot_busy;/)
	$(call mutant_fails,table_move,s/assign entry_move = mv_start && (row < 75);/assign entry_move = 1'b0;/)
	$(call mutant_fails,solve_write,s/^    if (bs_size_valid) begin$$/    if (1'b0) begin/)
	$(call mutant_fails,hh_shift,s/assign hh_pair_shift = headroom_in_range(factor_read, hh_pair_exp);/assign hh_pair_shift = 5'd0;/)
	cd $(ROOT)/model && ! python3 check_fold.py --seed $(SEED) --release-block
	$(call mutant_fails,hold_skip,s/entry_skip <= f2_skip;/entry_skip <= (slot == 1) ? !f2_skip : f2_skip;/)
	$(call mutant_fails,tie,s/if (!best_valid || rank2_key > best_key) begin/if (!best_valid || rank2_key >= best_key) begin/)
	@echo "negative checks failed as they should"

clean:
	rm -rf $(BUILD)/obj $(BUILD)/array_obj $(VECTORS) $(BUILD)/files.f $(BUILD)/array_files.f $(MUTANT)
