set build $::env(BUILD)
set out $build/handoff
file mkdir $out
set platform $::env(PLATFORM_DIR)
set libs $platform/lib/NLDM

# ONE CORNER
# A session with several corners gives the fast view the slow clock-to-output, so each view is
# written alone.
set corner $::env(VIEW_CORNER)
set process [dict get {slow SS typical TT fast FF} $corner]
read_db $build/final/osb.odb
foreach vt {LVT RVT SLVT} {
    read_liberty $libs/asap7sc7p5t_SIMPLE_${vt}_${process}_nldm_211120.lib.gz
    read_liberty $libs/asap7sc7p5t_AO_${vt}_${process}_nldm_211120.lib.gz
    read_liberty $libs/asap7sc7p5t_OA_${vt}_${process}_nldm_211120.lib.gz
    read_liberty $libs/asap7sc7p5t_INVBUF_${vt}_${process}_nldm_220122.lib.gz
    read_liberty $libs/asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib
}
read_liberty $libs/fakeregfile_128x64.lib
source $platform/setRC.tcl

source flow/settings.tcl

# The constraints are read without the ports' driving cell, which a view writer can count into
# every arc.
set ::osb_timing_view 1
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/view_$corner.spef
read_spef $out/view_$corner.spef
write_timing_model -library_name osb_$corner $out/osb_$corner.lib
