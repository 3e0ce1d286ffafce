# Tool command lines

# Thread count of synthesis and layout
THREADS ?= 8

# Synthesis
SYNTH_EXE ?= gatesyn
SYNTH_RUN = $(SYNTH_EXE) tools/synth.tcl

# Layout
PNR_EXE ?= laypnr
PNR_RUN = $(PNR_EXE) -exit -no_splash -threads $(THREADS)
