# SYNTHESIS
SYNTH        = gatesyn
SYNTH_SCRIPT = tools/synth.tcl
SYNTH_RUN    = $(SYNTH) $(SYNTH_SCRIPT)

# PLACE AND ROUTE
PNR       = laypnr
PNR_FLAGS = -no_init -no_splash -exit -threads $(THREADS)
PNR_LOG_GATE = tools/log_gate.sh

# SIMULATION
# SIM_RUN takes the top module, then the sources, and runs in four states. It exits non-zero on $error.
SIM       = poppy
SIM_FLAGS = sim
SIM_RUN   = $(SIM) $(SIM_FLAGS) --threads 1 --build-threads 4 --top
# SIM_ACTIVITY takes the instance whose activity is kept, the start in ps and the SAIF file.
SIM_ACTIVITY = --activity-scope $(1) --activity-from $(2) --activity $(3)

# EQUIVALENCE
EQUIV       = eqcheck
EQUIV_FLAGS = --config
EQUIV_RUN   = tools/equiv.sh

# The router keeps making new starts for up to half an hour while a route does not close.
export ROUTE_OPTIONS = -droute_time_limit 1800
