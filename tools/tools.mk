# Tool commands and their options; the Makefile uses these names alone

THREADS ?= 8

SYNTH_RUN = gatesyn --run-record $(1)/run.json tools/synth.tcl
PNR_RUN = laypnr -no_init -no_splash -threads $(THREADS) -exit -log $(2).log $(1)

# Layout stages run at one fixed thread count, since the place-and-route
# tool's results change with it
LAYOUT_THREADS := 8
PNR_LAYOUT_RUN = laypnr -no_init -no_splash -threads $(LAYOUT_THREADS) -exit -log $(2).log $(1)
EQUIV_RUN = tools/equivalence.sh

# Cells that synthesis must not map to
SYNTH_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* SDF*


# Simulator: one bench run; $(1) top module, $(2) file list, $(3) plusargs, $(4) start state of the design
SIM_RUN = poppy sim $(2) +incdir+rtl/pkg --top $(1) $(3) --threads 4 --build-threads 4 --two-state=$(4) --two-state-module tracker_top

# Simulator: a gate-level netlist from X, without the cells' timing
NETLIST_SIM_RUN = poppy sim -nospecify --threads 4 --build-threads 4

# Simulator: RTL in four states, the default
XPROP_SIM_RUN = poppy sim +incdir+rtl/pkg --threads 4 --build-threads 4
