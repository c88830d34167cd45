SYNTH := gatesyn
PNR := laypnr --no-guess --allow STA-1556,DRT-9890,ANT-9312,STA-3793 -threads $(THREADS) -exit
SIM := poppy
EQUIV := eqcheck

SYNTHESIZE := $(SYNTH) tools/synth.tcl
EQUIV_CHECK := tools/equiv.sh
export PNR_HOOKS := tools/pnr.tcl

OPENROAD := openroad -no_splash -threads $(THREADS) -exit
KLAYOUT := klayout
