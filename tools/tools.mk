# Tool commands and their options; the Makefile uses these names alone

THREADS ?= 8

SYNTH_RUN = gatesyn --run-record $(1)/run.json tools/synth.tcl
PNR_RUN = laypnr -no_init -no_splash -threads $(THREADS) -exit -log $(2).log $(1)
EQUIV_RUN = tools/equivalence.sh

# Cells that synthesis must not map to
SYNTH_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* SDF*

