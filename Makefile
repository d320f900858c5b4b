BUILD := build
FLOW ?= $(BUILD)/flow
THREADS := 8
PYTHON ?= python3
KLAYOUT_PYTHON ?= $(PYTHON_EXE)

RTL_FILES ?= $(sort $(wildcard rtl/*.sv))
SDC_FUNC := constraints/func.sdc
SDC_SHIFT := constraints/shift.sdc
SETTINGS := flow/settings.tcl

include tools/tools.mk

.PHONY: all synth outline floorplan pdn place placed-report picture cts route final ci-flow equiv early \
        check-floorplan check-floorplan-bad check-stage-bad clean-flow

all: placed-report check-floorplan

$(FLOW)/logs:
	mkdir -p $@

# SYNTHESIS
synth: $(FLOW)/synth/srif.v

$(FLOW)/synth/srif.v: $(RTL_FILES) $(SDC_FUNC) tools/synth.tcl | $(FLOW)/logs
	rm -rf $(FLOW)/synth && mkdir -p $(FLOW)/synth
	$(call run_synth,$(FLOW)/synth,$(SDC_FUNC),$(RTL_FILES))
	$(PYTHON) scripts/cell_counts.py --netlist $@ > $(FLOW)/synth/unit_cells.txt
	cat $(FLOW)/synth/unit_cells.txt

# FLOORPLAN AND GRID
# outline prints the rows and sites that the present synthesis needs for
# the target utilization; flow/settings.tcl holds the ones in use.
outline: $(FLOW)/synth/srif.v
	$(PYTHON) scripts/outline.py --netlist $<

floorplan: $(FLOW)/floorplan.odb
pdn: $(FLOW)/pdn.odb

$(FLOW)/floorplan.odb: $(FLOW)/synth/srif.v flow/floorplan.tcl $(SETTINGS) $(SDC_FUNC)
	NETLIST=$< $(call run_layout,flow/floorplan.tcl,floorplan)

$(FLOW)/pdn.odb: $(FLOW)/floorplan.odb flow/pdn.tcl $(SETTINGS)
	$(call run_layout,flow/pdn.tcl,pdn)

# PLACEMENT
$(FLOW)/scan_swap.odb: $(FLOW)/pdn.odb flow/scan_swap.tcl
	$(call run_layout,flow/scan_swap.tcl,scan_swap)

$(FLOW)/place_global.odb: $(FLOW)/scan_swap.odb flow/place_global.tcl flow/rc.tcl $(SETTINGS)
	$(call run_layout,flow/place_global.tcl,place_global)

$(FLOW)/scan_stitch.odb: $(FLOW)/place_global.odb flow/scan_stitch.tcl $(SETTINGS)
	$(call run_layout,flow/scan_stitch.tcl,scan_stitch)
	cat $(FLOW)/scan_chains.txt

$(FLOW)/place_detail.odb: $(FLOW)/scan_stitch.odb flow/place_detail.tcl flow/rc.tcl
	$(call run_layout,flow/place_detail.tcl,place_detail)

place: $(FLOW)/place_detail.odb

$(FLOW)/reports/placed_wns.txt: $(FLOW)/place_detail.odb flow/report_placed.tcl flow/rc.tcl
	$(call run_layout,flow/report_placed.tcl,report_placed)

placed-report: $(FLOW)/reports/placed_wns.txt
	cat $(FLOW)/reports/placed_wns.txt $(FLOW)/reports/placed_area.txt
	$(PYTHON) scripts/cell_counts.py --def $(FLOW)/place_detail.def | tee $(FLOW)/reports/placed_cells.txt

picture: $(FLOW)/placed.png

$(FLOW)/placed.png: $(FLOW)/place_detail.odb scripts/picture.py
	$(KLAYOUT_PYTHON) scripts/picture.py --settings $(SETTINGS) --def $(FLOW)/place_detail.def --out $@

# CLOCK TREE
$(FLOW)/cts_tree.odb: $(FLOW)/place_detail.odb flow/cts.tcl flow/rc.tcl $(SETTINGS) $(SDC_FUNC)
	$(call run_layout,flow/cts.tcl,cts)

$(FLOW)/cts.odb: $(FLOW)/cts_tree.odb flow/cts_repair.tcl flow/rc.tcl $(SETTINGS) $(SDC_FUNC)
	$(call run_layout,flow/cts_repair.tcl,cts_repair)

$(FLOW)/cts_shift.odb: $(FLOW)/cts.odb flow/cts_shift.tcl flow/rc.tcl $(SETTINGS) $(SDC_SHIFT)
	$(call run_layout,flow/cts_shift.tcl,cts_shift)

cts: $(FLOW)/cts_shift.odb

# ROUTING
$(FLOW)/route_global.odb: $(FLOW)/cts_shift.odb flow/route_global.tcl flow/rc.tcl $(SETTINGS) $(SDC_FUNC)
	$(call run_layout,flow/route_global.tcl,route_global)

$(FLOW)/route_detail.odb: $(FLOW)/route_global.odb flow/route_detail.tcl
	$(call run_layout,flow/route_detail.tcl,route_detail)

$(FLOW)/route_repair.odb: $(FLOW)/route_detail.odb flow/route_repair.tcl flow/rc.tcl $(SDC_FUNC)
	$(call run_layout,flow/route_repair.tcl,route_repair)

$(FLOW)/route_shift.odb: $(FLOW)/route_repair.odb flow/route_shift.tcl flow/rc.tcl $(SDC_SHIFT)
	$(call run_layout,flow/route_shift.tcl,route_shift)

$(FLOW)/final.odb: $(FLOW)/route_shift.odb flow/final.tcl flow/rc.tcl $(SDC_FUNC)
	$(call run_layout,flow/final.tcl,final)

# CLOCK REPORT
# Insertion delay and skew per clock over registers and macro clock pins,
# one corner a session. The bad case is the placed design, which has no tree.
report-clocks: $(FLOW)/final.odb flow/report_clocks.tcl
	CORNER=ss $(call run_layout,flow/report_clocks.tcl,report_clocks_ss)
	CORNER=ff $(call run_layout,flow/report_clocks.tcl,report_clocks_ff)
	cat $(FLOW)/reports/clocks_final_ss.txt $(FLOW)/reports/clocks_final_ff.txt

report-clocks-bad: $(FLOW)/place_detail.odb flow/report_clocks.tcl
	if CORNER=ss STAGE=place_detail THREADS=$(THREADS) FLOW_DIR=$(FLOW) $(LAYPNR) -exit flow/report_clocks.tcl \
	        > $(FLOW)/logs/report_clocks_bad.log 2>&1; then \
	    echo "clock report passed a design without a tree"; exit 1; \
	else \
	    grep MISS $(FLOW)/reports/clocks_place_detail_ss.txt; \
	fi

.PHONY: report-clocks report-clocks-bad

# GDS MERGE
PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
LEF_FILES = $(addprefix $(PLATFORM_DIR)/lef/,asap7_tech_1x_201209.lef asap7sc7p5t_28_L_1x_220121a.lef \
	asap7sc7p5t_28_SL_1x_220121a.lef asap7sc7p5t_28_R_1x_220121a.lef fakeram_256x128.lef fakeram_256x64.lef)
GDS_FILES = $(addprefix $(PLATFORM_DIR)/gds/,asap7sc7p5t_28_L_220121a.gds asap7sc7p5t_28_SL_220121a.gds \
	asap7sc7p5t_28_R_220121a.gds)

$(FLOW)/final.gds: $(FLOW)/final.odb scripts/gds_merge.py
	$(KLAYOUT_PYTHON) scripts/gds_merge.py --def $(FLOW)/final.def --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	    $(addprefix --lef ,$(LEF_FILES)) $(addprefix --gds ,$(GDS_FILES)) --allow-empty 'fakeram_.*' --out $@

route: $(FLOW)/route_global.odb
final: $(FLOW)/final.gds

# CI FLOW
# Synthesis through global placement and the scan stitch, then the stage
# check in both modes.
ci-flow: $(FLOW)/scan_stitch.odb flow/check_stage.tcl $(SDC_SHIFT)
	$(call run_stage_check,scan_stitch,func)
	$(call run_stage_check,scan_stitch,shift)

# EQUIVALENCE
# The last netlist of the CI flow against the RTL, with scan_en held low and
# the scan outputs taken off both sides. The checker refuses paths through
# the build link, so it works in the folder behind it.
EQUIV_DIR = $(shell mkdir -p $(FLOW) && cd $(FLOW) && pwd -P)/equiv

equiv: $(FLOW)/scan_stitch.odb
	rm -rf $(EQUIV_DIR) && mkdir -p $(EQUIV_DIR)/in
	cp -r $(FLOW)/synth/stages $(EQUIV_DIR)/in/stages
	$(PYTHON) scripts/drop_port.py --port scan_out $(FLOW)/scan_stitch.v > $(EQUIV_DIR)/in/net.v
	$(call run_ref,$(EQUIV_DIR)) > $(EQUIV_DIR)/ref.log 2>&1 || { tail -20 $(EQUIV_DIR)/ref.log; exit 1; }
	$(PYTHON) tools/equiv_job.py --threads $(THREADS) > $(EQUIV_DIR)/in/job.yaml
	$(call run_equiv,$(EQUIV_DIR))

# EARLY SIGN-OFF
early: $(FLOW)/scan_stitch.odb
	signoff run signoff/srif.toml --early $(FLOW)/scan_stitch.def --out $(BUILD)/signoff-early -j $(THREADS)

# FLOORPLAN CHECK
check-floorplan: $(FLOW)/place_detail.odb
	$(PYTHON) scripts/check_floorplan.py --settings $(SETTINGS) --floorplan $(FLOW)/floorplan.def \
	    --placed $(FLOW)/place_detail.def

# The check must refuse a placement with a bank moved into the keep-out.
check-floorplan-bad: $(FLOW)/place_detail.odb
	$(PYTHON) tests/cases/floorplan_bad/make_bad_def.py --settings $(SETTINGS) \
	    $(FLOW)/place_detail.def > $(FLOW)/floorplan_bad.def
	! $(PYTHON) scripts/check_floorplan.py --settings $(SETTINGS) --floorplan $(FLOW)/floorplan.def \
	    --placed $(FLOW)/floorplan_bad.def

# The stage check must refuse constraints with missing budgets, constraints
# with a misspelt port, and a bank moved into the keep-out.
check-stage-bad: $(FLOW)/scan_stitch.odb
	$(PYTHON) tests/cases/stage_bad/make_bad_inputs.py --out $(FLOW)/stage_bad
	! ( SDC_FILE=$(FLOW)/stage_bad/func_unbudgeted.sdc $(call run_stage_check,scan_stitch,func) )
	! ( SDC_FILE=$(FLOW)/stage_bad/func_misspelt.sdc $(call run_stage_check,scan_stitch,func) )
	$(call run_layout,$(FLOW)/stage_bad/move_bank.tcl,move_bank)
	! ( $(call run_stage_check,stage_bad,func) )

clean-flow:
	rm -rf $(FLOW)

# TESTBENCH, CASES AND SIGN-OFF
# Targets of the testbench, the reference model's cases and the sign-off
# run stand below this line.

cases:
	$(PYTHON) tests/gen_cases.py

model-check:
	$(PYTHON) model/check_fold.py

bench:
	signoff run signoff/srif.toml --only lock,design,bench --out $(BUILD)/signoff-bench -j $(THREADS)

# The checks that need only the sources, with the mutants once the bench passes.
signoff-sources:
	signoff run signoff/srif.toml --only lock,design,bench,mutants,coverage --out $(BUILD)/signoff-sources -j $(THREADS)

# WHOLE SIGN-OFF
# Everything from the RTL to GDS and the views, the project's own checks with
# their bad cases, and then the sign-off command. Three jobs keep the
# command's memory under the machine's 47 GB.
SIGNOFF_JOBS := 3
OWN_CHECKS := check-floorplan check-floorplan-bad check-slvt check-slvt-bad scan-sim scan-sim-bad \
              reset-x reset-x-bad report-clocks report-clocks-bad

own-checks: $(OWN_CHECKS)

signoff: views
	$(MAKE) -k own-checks; own=$$?; \
	signoff run signoff/srif.toml --out $(BUILD)/signoff -j $(SIGNOFF_JOBS); command=$$?; \
	echo "own checks exit $$own, sign-off exit $$command"; test $$own -eq 0 -a $$command -eq 0

# RESET CHECK
# A four-state run from X through the power-up reset and each domain's reset
# alone. The bad run leaves rst_cfg_n high at power-up, and it must end on
# the testbench's own failure line, not on a build error.
RESET_X_DIR = $(BUILD)/reset_x
RESET_X_FILES = $(RTL_FILES) tb/models/fakeram_256x128.v tb/models/fakeram_256x64.v \
	$(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v tb/srif_reset_x_tb.sv

reset-x:
	mkdir -p $(RESET_X_DIR)
	printf '%s\n' $(RESET_X_FILES) > $(RESET_X_DIR)/files.f
	$(call run_sim,$(RESET_X_DIR)/files.f,srif_reset_x_tb,1) > $(RESET_X_DIR)/run.log 2>&1 \
	    || { tail -30 $(RESET_X_DIR)/run.log; exit 1; }
	grep '^RESET-X' $(RESET_X_DIR)/run.log
	tail -1 $(RESET_X_DIR)/run.log | grep -qx 'RESET-X PASS'

reset-x-bad:
	mkdir -p $(RESET_X_DIR)
	printf '%s\n' +skip_reset=cfg $(RESET_X_FILES) > $(RESET_X_DIR)/files_bad.f
	! $(call run_sim,$(RESET_X_DIR)/files_bad.f,srif_reset_x_tb,1) > $(RESET_X_DIR)/bad.log 2>&1
	grep '^RESET-X' $(RESET_X_DIR)/bad.log | head -8
	tail -1 $(RESET_X_DIR)/bad.log | grep -q '^RESET-X FAIL'

# SLVT SHARE
check-slvt: $(FLOW)/final.odb
	$(PYTHON) scripts/check_slvt.py $(FLOW)/final.def

# The check must refuse a layout with 30% of its cells renamed to SLVT.
check-slvt-bad: $(FLOW)/place_detail.odb
	$(PYTHON) tests/cases/slvt_bad/make_slvt_def.py $(FLOW)/place_detail.def > $(FLOW)/slvt_bad.def
	! $(PYTHON) scripts/check_slvt.py $(FLOW)/slvt_bad.def > $(FLOW)/slvt_bad.txt
	cat $(FLOW)/slvt_bad.txt
	grep -q '^FAIL SLVT share' $(FLOW)/slvt_bad.txt

.PHONY: reset-x reset-x-bad check-slvt check-slvt-bad

# SCAN SHIFT
# Every chain of the final netlist shifts a flush and a pattern in
# simulation, checked against its traced length and polarity.
SCAN_SIM = $(call run_gate_sim,files.f,scan_shift_tb,1)

scan-sim: $(FLOW)/final.odb scripts/scan_shift.py
	$(PYTHON) scripts/scan_shift.py --netlist $(FLOW)/final.v --chains $(FLOW)/scan_chains.txt \
	    --out $(FLOW)/scan_sim --simulate '$(SCAN_SIM)'

# The check must refuse chain 5 with its first and last SI swapped, its last
# SI tied low and its last SE tied low, and the shift itself must fail each time.
scan-sim-bad: $(FLOW)/final.odb scripts/scan_shift.py tests/cases/scan_bad/make_bad_netlist.py
	mkdir -p $(FLOW)/scan_bad
	for mode in swap tie enable; do \
	    $(PYTHON) tests/cases/scan_bad/make_bad_netlist.py --chains $(FLOW)/scan_chains.txt --chain 5 --mode $$mode \
	        $(FLOW)/final.v > $(FLOW)/scan_bad/$$mode.v || exit 1; \
	    ! $(PYTHON) scripts/scan_shift.py --netlist $(FLOW)/scan_bad/$$mode.v --chains $(FLOW)/scan_chains.txt \
	        --out $(FLOW)/scan_bad/$$mode --simulate '$(SCAN_SIM)' > $(FLOW)/scan_bad/$$mode.log || exit 1; \
	    grep '^chain  5 ' $(FLOW)/scan_bad/$$mode.log; \
	    grep -q '^chain  5 .* shift [0-9]* wrong' $(FLOW)/scan_bad/$$mode.log || exit 1; \
	done

.PHONY: scan-sim scan-sim-bad

# HAND-OFF VIEWS
# Timing models are written one corner a session, from the constraints
# without their driving cells. The slow sessions also write the constraints
# as applied, and the functional one the abstract, netlist and parasitics.
VIEWS := $(BUILD)/views
VIEW_CORNERS := ss ff tt
SHIFT_CORNERS := ss ff
VIEW_INPUTS := $(FLOW)/final.odb flow/views.tcl flow/rc.tcl $(SETTINGS)

views: $(VIEWS)/srif.gds $(VIEWS)/srif.lef $(VIEWS)/srif.v $(VIEWS)/srif.spef $(VIEWS)/srif.pins \
       $(VIEWS)/srif_func.sdc $(VIEWS)/srif_shift.sdc \
       $(VIEW_CORNERS:%=$(VIEWS)/srif_%.lib) $(SHIFT_CORNERS:%=$(VIEWS)/srif_shift_%.lib)

$(VIEWS)/%_no_drivers.sdc: constraints/%.sdc scripts/sdc_without_drivers.py
	mkdir -p $(VIEWS)
	$(PYTHON) scripts/sdc_without_drivers.py $< --out $@

$(VIEWS)/srif_ss.lib $(VIEWS)/srif_func.sdc $(VIEWS)/srif.spef $(VIEWS)/srif.lef $(VIEWS)/srif.v &: \
        $(VIEW_INPUTS) $(VIEWS)/func_no_drivers.sdc | $(FLOW)/logs
	CORNER=ss MODE=func VIEWS_DIR=$(VIEWS) SDC_FILE=$(VIEWS)/func_no_drivers.sdc \
	    $(call run_layout,flow/views.tcl,views_func_ss)

$(VIEWS)/srif_shift_ss.lib $(VIEWS)/srif_shift.sdc &: $(VIEW_INPUTS) $(VIEWS)/shift_no_drivers.sdc | $(FLOW)/logs
	CORNER=ss MODE=shift VIEWS_DIR=$(VIEWS) SDC_FILE=$(VIEWS)/shift_no_drivers.sdc \
	    $(call run_layout,flow/views.tcl,views_shift_ss)

$(VIEWS)/srif_shift_%.lib: $(VIEW_INPUTS) $(VIEWS)/shift_no_drivers.sdc | $(FLOW)/logs
	CORNER=$* MODE=shift VIEWS_DIR=$(VIEWS) SDC_FILE=$(VIEWS)/shift_no_drivers.sdc \
	    $(call run_layout,flow/views.tcl,views_shift_$*)

$(VIEWS)/srif_%.lib: $(VIEW_INPUTS) $(VIEWS)/func_no_drivers.sdc | $(FLOW)/logs
	CORNER=$* MODE=func VIEWS_DIR=$(VIEWS) SDC_FILE=$(VIEWS)/func_no_drivers.sdc \
	    $(call run_layout,flow/views.tcl,views_func_$*)

$(VIEWS)/srif.gds: $(FLOW)/final.gds
	mkdir -p $(VIEWS)
	cp $< $@

$(VIEWS)/srif.pins: $(FLOW)/final.def scripts/pin_order.py
	mkdir -p $(VIEWS)
	$(PYTHON) scripts/pin_order.py $< --out $@

.PHONY: views

# CONTINUOUS INTEGRATION
ci: model-check signoff-sources ci-flow equiv early place check-floorplan check-floorplan-bad check-stage-bad

.PHONY: cases model-check bench signoff-sources signoff own-checks ci
