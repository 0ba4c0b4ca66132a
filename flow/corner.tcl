# SLOW CORNER
# Every stage is timed at SS, 0.63 V, 100 C. The register file has a typical view only.
set platform $::env(PLATFORM_DIR)
set libs $platform/lib/NLDM
foreach vt {LVT RVT SLVT} {
    read_liberty $libs/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
    read_liberty $libs/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
    read_liberty $libs/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
    read_liberty $libs/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
    read_liberty $libs/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
read_liberty $libs/fakeregfile_128x64.lib

# WIRES
source $platform/setRC.tcl

# CELLS
# The tiny xp and x1p cells crowd the pins, and DFFHQx4 has no scan twin.
set_dont_use {*x1p*_ASAP7_75t_* *xp*_ASAP7_75t_* DFFHQx4_* DFFLQx4_*}

source flow/settings.tcl
