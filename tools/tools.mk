# SYNTHESIS, LAYOUT, SIMULATION AND EQUIVALENCE COMMANDS
SYNTH_TOOL ?= gatesyn
PNR_TOOL ?= laypnr
SIM_TOOL ?= poppy
EQUIV_TOOL ?= eqcheck

SYNTH_SCRIPT := tools/synth.tcl
PNR_HOOKS := tools/pnr_hooks.tcl

# run_synth: gatesyn's own script reads the settings from the environment.
run_synth = $(SYNTH_TOOL) $(SYNTH_SCRIPT)

# run_pnr SCRIPT: the layout tool runs a flow script and exits; its hooks file adds its own commands.
run_pnr = FLOW_HOOKS=$(PNR_HOOKS) $(PNR_TOOL) -exit $(1)

TOOL_FILES := $(SYNTH_SCRIPT) $(PNR_HOOKS) tools/tools.mk tools/eqcheck.py

# run_equivalence: builds the reference and the job, and proves a netlist against the RTL.
run_equivalence = $(PYTHON) tools/eqcheck.py

# run_sim and run_gate_sim: the simulator command for RTL and for a netlist with the kit's cell models, with
# {files} for a file list and {top} for the top module. Netlists run without their cells' specify blocks.
run_sim = $(SIM_TOOL) sim -f {files} --top {top} --timescale 1ns/1ps
run_gate_sim = $(SIM_TOOL) sim -f {files} --top {top} --timescale 1ns/1ps -nospecify
