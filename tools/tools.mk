# SYNTHESIS
SYNTH        = gatesyn
SYNTH_SCRIPT = tools/synth.tcl
SYNTH_RUN    = $(SYNTH) $(SYNTH_SCRIPT)

# PLACE AND ROUTE
PNR       = laypnr
PNR_FLAGS = -no_init -no_splash -exit -threads $(THREADS)

# SIMULATION
SIM       = poppy
SIM_FLAGS = sim

# EQUIVALENCE
EQUIV       = eqcheck
EQUIV_FLAGS = --config
