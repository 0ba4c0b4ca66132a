# POWER RECOVERY AT 1.1 GHZ: osb_lp
# Release 1.2's function with each register file's read and write clocks gated by the port's
# enable, laid out afresh at release 1.1's period in release 1.2's slot.

# CELLS
# A DC clock gate's enable setup at SS is 60 to 110 ps, against about 40 ps in LVT, so repair
# takes none of them, and the register files' gates keep their cell.
set grade(dont_use) {ICG*DC_ASAP7_75t_*}

# FLOORPLAN
# Synthesis gives the patched netlist 87 um2 more than release 1.2's (7,428 against 7,342 um2):
# the read enables that now feed the gates, and the reset copies, with whose two first stages the
# logic is mapped differently (750 cells and 77 um2 more than with the copies' flops alone). The
# frozen core holds it at 48.7%. The pins come from release 1.2's abstract.
set grade(utilization) 0.488
set grade(pins_from) $::env(PINS_LEF)

# Two sites more in each pair channel keep its rows at 14.04 um, over the Specification's 14 um, where
# release 1.2's snapping to the site grid leaves 13.986 um.
set grade(channel_slack_sites) 2

# TIMING REPAIR
# Setup is repaired to 20 ps after the tree and 12 ps on the global route, the 1.2 GHz grade's
# margins, since repair takes each path that it touches down to its margin.
set grade(repair_setup_margin) 20
set grade(route_setup_margin) 12

# CLOCK TREE
# Each register file's two clock gates take the place of the BUFx12 that drives its clock pins
# on the macro branch, fed from the branch's pair net.
set grade(macro_gates) {g_bank*.u_bank.u_sram.u_?gate.u_icg}
set grade(macro_gate_master) ICGx5_ASAP7_75t_L

# REPORTS
# The register files' gates sample their enables one gate delay ahead of the macro pins, so the
# paths into them are a class of their own.
set grade(path_classes) {macro_enable {{-to pins g_bank*.u_bank.u_sram.u_?gate.u_icg/ENA}}}
