# MODES
source constraints/osb_1200.sdc

# CELLS
# A clock gate's enable setup at SS is about 40 ps in LVT and SLVT, 60 ps in RVT and 60 to 110 ps
# in the DC gates, so repair takes neither of the last two for the grade's gates.
set grade(dont_use) {ICG*DC_ASAP7_75t_* ICG*_ASAP7_75t_R}

# FLOORPLAN
# Release 1.2's synthesized netlist is 0.5% larger than release 1.1's, which at 48% asks for the
# next die height. The frozen core holds it at 48.15%, so the outline is sized for 48.2%, and the
# frozen-outline stop still holds it to release 1.1's die.
set grade(utilization) 0.482

# The grade takes its pins from release 1.2's abstract, so that the two abstracts are the same.
set grade(pins_from) $::env(PINS_LEF)

# TIMING REPAIR
# Setup is repaired to 20 ps after the tree and 12 ps on the global route, twice release 1.1's
# margins, since the first layout at 833 ps ended 1.6 ps above zero after routing.
set grade(repair_setup_margin) 20
set grade(route_setup_margin) 12

# CLOCK TREE
# Each writeback queue entry's gate drives 527 registers through three levels of tree, so its
# clock pin comes about 170 ps ahead of the registers' mean, and its enable comes from wb_ready
# with the port's 450 ps spent. The four gates, and their registers, are clocked about 20 ps
# later. The registers' own paths out have 80 ps to spare, and the ones into them gain as well.
set grade(clock_gate_delays) {u_accum.g_entry*.u_gate.u_icg 20}
