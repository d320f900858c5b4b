BUILD := build
FLOW ?= $(BUILD)/flow
THREADS := 8
PYTHON ?= python3
KLAYOUT_PYTHON ?= $(PYTHON_EXE)

RTL_FILES ?= $(sort $(wildcard rtl/*.sv))
SDC_FUNC := constraints/func.sdc
SDC_SHIFT := constraints/shift.sdc
SETTINGS := flow/settings.tcl
LAYOUT_FUNC := flow/rc.tcl $(SETTINGS) $(SDC_FUNC)
LAYOUT_SHIFT := flow/rc.tcl $(SETTINGS) $(SDC_SHIFT)

include tools/tools.mk

.PHONY: all synth outline floorplan pdn place placed-report picture cts route final ci-flow equiv early \
        check-floorplan check-floorplan-bad check-stage-bad clean-flow

all: placed-report check-floorplan

# CONTENT STAMPS
# A stage reruns when the content of its inputs changes, not their dates, so
# a fresh checkout beside a restored build folder redoes nothing. The stage
# macro makes the outputs depend on a stamp, and order-only on the upstream
# outputs, and the stage's own rule keeps just its recipe. The stamp holds
# the listed make variables, the sums of the input files and the sum of each
# upstream stamp, and it is rewritten only when that text changes.
#
# STAGE.built keeps the text that the outputs were last built from. A stamp
# that returns to it takes the date of the oldest output, so an edit that is
# undone, or one seen only by make -n, costs no run. The stamp lines run
# under make -n too, or make would take every stamp as new.
STAMPS = $(FLOW)/stamps

# $(1) stage, $(2) outputs, $(3) upstream stages, $(4) input files, $(5) make variables
define stage
output.$(1) := $(firstword $(2))
$(2): $(STAMPS)/$(1).in | $(foreach up,$(3),$(output.$(up)))

$(STAMPS)/$(1).in: $(3:%=$(STAMPS)/%.in) FORCE | $(STAMPS)
	@+$$(file >$$@.new,$$(foreach name,$(5),$$(name)=$$($$(name))))
	@+sha256sum $(4) >> $$@.new $(3:%=&& sha256sum < $(STAMPS)/%.in >> $$@.new)
	@+oldest=$$$$(ls -tr $(2) 2>/dev/null | head -1); built=$(STAMPS)/$(1).built; \
	if [ -n "$$$$oldest" ] && [ -e $$@ ] && ! [ $$@ -nt $$$$oldest ]; then cp $$@ $$$$built; fi; \
	if [ -n "$$$$oldest" ] && cmp -s $$@.new $$$$built; then mv $$@.new $$@ && touch -r $$$$oldest $$@; \
	elif cmp -s $$@.new $$@; then rm $$@.new; \
	else mv $$@.new $$@; fi
endef

$(FLOW)/logs:
	mkdir -p $@

$(STAMPS):
	+mkdir -p $@

FORCE:

.PHONY: FORCE

# A failed recipe must not leave an output that is newer than its stamp.
.DELETE_ON_ERROR:

# SYNTHESIS
synth: $(FLOW)/synth/srif.v

SYNTH_INPUTS = $(RTL_FILES) $(SDC_FUNC) tools/synth.tcl scripts/cell_counts.py

$(eval $(call stage,synth,$(FLOW)/synth/srif.v,,$(SYNTH_INPUTS),run_synth PYTHON))
$(FLOW)/synth/srif.v: | $(FLOW)/logs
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

$(eval $(call stage,floorplan,$(FLOW)/floorplan.odb,synth,flow/floorplan.tcl $(SETTINGS) $(SDC_FUNC),run_layout))
$(FLOW)/floorplan.odb:
	NETLIST=$(FLOW)/synth/srif.v $(call run_layout,flow/floorplan.tcl,floorplan)

$(eval $(call stage,pdn,$(FLOW)/pdn.odb,floorplan,flow/pdn.tcl $(SETTINGS),run_layout))
$(FLOW)/pdn.odb:
	$(call run_layout,flow/pdn.tcl,pdn)

# PLACEMENT
$(eval $(call stage,scan_swap,$(FLOW)/scan_swap.odb,pdn,flow/scan_swap.tcl $(SETTINGS),run_layout))
$(FLOW)/scan_swap.odb:
	$(call run_layout,flow/scan_swap.tcl,scan_swap)

$(eval $(call stage,place_global,$(FLOW)/place_global.odb,scan_swap,flow/place_global.tcl $(LAYOUT_FUNC),run_layout))
$(FLOW)/place_global.odb:
	$(call run_layout,flow/place_global.tcl,place_global)

$(eval $(call stage,scan_stitch,$(FLOW)/scan_stitch.odb,place_global,flow/scan_stitch.tcl $(SETTINGS),run_layout))
$(FLOW)/scan_stitch.odb:
	$(call run_layout,flow/scan_stitch.tcl,scan_stitch)
	cat $(FLOW)/scan_chains.txt

$(eval $(call stage,place_detail,$(FLOW)/place_detail.odb,scan_stitch,flow/place_detail.tcl $(LAYOUT_FUNC),run_layout))
$(FLOW)/place_detail.odb:
	$(call run_layout,flow/place_detail.tcl,place_detail)

place: $(FLOW)/place_detail.odb

$(eval $(call stage,report_placed,$(FLOW)/reports/placed_wns.txt,place_detail,flow/report_placed.tcl $(LAYOUT_FUNC),run_layout))
$(FLOW)/reports/placed_wns.txt:
	$(call run_layout,flow/report_placed.tcl,report_placed)

placed-report: $(FLOW)/reports/placed_wns.txt
	cat $(FLOW)/reports/placed_wns.txt $(FLOW)/reports/placed_area.txt
	$(PYTHON) scripts/cell_counts.py --def $(FLOW)/place_detail.def | tee $(FLOW)/reports/placed_cells.txt

picture: $(FLOW)/placed.png

$(eval $(call stage,picture,$(FLOW)/placed.png,place_detail,scripts/picture.py $(SETTINGS),KLAYOUT_PYTHON))
$(FLOW)/placed.png:
	$(KLAYOUT_PYTHON) scripts/picture.py --settings $(SETTINGS) --def $(FLOW)/place_detail.def --out $@

# CLOCK TREE
$(eval $(call stage,cts_tree,$(FLOW)/cts_tree.odb,place_detail,flow/cts.tcl $(LAYOUT_FUNC),run_layout))
$(FLOW)/cts_tree.odb:
	$(call run_layout,flow/cts.tcl,cts)

$(eval $(call stage,scan_restitch,$(FLOW)/scan_restitch.odb,cts_tree,flow/scan_restitch.tcl $(LAYOUT_SHIFT),run_layout))
$(FLOW)/scan_restitch.odb:
	$(call run_layout,flow/scan_restitch.tcl,scan_restitch)
	cat $(FLOW)/scan_chains_tree.txt

$(eval $(call stage,cts,$(FLOW)/cts.odb,scan_restitch,flow/cts_repair.tcl $(LAYOUT_FUNC),run_layout))
$(FLOW)/cts.odb:
	$(call run_layout,flow/cts_repair.tcl,cts_repair)

$(eval $(call stage,cts_shift,$(FLOW)/cts_shift.odb,cts,flow/cts_shift.tcl $(LAYOUT_SHIFT),run_layout))
$(FLOW)/cts_shift.odb:
	$(call run_layout,flow/cts_shift.tcl,cts_shift)

cts: $(FLOW)/cts_shift.odb

# ROUTING
$(eval $(call stage,route_global,$(FLOW)/route_global.odb,cts_shift,flow/route_global.tcl $(LAYOUT_FUNC),run_layout))
$(FLOW)/route_global.odb:
	$(call run_layout,flow/route_global.tcl,route_global)

$(eval $(call stage,route_detail,$(FLOW)/route_detail.odb,route_global,flow/route_detail.tcl $(LAYOUT_FUNC),run_layout))
$(FLOW)/route_detail.odb:
	$(call run_layout,flow/route_detail.tcl,route_detail)

# The clk_cfg and clk_imu roots are trimmed on the extracted wires before the
# routed repair, which then times the trimmed tree.
$(eval $(call stage,route_balance,$(FLOW)/route_balance.odb,route_detail,flow/route_balance.tcl $(LAYOUT_FUNC),run_layout))
$(FLOW)/route_balance.odb:
	$(call run_layout,flow/route_balance.tcl,route_balance)

$(eval $(call stage,route_repair,$(FLOW)/route_repair.odb,route_balance,flow/route_repair.tcl $(LAYOUT_FUNC),run_layout))
$(FLOW)/route_repair.odb:
	$(call run_layout,flow/route_repair.tcl,route_repair)

$(eval $(call stage,route_shift,$(FLOW)/route_shift.odb,route_repair,flow/route_shift.tcl $(LAYOUT_SHIFT),run_layout))
$(FLOW)/route_shift.odb:
	$(call run_layout,flow/route_shift.tcl,route_shift)

$(eval $(call stage,final,$(FLOW)/final.odb,route_shift,flow/final.tcl $(LAYOUT_FUNC),run_layout))
$(FLOW)/final.odb:
	$(call run_layout,flow/final.tcl,final)

# CLOCK REPORT
# Insertion delay and skew per clock over registers and macro clock pins,
# one corner a session. The bad case is the placed design, which has no tree.
report-clocks: $(FLOW)/final.odb flow/report_clocks.tcl
	CORNER=ss $(call run_layout,flow/report_clocks.tcl,report_clocks_ss)
	CORNER=ff $(call run_layout,flow/report_clocks.tcl,report_clocks_ff)
	cat $(FLOW)/reports/clocks_final_ss.txt $(FLOW)/reports/clocks_final_ff.txt

report-clocks-bad: $(FLOW)/place_detail.odb flow/report_clocks.tcl
	if CORNER=ss STAGE=place_detail $(call run_layout_status,flow/report_clocks.tcl,report_clocks_bad); then \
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

$(eval $(call stage,gds,$(FLOW)/final.gds,final,scripts/gds_merge.py,KLAYOUT_PYTHON PLATFORM_DIR LEF_FILES GDS_FILES))
$(FLOW)/final.gds:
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

# INCREMENT ACCURACY
# Every bench solve against a double-precision solve of the same rows. The
# bad cases move one increment of the workload case by 2^17 LSB, fold the
# IMU block by the rules of release 1.0 (every block row at one exponent),
# fold rows far heavier than the factor with an x exponent that never falls,
# fold rows that shrink in flight with neither row at its size, fold rows far
# below their grid without their headroom, and fold rows into factor rows far
# below their grid without the factor row's headroom.
accuracy:
	$(PYTHON) model/check_accuracy.py

# Random consistent frames that leave states weakly observed: the least diagonal,
# against its column, at which every solve meets the bound. It takes about eight
# minutes, so it stays out of CI.
WEAK_SETS := 1000

accuracy-weak:
	$(PYTHON) model/check_accuracy.py --weak-frames $(WEAK_SETS)

accuracy-bad:
	! $(PYTHON) model/check_accuracy.py --corrupt workload workload
	! $(PYTHON) model/block_fold_trials.py 0 imu_block
	! $(PYTHON) model/check_accuracy.py --x-never-falls heavy_rows
	! $(PYTHON) model/check_accuracy.py --no-headroom --no-factor-headroom heavy_rows_shrink
	! $(PYTHON) model/check_accuracy.py --no-headroom short_mantissas
	! $(PYTHON) model/check_accuracy.py --no-factor-headroom low_factor_rows

bench:
	signoff run signoff/srif.toml --only lock,design,bench --out $(BUILD)/signoff-bench -j $(THREADS)

# FRAME RUN
# A KEYFRAME with its move and IMU block, 1,500 dense rows at full rate and a
# solve, timed from the command's write to the last increment beat against 6.5 ms
# at 900 MHz. The run takes a few minutes, so it stays out of CI and sign-off.
FRAME_DIR = $(BUILD)/frame
FRAME_ROWS := 1500
FRAME_PERIOD_NS := 1.111
FRAME_LIMIT := 5850000
DESIGN_RTL = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
FRAME_SOURCES = tb/srif_tb.sv $(DESIGN_RTL) tb/models/fakeram_256x128.v tb/models/fakeram_256x64.v
FRAME_CELLS = $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
FRAME_PLUSARGS = +test=frame +case_dir=$(FRAME_DIR)/cases +period_ns=$(FRAME_PERIOD_NS)

frame:
	rm -rf $(FRAME_DIR) && mkdir -p $(FRAME_DIR)
	$(PYTHON) tests/cases/frame/make_frame.py --rows $(FRAME_ROWS) --out $(FRAME_DIR)/cases
	$(call build_bench,$(FRAME_DIR)/obj,srif_tb,$(FRAME_SOURCES),$(FRAME_CELLS))
	$(call run_bench,$(FRAME_DIR)/obj,srif_tb,$(FRAME_PLUSARGS)) > $(FRAME_DIR)/run.log 2>&1 \
	    || { tail -30 $(FRAME_DIR)/run.log; exit 1; }
	$(call bench_lines,$(FRAME_DIR)/run.log) | tail -1 | grep -qx 'BENCH PASS' || { tail -30 $(FRAME_DIR)/run.log; exit 1; }
	$(PYTHON) scripts/frame_cycles.py --rows $(FRAME_ROWS) --period-ns $(FRAME_PERIOD_NS) --limit $(FRAME_LIMIT) \
	    $(FRAME_DIR)/run.log > $(FRAME_DIR)/cycles.txt; status=$$?; cat $(FRAME_DIR)/cycles.txt; exit $$status

# BLOCK FOLD BY SLOT PAIR
# The IMU block between each pair of neighbouring keyframe slots, with and
# without a row on the calibration states, timed by its STATUS bit. The
# longest pair is the one that imu_block folds.
BLOCK_SLOTS_DIR = $(BUILD)/block_slots

block-slots:
	rm -rf $(BLOCK_SLOTS_DIR) && mkdir -p $(BLOCK_SLOTS_DIR)
	$(PYTHON) tests/cases/block_slots/make_block_slots.py --out $(BLOCK_SLOTS_DIR)/cases > $(BLOCK_SLOTS_DIR)/cases.txt
	$(call build_bench,$(BLOCK_SLOTS_DIR)/obj,srif_tb,$(FRAME_SOURCES),$(FRAME_CELLS))
	for name in $$(cat $(BLOCK_SLOTS_DIR)/cases.txt); do \
	    log=$(BLOCK_SLOTS_DIR)/$$name.log; \
	    $(call run_bench,$(BLOCK_SLOTS_DIR)/obj,srif_tb,+test=$$name +case_dir=$(BLOCK_SLOTS_DIR)/cases +period_ns=$(FRAME_PERIOD_NS)) \
	        > $$log 2>&1 || { tail -20 $$log; exit 1; }; \
	    $(call bench_lines,$$log) | tail -1 | grep -qx 'BENCH PASS' || { tail -20 $$log; exit 1; }; \
	    figure=$$(grep -x 'FIGURE block_cycles [0-9]*' $$log) || { echo "no block_cycles in $$log"; exit 1; }; \
	    echo "$$name $${figure#FIGURE }"; \
	done

# CASES BEYOND THE SIGN-OFF BENCH
# The sign-off command runs at most twelve bench cases, which are the ones in
# design.json. These cases run on the same testbench here, each against the
# increments and reads of the reference model.
EXTRA_CASES := heavy_rows heavy_rows_shrink zero_row_flags short_mantissas low_factor_rows \
               solve_stall_end reset_error_event
EXTRA_DIR = $(BUILD)/extra_cases

extra-cases:
	rm -rf $(EXTRA_DIR) && mkdir -p $(EXTRA_DIR)
	$(call build_bench,$(EXTRA_DIR)/obj,srif_tb,$(FRAME_SOURCES),$(FRAME_CELLS))
	for name in $(EXTRA_CASES); do \
	    log=$(EXTRA_DIR)/$$name.log; \
	    $(call run_bench,$(EXTRA_DIR)/obj,srif_tb,+test=$$name +period_ns=$(FRAME_PERIOD_NS)) \
	        > $$log 2>&1 || { tail -20 $$log; exit 1; }; \
	    $(call bench_lines,$$log) | tail -1 | grep -qx 'BENCH PASS' || { tail -20 $$log; exit 1; }; \
	    grep -x "case $$name done at cycle [0-9]*" $$log; \
	done

# RUNS FROM RANDOM POWER-UP STATES
# The case power_up reads every register in the first cycles after the
# power-up reset, then folds one frame and solves. Here the bench is built so
# that every register and memory of the design starts from a random draw
# rather than from zero, and each seed is another draw. Every seed must end
# on BENCH PASS.
POWER_UP_DIR = $(BUILD)/power_up
POWER_UP_SEEDS := 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15 16

# $(1) folder whose obj/ holds the program; one line a seed, then a count of
# the seeds that failed, which is also the exit status.
run_power_up = fails=0; for seed in $(POWER_UP_SEEDS); do \
	    log=$(1)/seed_$$seed.log; \
	    $(call run_bench_random,$(1)/obj,srif_tb,$$seed,+test=power_up +period_ns=$(FRAME_PERIOD_NS)) > $$log 2>&1; \
	    if $(call bench_lines,$$log) | tail -1 | grep -qx 'BENCH PASS'; then echo "power_up seed $$seed: BENCH PASS"; \
	    else fails=$$((fails + 1)); echo "power_up seed $$seed: $$(grep -m1 '^BENCH FAIL' $$log || tail -1 $$log)"; fi; \
	done; echo "power_up: $$fails of $(words $(POWER_UP_SEEDS)) seeds failed"; [ $$fails -eq 0 ]

power-up:
	rm -rf $(POWER_UP_DIR) && mkdir -p $(POWER_UP_DIR)
	$(call build_bench_random,$(POWER_UP_DIR)/obj,srif_tb,$(FRAME_SOURCES),$(FRAME_CELLS))
	$(call run_power_up,$(POWER_UP_DIR))

# ONE-LINE FAULTS
# Each file in tests/cases/faults/ changes one line of the RTL. The bench is
# built on a copy of the RTL with that change, and the runs named below must
# fail on it, each with a BENCH FAIL line of the kind given: an increment beat
# out of order or extra for the back-substitution's finish, and an ERROR read
# that differs for the no-interval event's reset. A fault whose line is no
# longer in the RTL stops the target.
FAULTS_DIR = $(BUILD)/faults
FAULT_MODELS = tb/models/fakeram_256x128.v tb/models/fakeram_256x64.v
FAIL_BEAT := (extra )?increment beat [0-9]+:
FAIL_ERROR := read 000c: [0-9a-f]+, expected

# $(1) fault, $(2) build macro
fault_build = $(PYTHON) scripts/apply_fault.py tests/cases/faults/$(1).txt --out $(FAULTS_DIR)/$(1) && \
	$(call $(2),$(FAULTS_DIR)/$(1)/obj,srif_tb,tb/srif_tb.sv $$(cat $(FAULTS_DIR)/$(1)/files.txt) $(FAULT_MODELS),$(FRAME_CELLS))

# $(1) fault, $(2) case, $(3) extended regular expression of the failure after the cycle
fault_case = log=$(FAULTS_DIR)/$(1)/$(2).log; \
	if $(call run_bench,$(FAULTS_DIR)/$(1)/obj,srif_tb,+test=$(2) +period_ns=$(FRAME_PERIOD_NS)) > $$log 2>&1; then \
	    echo "$(1): $(2) passed"; exit 1; fi; \
	line=$$(grep -m1 -E '^BENCH FAIL cycle [0-9]+: ' $$log) || { echo "$(1): $(2) ended without a bench failure"; tail -5 $$log; exit 1; }; \
	echo "$$line" | grep -qE '^BENCH FAIL cycle [0-9]+: $(3)' || { echo "$(1): $(2) failed otherwise: $$line"; exit 1; }; \
	echo "$(1): $(2): $$line"

faults-bad:
	rm -rf $(FAULTS_DIR) && mkdir -p $(FAULTS_DIR)
	$(call fault_build,backsub_finish,build_bench)
	$(call fault_case,backsub_finish,solve_stall_end,$(FAIL_BEAT))
	$(call fault_build,no_interval_reset,build_bench)
	$(call fault_case,no_interval_reset,reset_error_event,$(FAIL_ERROR))
	mkdir -p $(FAULTS_DIR)/no_interval_random
	$(call build_bench_random,$(FAULTS_DIR)/no_interval_random/obj,srif_tb,tb/srif_tb.sv $$(cat $(FAULTS_DIR)/no_interval_reset/files.txt) $(FAULT_MODELS),$(FRAME_CELLS))
	dir=$(FAULTS_DIR)/no_interval_random; \
	if { $(call run_power_up,$$dir); } > $$dir/runs.txt; then cat $$dir/runs.txt; echo "no_interval_reset: power_up passed"; exit 1; fi; \
	cat $$dir/runs.txt; \
	! grep '^power_up seed' $$dir/runs.txt | grep -v -E ': BENCH PASS$$|: BENCH FAIL cycle [0-9]+: $(FAIL_ERROR)'

# The checks that need only the sources, with the mutants once the bench passes.
signoff-sources:
	signoff run signoff/srif.toml --only lock,design,bench,mutants,coverage --out $(BUILD)/signoff-sources -j $(THREADS)

# WHOLE SIGN-OFF
# Everything from the RTL to GDS and the views, the project's own checks with
# their bad cases, the kit-release ECO on the routed database with its own
# checks, and then the sign-off command on both databases. The command itself
# holds up to 18 GB on this design, and two runs side by side ran out of the
# machine's 47 GB, so by default the runs take turns at three jobs (about five
# hours in all). On a machine with at least 32 GB of swap as well,
# SIGNOFF_SIDE_BY_SIDE=1 starts both runs at once, still at three jobs each,
# which halves the time; the results are the same, each run being a
# separate command with its own folder.
SIGNOFF_JOBS := 3
SIGNOFF_SIDE_BY_SIDE ?= 0
# A run of record passes --record here, which rewrites runs/signoff.csv.
SIGNOFF_FLAGS ?=
OWN_CHECKS := check-floorplan check-floorplan-bad check-slvt check-slvt-bad scan-sim scan-sim-bad \
              reset-x reset-x-bad report-clocks report-clocks-bad accuracy accuracy-bad \
              extra-cases power-up faults-bad check-views check-views-bad

own-checks: $(OWN_CHECKS)

SIGNOFF_MAIN = signoff run signoff/srif.toml $(SIGNOFF_FLAGS) --out $(BUILD)/signoff -j $(SIGNOFF_JOBS)
SIGNOFF_ECO = signoff run signoff/srif_eco.toml $(SIGNOFF_FLAGS) --out $(BUILD)/signoff-eco -j $(SIGNOFF_JOBS) \
	    -D flow=$(FLOW) -D release=$(RELEASE_DIR) -D start=$(FLOW)

# The sub-make has a line of its own, because make -n runs every line that
# names it and would otherwise start the sign-off command too.
signoff: views views-eco
	$(MAKE) -k own-checks $(ECO_CHECKS); echo $$? > $(BUILD)/own_checks.exit
	own=$$(cat $(BUILD)/own_checks.exit); \
	if [ "$(SIGNOFF_SIDE_BY_SIDE)" = 1 ]; then \
	    $(SIGNOFF_MAIN) > $(BUILD)/signoff.out 2>&1 & main=$$!; \
	    $(SIGNOFF_ECO) > $(BUILD)/signoff-eco.out 2>&1 & ecorun=$$!; \
	    wait $$main; command=$$?; wait $$ecorun; eco=$$?; \
	    cat $(BUILD)/signoff.out $(BUILD)/signoff-eco.out; \
	else \
	    $(SIGNOFF_MAIN); command=$$?; \
	    $(SIGNOFF_ECO); eco=$$?; \
	fi; \
	echo "own checks exit $$own, sign-off exit $$command, ECO sign-off exit $$eco"; \
	test $$own -eq 0 -a $$command -eq 0 -a $$eco -eq 0

# RESET CHECK
# A four-state run from X through the power-up reset and each domain's reset
# alone. The bad run leaves rst_cfg_n high at power-up, and it must end on
# the testbench's own failure line, not on a build error.
RESET_X_DIR = $(BUILD)/reset_x
RESET_X_FILES = $(RTL_FILES) tb/models/fakeram_256x128.v tb/models/fakeram_256x64.v \
	$(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v tb/srif_reset_x_tb.sv

# A failed run leaves no log, because of .DELETE_ON_ERROR. A kept log is
# read again by the check until the inputs change.
$(eval $(call stage,reset_x,$(RESET_X_DIR)/run.log,,$(RESET_X_FILES),run_sim))
$(eval $(call stage,reset_x_bad,$(RESET_X_DIR)/bad.log,,$(RESET_X_FILES),run_sim))

$(RESET_X_DIR)/run.log:
	mkdir -p $(RESET_X_DIR)
	printf '%s\n' $(RESET_X_FILES) > $(RESET_X_DIR)/files.f
	$(call run_sim,$(RESET_X_DIR)/files.f,srif_reset_x_tb,1) > $@ 2>&1 || { tail -30 $@; exit 1; }

reset-x: $(RESET_X_DIR)/run.log
	grep '^RESET-X' $<
	tail -1 $< | grep -qx 'RESET-X PASS'

$(RESET_X_DIR)/bad.log:
	mkdir -p $(RESET_X_DIR)
	printf '%s\n' +skip_reset=cfg $(RESET_X_FILES) > $(RESET_X_DIR)/files_bad.f
	! $(call run_sim,$(RESET_X_DIR)/files_bad.f,srif_reset_x_tb,1) > $@ 2>&1

reset-x-bad: $(RESET_X_DIR)/bad.log
	grep '^RESET-X' $< | head -8
	tail -1 $< | grep -q '^RESET-X FAIL'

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
SCAN_MODELS = tb/models/fakeram_256x128.v tb/models/fakeram_256x64.v \
	$(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/*.v)

# As with the reset run, only the logs of runs that ended as expected are kept.
$(eval $(call stage,scan_sim,$(FLOW)/scan_sim.log,final,scripts/scan_shift.py $(SCAN_MODELS),PYTHON SCAN_SIM))
$(FLOW)/scan_sim.log:
	$(PYTHON) scripts/scan_shift.py --netlist $(FLOW)/final.v --chains $(FLOW)/scan_chains_tree.txt \
	    --out $(FLOW)/scan_sim --simulate '$(SCAN_SIM)' > $@ || { cat $@; exit 1; }

scan-sim: $(FLOW)/scan_sim.log
	cat $<

# The check must refuse chain 5 with its first and last SI swapped, its last
# SI tied low and its last SE tied low, and the shift itself must fail each time.
SCAN_BAD_LOGS = $(addprefix $(FLOW)/scan_bad/,swap.log tie.log enable.log)
SCAN_BAD_INPUTS = scripts/scan_shift.py tests/cases/scan_bad/make_bad_netlist.py $(SCAN_MODELS)

$(eval $(call stage,scan_bad,$(SCAN_BAD_LOGS),final,$(SCAN_BAD_INPUTS),PYTHON SCAN_SIM))
$(FLOW)/scan_bad/%.log:
	mkdir -p $(FLOW)/scan_bad
	$(PYTHON) tests/cases/scan_bad/make_bad_netlist.py --chains $(FLOW)/scan_chains_tree.txt --chain 5 --mode $* \
	    $(FLOW)/final.v > $(FLOW)/scan_bad/$*.v
	! $(PYTHON) scripts/scan_shift.py --netlist $(FLOW)/scan_bad/$*.v --chains $(FLOW)/scan_chains_tree.txt \
	    --out $(FLOW)/scan_bad/$* --simulate '$(SCAN_SIM)' > $@

scan-sim-bad: $(SCAN_BAD_LOGS)
	for log in $^; do \
	    grep '^chain  5 ' $$log; \
	    grep -q '^chain  5 .* shift [0-9]* wrong' $$log || exit 1; \
	done

.PHONY: scan-sim scan-sim-bad

# HAND-OFF VIEWS
# Timing models are written one corner a session, from the constraints
# without their driving cells. The slow sessions also write the constraints
# as applied, and the functional one the abstract, netlist and parasitics.
VIEWS := $(BUILD)/views
VIEW_CORNERS := ss ff tt
SHIFT_CORNERS := ss ff

views: $(VIEWS)/srif.gds $(VIEWS)/srif.lef $(VIEWS)/srif.v $(VIEWS)/srif.spef $(VIEWS)/srif.pins \
       $(VIEWS)/srif_func.sdc $(VIEWS)/srif_shift.sdc \
       $(VIEW_CORNERS:%=$(VIEWS)/srif_%.lib) $(SHIFT_CORNERS:%=$(VIEWS)/srif_shift_%.lib)

$(eval $(call stage,func_no_drivers,$(VIEWS)/func_no_drivers.sdc,,$(SDC_FUNC) scripts/sdc_without_drivers.py,PYTHON))
$(eval $(call stage,shift_no_drivers,$(VIEWS)/shift_no_drivers.sdc,,$(SDC_SHIFT) scripts/sdc_without_drivers.py,PYTHON))

$(VIEWS)/%_no_drivers.sdc:
	mkdir -p $(VIEWS)
	$(PYTHON) scripts/sdc_without_drivers.py constraints/$*.sdc --out $@

# Every session of a mode shares one stamp.
VIEW_INPUTS := flow/views.tcl flow/rc.tcl $(SETTINGS)
FUNC_VIEWS = $(addprefix $(VIEWS)/,srif_ss.lib srif_func.sdc srif.spef srif.lef srif.v)
FUNC_LIBS = $(patsubst %,$(VIEWS)/srif_%.lib,$(filter-out ss,$(VIEW_CORNERS)))
SHIFT_VIEWS = $(VIEWS)/srif_shift_ss.lib $(VIEWS)/srif_shift.sdc
SHIFT_LIBS = $(patsubst %,$(VIEWS)/srif_shift_%.lib,$(filter-out ss,$(SHIFT_CORNERS)))

$(eval $(call stage,views_func,$(FUNC_VIEWS) $(FUNC_LIBS),final func_no_drivers,$(VIEW_INPUTS),run_layout))
$(eval $(call stage,views_shift,$(SHIFT_VIEWS) $(SHIFT_LIBS),final shift_no_drivers,$(VIEW_INPUTS),run_layout))

$(FUNC_VIEWS) &: | $(FLOW)/logs
	CORNER=ss MODE=func VIEWS_DIR=$(VIEWS) SDC_FILE=$(VIEWS)/func_no_drivers.sdc \
	    $(call run_layout,flow/views.tcl,views_func_ss)

$(SHIFT_VIEWS) &: | $(FLOW)/logs
	CORNER=ss MODE=shift VIEWS_DIR=$(VIEWS) SDC_FILE=$(VIEWS)/shift_no_drivers.sdc \
	    $(call run_layout,flow/views.tcl,views_shift_ss)

$(VIEWS)/srif_shift_%.lib: | $(FLOW)/logs
	CORNER=$* MODE=shift VIEWS_DIR=$(VIEWS) SDC_FILE=$(VIEWS)/shift_no_drivers.sdc \
	    $(call run_layout,flow/views.tcl,views_shift_$*)

$(VIEWS)/srif_%.lib: | $(FLOW)/logs
	CORNER=$* MODE=func VIEWS_DIR=$(VIEWS) SDC_FILE=$(VIEWS)/func_no_drivers.sdc \
	    $(call run_layout,flow/views.tcl,views_func_$*)

$(VIEWS)/srif.gds: $(FLOW)/final.gds
	mkdir -p $(VIEWS)
	cp $< $@

$(eval $(call stage,pins,$(VIEWS)/srif.pins,final,scripts/pin_order.py,PYTHON))
$(VIEWS)/srif.pins:
	mkdir -p $(VIEWS)
	$(PYTHON) scripts/pin_order.py $(FLOW)/final.def --out $@

.PHONY: views

# VIEW CHECK
# The abstract, Liberty, netlist and pin order of each database against its
# routed DEF. The bad copies move one pin of the abstract by 1 um, rename one
# pin of a Liberty file and put one pin of the order file on another layer,
# and each must be refused for that reason.
VIEW_LIBS = $(VIEW_CORNERS:%=srif_%.lib) $(SHIFT_CORNERS:%=srif_shift_%.lib)
VIEWS_BAD := $(BUILD)/views_bad
check_views = $(PYTHON) scripts/check_views.py --def $(1) --lef $(2)/srif.lef \
	--lib $(addprefix $(2)/,$(VIEW_LIBS)) --netlist $(2)/srif.v --pins $(2)/srif.pins

check-views: views views-eco
	$(call check_views,$(FLOW)/final.def,$(VIEWS))
	$(call check_views,$(FLOW)/eco_final.def,$(VIEWS_ECO))

check-views-bad: views
	rm -rf $(VIEWS_BAD) && mkdir -p $(VIEWS_BAD)
	cp $(addprefix $(VIEWS)/,srif.lef srif.v srif.pins $(VIEW_LIBS)) $(VIEWS_BAD)/
	awk '/^  PIN inc_tvalid$$/ {pin = 1} pin && $$1 == "RECT" {$$2 += 1; pin = 0} {print}' \
	    $(VIEWS)/srif.lef > $(VIEWS_BAD)/srif.lef
	! $(call check_views,$(FLOW)/final.def,$(VIEWS_BAD)) > $(VIEWS_BAD)/moved.log
	grep -q 'LEF pin inc_tvalid: shapes differ' $(VIEWS_BAD)/moved.log
	cp $(VIEWS)/srif.lef $(VIEWS_BAD)/srif.lef
	sed 's/pin("inc_tlast")/pin("inc_tlast_x")/' $(VIEWS)/srif_tt.lib > $(VIEWS_BAD)/srif_tt.lib
	! $(call check_views,$(FLOW)/final.def,$(VIEWS_BAD)) > $(VIEWS_BAD)/renamed.log
	grep -q 'srif_tt.lib: 1 pins missing (inc_tlast)' $(VIEWS_BAD)/renamed.log
	cp $(VIEWS)/srif_tt.lib $(VIEWS_BAD)/srif_tt.lib
	awk '$$1 == "meas_tvalid" {$$3 = "M9"} {print}' $(VIEWS)/srif.pins > $(VIEWS_BAD)/srif.pins
	! $(call check_views,$(FLOW)/final.def,$(VIEWS_BAD)) > $(VIEWS_BAD)/layer.log
	grep -q 'pin order meas_tvalid: layer M9' $(VIEWS_BAD)/layer.log
	@echo "check-views-bad: the moved pin, the renamed pin and the wrong layer were each refused"

.PHONY: check-views check-views-bad

# CONTINUOUS INTEGRATION
ci: model-check accuracy accuracy-bad signoff-sources extra-cases power-up faults-bad ci-flow equiv early place check-floorplan check-floorplan-bad check-stage-bad

.PHONY: cases model-check accuracy accuracy-bad bench extra-cases power-up faults-bad frame block-slots signoff-sources signoff own-checks ci

# KIT RELEASE
# Banned cells, remap table, raised layer RC and extraction rules, derived
# from the installed kit. release.tcl is written last, so it stands for the
# folder. The bad cases are damaged copies of the kit, each of which the
# derivation must refuse with its own message.
RELEASE_DIR := $(BUILD)/kit_release
KIT_BAD := $(BUILD)/kit_bad
KIT_FILES = $(PLATFORM_DIR)/setRC.tcl $(PLATFORM_DIR)/rcx_patterns.rules \
	$(foreach flavour,L SL R,$(wildcard $(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavour)_1x_*.lef)) \
	$(foreach vt,LVT SLVT RVT,$(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_$(vt)_SS_nldm_*.lib*))

kit-release: $(RELEASE_DIR)/release.tcl

$(eval $(call stage,kit_release,$(RELEASE_DIR)/release.tcl,,scripts/kit_release.py $(KIT_FILES),PYTHON))
$(RELEASE_DIR)/release.tcl:
	$(PYTHON) scripts/kit_release.py --out $(RELEASE_DIR)

# $(1) damage, $(2) text that the refusal must hold
kit_bad = $(PYTHON) tests/cases/kit_bad/make_bad_kit.py --mode $(1) --out $(KIT_BAD)/$(1) && \
	! $(PYTHON) scripts/kit_release.py --platform $(KIT_BAD)/$(1) --out $(KIT_BAD)/$(1)/out 2> $(KIT_BAD)/$(1).log && \
	cat $(KIT_BAD)/$(1).log && grep -q '$(2)' $(KIT_BAD)/$(1).log

kit-release-bad:
	$(call kit_bad,missing_layer,no capacitance rows found for Metal 4)
	$(call kit_bad,bad_row,row of 3 values)
	$(call kit_bad,missing_rc,layer M3 has no capacitance)
	$(call kit_bad,cut_lef,has no END)

# KIT RELEASE ECO
# The release taken on the signed-off routed layout, $(FLOW)/final.odb, which
# the stages above still build. Repair settings of the layout tool's own come
# from its hook in tools/.
ECO_REPAIR_HOOK ?= tools/hooks/eco_repair.tcl
ECO_SCRIPTS := flow/eco_common.tcl flow/eco_rc.tcl flow/rc.tcl $(SETTINGS)

$(eval $(call stage,eco_swap,$(FLOW)/eco_swap.odb,final kit_release,flow/eco_swap.tcl $(ECO_SCRIPTS),run_layout RELEASE_DIR))
$(FLOW)/eco_swap.odb:
	RELEASE_DIR=$(RELEASE_DIR) $(call run_layout,flow/eco_swap.tcl,eco_swap)
	cat $(FLOW)/reports/eco_swap.txt

$(eval $(call stage,eco_repair,$(FLOW)/eco_repair.odb,eco_swap,flow/eco_repair.tcl $(ECO_SCRIPTS) $(ECO_REPAIR_HOOK) \
	$(SDC_FUNC),run_layout RELEASE_DIR ECO_REPAIR_HOOK))
$(FLOW)/eco_repair.odb:
	RELEASE_DIR=$(RELEASE_DIR) ECO_REPAIR_HOOK=$(ECO_REPAIR_HOOK) $(call run_layout,flow/eco_repair.tcl,eco_repair)
	cat $(FLOW)/reports/eco_repair.txt

$(eval $(call stage,eco_skew,$(FLOW)/eco_skew.odb,eco_repair,flow/eco_skew.tcl $(ECO_SCRIPTS) $(ECO_REPAIR_HOOK) \
	$(SDC_FUNC),run_layout RELEASE_DIR ECO_REPAIR_HOOK))
$(FLOW)/eco_skew.odb:
	RELEASE_DIR=$(RELEASE_DIR) ECO_REPAIR_HOOK=$(ECO_REPAIR_HOOK) $(call run_layout,flow/eco_skew.tcl,eco_skew)

$(eval $(call stage,eco_shift,$(FLOW)/eco_shift.odb,eco_skew,flow/eco_shift.tcl $(ECO_SCRIPTS) $(SDC_SHIFT),run_layout RELEASE_DIR))
$(FLOW)/eco_shift.odb:
	RELEASE_DIR=$(RELEASE_DIR) $(call run_layout,flow/eco_shift.tcl,eco_shift)

$(eval $(call stage,eco_final,$(FLOW)/eco_final.odb,eco_shift,flow/eco_final.tcl $(ECO_SCRIPTS) $(SDC_FUNC),run_layout RELEASE_DIR))
$(FLOW)/eco_final.odb:
	RELEASE_DIR=$(RELEASE_DIR) $(call run_layout,flow/eco_final.tcl,eco_final)

$(eval $(call stage,eco_gds,$(FLOW)/eco_final.gds,eco_final,scripts/gds_merge.py,KLAYOUT_PYTHON PLATFORM_DIR LEF_FILES GDS_FILES))
$(FLOW)/eco_final.gds:
	$(KLAYOUT_PYTHON) scripts/gds_merge.py --def $(FLOW)/eco_final.def --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	    $(addprefix --lef ,$(LEF_FILES)) $(addprefix --gds ,$(GDS_FILES)) --allow-empty 'fakeram_.*' --out $@

eco: $(FLOW)/eco_final.gds

# ECO TIMING
# WNS, TNS and worst hold in both modes, one corner a session: the signed-off
# layout with the kit's rules and with the raised ones, and the ECO's layout
# with the raised ones.
ECO_TIMING := final:kit final:release eco_final:release

$(eval $(call stage,eco_timing,$(FLOW)/reports/eco_timing.txt,eco_final,flow/eco_timing.tcl $(LAYOUT_FUNC) $(SDC_SHIFT),run_layout RELEASE_DIR ECO_TIMING))
$(FLOW)/reports/eco_timing.txt:
	rm -f $@.new
	for run in $(ECO_TIMING); do stage=$${run%%:*}; rules=$${run##*:}; \
	    for mode in func shift; do for corner in ss ff; do \
	        name=$${stage}_$${rules}_$${mode}_$${corner}; \
	        STAGE=$$stage RULES=$$rules MODE=$$mode CORNER=$$corner RELEASE_DIR=$(RELEASE_DIR) \
	            $(call run_layout,flow/eco_timing.tcl,timing_$$name); \
	        cat $(FLOW)/reports/timing_$$name.txt >> $@.new; \
	    done; done; done
	mv $@.new $@

eco-timing: $(FLOW)/reports/eco_timing.txt
	cat $<

# ECO CHECKS
# No banned master in the ECO's layout or netlist, and every macro where the
# signed-off layout has it. The bad cases are the signed-off layout and
# netlist themselves, and the ECO's layout with a macro moved by one site or
# mirrored.
eco-check: $(FLOW)/eco_final.odb $(RELEASE_DIR)/release.tcl scripts/check_eco.py
	$(PYTHON) scripts/check_eco.py banned --list $(RELEASE_DIR)/banned_cells.txt --def $(FLOW)/eco_final.def \
	    --netlist $(FLOW)/eco_final.v
	$(PYTHON) scripts/check_eco.py macros --start $(FLOW)/final.def --def $(FLOW)/eco_final.def

eco-check-bad: $(FLOW)/eco_final.odb $(RELEASE_DIR)/release.tcl scripts/check_eco.py
	mkdir -p $(FLOW)/eco_bad
	! $(PYTHON) scripts/check_eco.py banned --list $(RELEASE_DIR)/banned_cells.txt --def $(FLOW)/final.def \
	    > $(FLOW)/eco_bad/banned_def.txt
	tail -1 $(FLOW)/eco_bad/banned_def.txt
	grep -q '^FAIL banned masters' $(FLOW)/eco_bad/banned_def.txt
	! $(PYTHON) scripts/check_eco.py banned --list $(RELEASE_DIR)/banned_cells.txt --netlist $(FLOW)/final.v \
	    > $(FLOW)/eco_bad/banned_netlist.txt
	tail -1 $(FLOW)/eco_bad/banned_netlist.txt
	grep -q '^FAIL banned masters' $(FLOW)/eco_bad/banned_netlist.txt
	for mode in move turn; do \
	    $(PYTHON) tests/cases/eco_bad/make_bad_def.py --mode $$mode $(FLOW)/eco_final.def > $(FLOW)/eco_bad/$$mode.def || exit 1; \
	    ! $(PYTHON) scripts/check_eco.py macros --start $(FLOW)/final.def --def $(FLOW)/eco_bad/$$mode.def \
	        > $(FLOW)/eco_bad/$$mode.txt || exit 1; \
	    cat $(FLOW)/eco_bad/$$mode.txt; \
	    grep -q '^FAIL macros' $(FLOW)/eco_bad/$$mode.txt || exit 1; \
	done

# ECO SLVT SHARE
# The share check of the final layout, on the ECO's layout. Its bad case is the
# ECO's layout with 30% of its cells renamed to SLVT.
check-slvt-eco: $(FLOW)/eco_final.odb
	$(PYTHON) scripts/check_slvt.py $(FLOW)/eco_final.def

check-slvt-eco-bad: $(FLOW)/eco_final.odb
	mkdir -p $(FLOW)/eco_bad
	$(PYTHON) tests/cases/slvt_bad/make_slvt_def.py $(FLOW)/eco_final.def > $(FLOW)/eco_bad/slvt.def
	! $(PYTHON) scripts/check_slvt.py $(FLOW)/eco_bad/slvt.def > $(FLOW)/eco_bad/slvt.txt
	cat $(FLOW)/eco_bad/slvt.txt
	grep -q '^FAIL SLVT share' $(FLOW)/eco_bad/slvt.txt

# ECO SCAN SHIFT
# Every chain of the signed-off layout shifts through the ECO's netlist, which
# the sign-off's equivalence compares with scan held off.
$(eval $(call stage,eco_scan_sim,$(FLOW)/eco_scan_sim.log,eco_final,scripts/scan_shift.py $(SCAN_MODELS),PYTHON SCAN_SIM))
$(FLOW)/eco_scan_sim.log:
	$(PYTHON) scripts/scan_shift.py --netlist $(FLOW)/eco_final.v --chains $(FLOW)/scan_chains_tree.txt \
	    --out $(FLOW)/eco_scan_sim --simulate '$(SCAN_SIM)' > $@ || { cat $@; exit 1; }

eco-scan-sim: $(FLOW)/eco_scan_sim.log
	tail -1 $<

# ECO SIGN-OFF
# Two jobs, since the layout holds 180,000 cells.
eco-signoff: $(FLOW)/eco_final.gds
	signoff run signoff/srif_eco.toml --out $(BUILD)/signoff-eco -j 2 \
	    -D flow=$(FLOW) -D release=$(RELEASE_DIR) -D start=$(FLOW)

.PHONY: kit-release kit-release-bad eco eco-timing eco-check eco-check-bad check-slvt-eco check-slvt-eco-bad \
	eco-scan-sim eco-signoff

# ECO HAND-OFF VIEWS
# The same views from the ECO's database, extracted with the release's rules.
VIEWS_ECO := $(BUILD)/views_eco
ECO_RULES = $(RELEASE_DIR)/rcx_patterns.rules
ECO_VIEW_SETTINGS = STAGE=eco_final RCX_RULES=$(ECO_RULES) VIEWS_DIR=$(VIEWS_ECO)
FUNC_VIEWS_ECO = $(addprefix $(VIEWS_ECO)/,srif_ss.lib srif_func.sdc srif.spef srif.lef srif.v)
FUNC_LIBS_ECO = $(patsubst %,$(VIEWS_ECO)/srif_%.lib,$(filter-out ss,$(VIEW_CORNERS)))
SHIFT_VIEWS_ECO = $(VIEWS_ECO)/srif_shift_ss.lib $(VIEWS_ECO)/srif_shift.sdc
SHIFT_LIBS_ECO = $(patsubst %,$(VIEWS_ECO)/srif_shift_%.lib,$(filter-out ss,$(SHIFT_CORNERS)))

views-eco: $(VIEWS_ECO)/srif.gds $(VIEWS_ECO)/srif.pins $(FUNC_VIEWS_ECO) $(FUNC_LIBS_ECO) \
           $(SHIFT_VIEWS_ECO) $(SHIFT_LIBS_ECO)

$(eval $(call stage,views_eco_func,$(FUNC_VIEWS_ECO) $(FUNC_LIBS_ECO),eco_final kit_release func_no_drivers,$(VIEW_INPUTS),run_layout))
$(eval $(call stage,views_eco_shift,$(SHIFT_VIEWS_ECO) $(SHIFT_LIBS_ECO),eco_final kit_release shift_no_drivers,$(VIEW_INPUTS),run_layout))

$(FUNC_VIEWS_ECO) &: | $(FLOW)/logs
	CORNER=ss MODE=func $(ECO_VIEW_SETTINGS) SDC_FILE=$(VIEWS)/func_no_drivers.sdc \
	    $(call run_layout,flow/views.tcl,views_eco_func_ss)

$(SHIFT_VIEWS_ECO) &: | $(FLOW)/logs
	CORNER=ss MODE=shift $(ECO_VIEW_SETTINGS) SDC_FILE=$(VIEWS)/shift_no_drivers.sdc \
	    $(call run_layout,flow/views.tcl,views_eco_shift_ss)

$(VIEWS_ECO)/srif_shift_%.lib: | $(FLOW)/logs
	CORNER=$* MODE=shift $(ECO_VIEW_SETTINGS) SDC_FILE=$(VIEWS)/shift_no_drivers.sdc \
	    $(call run_layout,flow/views.tcl,views_eco_shift_$*)

$(VIEWS_ECO)/srif_%.lib: | $(FLOW)/logs
	CORNER=$* MODE=func $(ECO_VIEW_SETTINGS) SDC_FILE=$(VIEWS)/func_no_drivers.sdc \
	    $(call run_layout,flow/views.tcl,views_eco_func_$*)

$(VIEWS_ECO)/srif.gds: $(FLOW)/eco_final.gds
	mkdir -p $(VIEWS_ECO)
	cp $< $@

$(eval $(call stage,pins_eco,$(VIEWS_ECO)/srif.pins,eco_final,scripts/pin_order.py,PYTHON))
$(VIEWS_ECO)/srif.pins:
	mkdir -p $(VIEWS_ECO)
	$(PYTHON) scripts/pin_order.py $(FLOW)/eco_final.def --out $@

ECO_CHECKS := kit-release-bad eco-check eco-check-bad check-slvt-eco check-slvt-eco-bad eco-scan-sim

.PHONY: views-eco

# RELEASE
# Run after make signoff, on the same build: it rebuilds nothing, and fails if
# a hand-off file is missing. It lists the sha256 of every hand-off file of
# both databases, then applies the release bars to both configurations, one
# run after the other, each with its own folder, or side by side as make
# signoff does with SIGNOFF_SIDE_BY_SIDE=1. Any open item fails a run.
HANDOFF_FILES := srif.gds srif.lef srif.v srif.spef srif.pins srif_func.sdc srif_shift.sdc \
                 $(VIEW_CORNERS:%=srif_%.lib) $(SHIFT_CORNERS:%=srif_shift_%.lib)
RELEASE_OUT := $(BUILD)/release

release-sums:
	mkdir -p $(RELEASE_OUT)
	cd $(BUILD) && sha256sum $(addprefix views/,$(HANDOFF_FILES)) $(addprefix views_eco/,$(HANDOFF_FILES)) \
	    > release/SHA256SUMS.new
	mv $(RELEASE_OUT)/SHA256SUMS.new $(RELEASE_OUT)/SHA256SUMS
	cat $(RELEASE_OUT)/SHA256SUMS

RELEASE_MAIN = signoff run signoff/srif.toml --release --out $(RELEASE_OUT)/srif -j $(SIGNOFF_JOBS)
RELEASE_ECO = signoff run signoff/srif_eco.toml --release --out $(RELEASE_OUT)/srif_eco -j $(SIGNOFF_JOBS) \
	    -D flow=$(FLOW) -D release=$(RELEASE_DIR) -D start=$(FLOW)

release: release-sums
	if [ "$(SIGNOFF_SIDE_BY_SIDE)" = 1 ]; then \
	    $(RELEASE_MAIN) > $(RELEASE_OUT)/srif.log 2>&1 & main=$$!; \
	    $(RELEASE_ECO) > $(RELEASE_OUT)/srif_eco.log 2>&1 & ecorun=$$!; \
	    wait $$main; original=$$?; wait $$ecorun; eco=$$?; \
	else \
	    $(RELEASE_MAIN) > $(RELEASE_OUT)/srif.log 2>&1; original=$$?; \
	    $(RELEASE_ECO) > $(RELEASE_OUT)/srif_eco.log 2>&1; eco=$$?; \
	fi; \
	tail -n 3 $(RELEASE_OUT)/srif.log $(RELEASE_OUT)/srif_eco.log; \
	echo "release sign-off exit $$original, ECO release sign-off exit $$eco"; \
	test $$original -eq 0 -a $$eco -eq 0

.PHONY: release release-sums
