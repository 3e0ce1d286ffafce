# Tool command lines

# Thread count of synthesis and layout
THREADS ?= 8

# Synthesis
SYNTH_EXE ?= gatesyn
SYNTH_RUN = $(SYNTH_EXE) tools/synth.tcl

# Layout
PNR_EXE ?= laypnr
PNR_RUN = $(PNR_EXE) -exit -no_splash -threads $(THREADS)

# Layout checks
# The checks run beside the flow, so they keep to two threads.
CHECK_THREADS ?= 2
CHECK_RUN = $(PNR_EXE) -exit -no_splash -threads $(CHECK_THREADS)

# Equivalence check
include tools/eqcheck.mk

# Chip-level routing in check-views
# laypnr's detailed_route cures antenna violations at its end unless told not to, and would hide a pin that
# the abstract leaves without a diode.
CHECK_ROUTE_OPTIONS = -skip_antennas
