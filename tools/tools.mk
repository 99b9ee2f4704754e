# Tool commands, options and thread counts

THREADS ?= 8

# Synthesis: gatesyn runs tools/synth.tcl with the output folder, the file list and the thread count
SYNTH_TOOL := gatesyn
SYNTH = TMPDIR=/tmp $(SYNTH_TOOL) tools/synth.tcl

# Place and route: laypnr runs each stage's script from flow/ and exits
PNR_TOOL := laypnr
PNR = $(PNR_TOOL) -threads $(THREADS) -no_splash -exit

# Simulation and equivalence, for the targets that use them
SIM_TOOL := poppy
EQUIV_TOOL := eqcheck
EQUIV = tools/eqcheck/run.sh
