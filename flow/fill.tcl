set build $::env(BUILD)
set out $build/fill
file mkdir $out

read_db $build/antenna/antenna.odb

# FILL
# Every gap in the rows gets a filler, so that the wells and implants run on without a break. The
# taps stay where they are.
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement -verbose

write_db $out/fill.odb
write_def $out/fill.def
