# synthesis
SYNTH_RUN = gatesyn --run-record $(SYNTH_DIR)/run.json tools/synth.tcl

# layout: OpenROAD commands and Tcl
LAYOUT_RUN = laypnr -no_splash -threads $(NUM_CORES) -exit

# settings that only this router takes, sourced by every layout step
export LAYOUT_TOOL_TCL = $(CURDIR)/tools/layout.tcl

# timing with the router's terms for switching neighbours, for an ECO that
# repairs against them
export COUPLING_TCL = $(CURDIR)/tools/coupling.tcl

# simulation and equivalence
SIM_RUN = poppy
EQUIV_RUN = eqcheck

# four-state simulation of a file list with a top module
SIM_THREADS ?= 4
SIM_FOUR_STATE = $(SIM_RUN) sim --seed 1 --threads $(SIM_THREADS) -f $(1) --top $(2)

# the tree builder trades skew for slack unless it is bounded
export CTS_TOOL_ARGS = -max_skew $(CTS_MAX_SKEW) -max_slew $(CTS_MAX_SLEW)
