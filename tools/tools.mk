# Install locations on the build machines; the environment may override them.
FLOW_HOME ?= /opt/orfs/flow
PDK_ROOT ?= /opt/pdk
PYTHON_EXE ?= /opt/eda/bin/python3
export FLOW_HOME PDK_ROOT PYTHON_EXE

GATESYN ?= gatesyn
LAYPNR ?= laypnr
EQCHECK ?= eqcheck
POPPY ?= poppy

# SYNTHESIS
# $(1) output folder, $(2) constraints, $(3) sources
run_synth = THREADS=$(THREADS) $(GATESYN) --run-record $(1)/run.json tools/synth.tcl $(1) $(2) $(3) \
	> $(1)/synth.log 2>&1 || { tail -20 $(1)/synth.log; exit 1; }

# LAYOUT
# $(1) stage script, $(2) log name; further settings come in the environment
run_layout = $(call run_layout_status,$(1),$(2)) || { tail -20 $(FLOW)/logs/$(2).log; exit 1; }

# A run that is expected to fail leaves its exit status to the caller.
run_layout_status = THREADS=$(THREADS) FLOW_DIR=$(FLOW) $(LAYPNR) -exit $(1) > $(FLOW)/logs/$(2).log 2>&1

# A stage check also fails on a constraint that names nothing. The layout
# tool reports those as warnings only, so its log is searched for them.
run_stage_check = THREADS=$(THREADS) FLOW_DIR=$(FLOW) STAGE=$(1) MODE=$(2) $(LAYPNR) -exit flow/check_stage.tcl \
	> $(FLOW)/logs/check_$(1)_$(2).log 2>&1 || { tail -20 $(FLOW)/logs/check_$(1)_$(2).log; exit 1; }; \
	sh tools/hooks/sdc_matches.sh $(FLOW)/logs/check_$(1)_$(2).log

# EQUIVALENCE
# $(1) working folder (no symbolic link on its path), holding in/ with the
# reference, the netlist and the job
LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
run_ref = $(GATESYN) ref --top srif --lib $(LIB_DIR)/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib \
	--lib $(LIB_DIR)/fakeram_256x128.lib --lib $(LIB_DIR)/fakeram_256x64.lib --remove-port scan_out --all-boxes \
	--findings $(1)/in/ref.findings -o $(1)/in/ref.v $(RTL_FILES)
run_equiv = cd $(1) && $(EQCHECK) --config in/job.yaml > equiv.log 2>&1 \
	|| { tail -30 equiv.log; exit 1; }; tail -5 equiv.log

# SIMULATION
run_sim = $(POPPY) sim -f $(1) --top $(2) --seed $(3)

# Gate-level netlists run with the cells' specify blocks off, on two threads.
# $(1) file list, $(2) top, $(3) seed
run_gate_sim = $(POPPY) sim -nospecify --threads 2 -f $(1) --top $(2) --seed $(3)

# A testbench built once as a two-state program, for runs that are too long
# for the four-state simulator. The build log is kept in the build folder.
# $(1) build folder, $(2) top, $(3) sources, $(4) cell libraries
build_bench = mkdir -p $(1) && $(POPPY) verilate --binary --timing -Wno-fatal --timescale 1ns/1ps -j 4 \
	--top-module $(2) -Mdir $(1) $(3) $(addprefix -v ,$(4)) > $(1)/build.log 2>&1 \
	|| { tail -20 $(1)/build.log; exit 1; }

# $(1) build folder, $(2) top, $(3) plusargs
run_bench = $(1)/V$(2) +verilator+quiet $(3)

# The same program, built so that every variable without an initial value
# starts from a random draw, for runs from a random power-up state.
# $(1) build folder, $(2) top, $(3) sources, $(4) cell libraries
build_bench_random = mkdir -p $(1) && $(POPPY) verilate --binary --timing -Wno-fatal --timescale 1ns/1ps -j 4 \
	--x-initial unique --top-module $(2) -Mdir $(1) $(3) $(addprefix -v ,$(4)) > $(1)/build.log 2>&1 \
	|| { tail -20 $(1)/build.log; exit 1; }

# $(1) build folder, $(2) top, $(3) seed of the draw, $(4) plusargs. The RTL's
# immediate assertions are off, because they hold only once the reset has
# reached their domain, and these runs start from a random state before it.
run_bench_random = $(1)/V$(2) +verilator+quiet +verilator+noassert +verilator+rand+reset+2 \
	+verilator+seed+$(3) $(4)

# The testbench's own lines of a run's log. Even when quiet, the program
# prints a line of its own at $finish, which starts with a dash.
bench_lines = grep -v '^- ' $(1)
