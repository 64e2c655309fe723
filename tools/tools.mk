# Tool commands for the make flow; tools/README.rst lists versions and steps

THREADS := 8

# Synthesis: tools/synth.tcl reads its settings from the environment
SYNTH_RUN := gatesyn tools/synth.tcl
SYNTH_EFFORT := medium
# leak_price: how much dearer the leakiest Vt twin counts, which keeps SLVT to the late paths
SLVT_PRICE := 0.1

# Layout: each stage is one script of OpenROAD commands
PNR_RUN := laypnr -threads $(THREADS) -exit

# Equivalence of a netlist with the RTL: tools/eqcheck.sh WORK NETLIST SYNTH_DIR
EQUIV_RUN := tools/eqcheck.sh
EQCHECK_WALL := 1200

export THREADS SYNTH_EFFORT SLVT_PRICE EQCHECK_WALL

# Settings of the router's own, sourced by every layout stage; a change reruns the stages
ROUTER_SETTINGS := tools/router_settings.tcl
export ROUTER_SETTINGS
