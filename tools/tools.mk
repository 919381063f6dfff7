# =============================================================================
# tools.mk  Tool commands for the Makefile
# =============================================================================

SYNTH_TOOL   := gatesyn
PNR_TOOL     := laypnr
SIM_TOOL     := poppy
EQUIV_TOOL   := eqcheck

# synthesis reads its inputs from SYNTH_* in the environment
SYNTH_RUN     = $(SYNTH_TOOL) tools/synth.tcl
SYNTH_EFFORT ?= medium

# the router takes OpenROAD scripts
PNR_RUN       = $(PNR_TOOL) -no_splash -threads $(THREADS) -exit

# the simulator compiles and runs a file list in one call
SIM_RUN       = $(SIM_TOOL) sim

# four states from unknown registers, one seed and thread count for repeats
SIM_FOUR_STATE = $(SIM_TOOL) sim --threads 4 --seed 1

TOOL_VERSIONS = $(SYNTH_TOOL) --version; $(PNR_TOOL) -version; $(SIM_TOOL) --version; $(EQUIV_TOOL) --version

# equivalence of the last netlist against the RTL
include tools/equiv.mk
