set build $::env(BUILD)
set out $build/handoff
file mkdir $out

read_db $build/final/osb.odb
source flow/corners.tcl

# CONSTRAINTS OF ONE MODE
# Written after the tree, so that the port budgets name the register nearest the mean arrival in
# place of the sign-off helper that found it.
set mode $::env(SDC_MODE)
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
set_propagated_clock [all_clocks]
write_sdc $out/osb_$mode.sdc
