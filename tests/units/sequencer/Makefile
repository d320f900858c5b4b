UNIT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../../..)
BUILD ?= $(UNIT_ROOT)/build/units/sequencer
RTL   := ../../../rtl/srif_sequencer.sv
SEED  ?= 1

.PHONY: run model break clean

run: model $(BUILD)/obj/Vtb_sequencer
	$(BUILD)/obj/Vtb_sequencer +seed=$(SEED)
	$(BUILD)/obj/Vtb_sequencer +seed=$(SEED) +slowgrant

$(BUILD)/obj/Vtb_sequencer: tb_sequencer.sv $(RTL)
	mkdir -p $(BUILD)
	verilator --lint-only -Wall $(RTL)
	verilator --binary --timing -j 4 -Wno-fatal --top-module tb_sequencer \
	  --Mdir $(BUILD)/obj tb_sequencer.sv $(RTL)

model:
	PYTHONDONTWRITEBYTECODE=1 python3 test_model_order.py

# The broken RTL lets a frame-start row fold without its KEYFRAME command, and the
# broken model lets a solve run inside a frame. Both runs must fail.
break:
	mkdir -p $(BUILD)/break
	sed 's/if (head_keyframe \& fold_allowed) begin/if (fold_allowed) begin/' $(RTL) > $(BUILD)/break/srif_sequencer.sv
	verilator --binary --timing -j 4 -Wno-fatal --top-module tb_sequencer \
	  --Mdir $(BUILD)/break/obj tb_sequencer.sv $(BUILD)/break/srif_sequencer.sv
	! $(BUILD)/break/obj/Vtb_sequencer +seed=$(SEED)
	sed 's/ != OP_KEYFRAME and not self.in_frame$$/ != OP_KEYFRAME/' ../../../model/srif_model.py > $(BUILD)/break/srif_model.py
	! PYTHONDONTWRITEBYTECODE=1 MODEL_DIR=$(BUILD)/break python3 test_model_order.py

clean:
	rm -rf $(BUILD)
