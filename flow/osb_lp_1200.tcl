# POWER RECOVERY AT 1.2 GHZ: osb_lp_1200
# osb_lp's function, with each register file's read and write clocks gated by the port's enable,
# laid out afresh at the 1.2 GHz grade's period in release 1.2's slot. The settings are the
# grade's, and the register file gates' settings are osb_lp's.

# MODES
source constraints/osb_1200.sdc

# CELLS
# A clock gate's enable setup at SS is about 40 ps in LVT and SLVT, 60 ps in RVT and 60 to 110 ps
# in the DC gates, so repair takes neither of the last two; the register files' gates keep their
# cell.
set grade(dont_use) {ICG*DC_ASAP7_75t_* ICG*_ASAP7_75t_R}

# FLOORPLAN
# The level starts from osb_lp's synthesized netlist, which the frozen core holds at 48.7% with
# osb_lp's setting; at the grade's 48.2% the outline would outgrow the frozen die. The pins come
# from release 1.2's abstract.
set grade(utilization) 0.488
set grade(pins_from) $::env(PINS_LEF)

# Two sites more in each pair channel keep its rows at 14.04 um, over the Specification's 14 um, where
# release 1.2's snapping to the site grid leaves 13.986 um.
set grade(channel_slack_sites) 2

# TIMING REPAIR
# Setup is repaired to 20 ps after the tree and 12 ps on the global route, the grade's margins.
set grade(repair_setup_margin) 20
set grade(route_setup_margin) 12

# The first layout (R66) routed with +3.1 ps of setup on the ECO stage's extraction (+5.5 ps at
# sign-off), on wb_ready into writeback queue entries whose D pins the hold stage had padded with
# HB1 and HB2 cells, which kept 29 to 42 ps of hold at FF once routed. Below a floor of 12 ps the
# ECO on the routed database gives such hold cells back, a size at a time, where their loads keep
# their hold.
set grade(eco_setup_floor) 12.0

# CLOCK TREE
# The writeback queue entries' gates, and their registers, are clocked about 20 ps later than the
# tree does, as in the grade.
set grade(clock_gate_delays) {u_accum.g_entry*.u_gate.u_icg 20}

# Each register file's two clock gates take the place of the BUFx12 that drives its clock pins
# on the macro branch, fed from the branch's pair net, as in osb_lp.
set grade(macro_gates) {g_bank*.u_bank.u_sram.u_?gate.u_icg}
set grade(macro_gate_master) ICGx5_ASAP7_75t_L

# REPORTS
# The register files' gates sample their enables one gate delay ahead of the macro pins, so the
# paths into them are a class of their own.
set grade(path_classes) {macro_enable {{-to pins g_bank*.u_bank.u_sram.u_?gate.u_icg/ENA}}}
