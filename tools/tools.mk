SYNTH_TOOL := gatesyn
PNR_TOOL := laypnr
SIM_TOOL := poppy
EQUIV_TOOL := eqcheck

# Synthesis runs a Tcl script of its own, and the router takes OpenROAD's Tcl.
SYNTH = TMPDIR=/tmp $(SYNTH_TOOL) tools/synth.tcl
PNR = $(PNR_TOOL) -no_splash -exit
SYNTH_LEAK_PRICE ?= 0.04

# Pictures come from OpenROAD's viewer, since the router draws none.
PICTURE = QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit
