# CLOCKS
# The 1.2 GHz grade differs from release 1.1's constraints, which are read after this file, only
# in the core period. The port budgets stay in ps, since they are the neighbours' own delays.
set ::core_period 833
