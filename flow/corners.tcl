# SLOW AND FAST CORNERS
# Stages that repair time setup at SS (0.63 V, 100 C) and hold at FF as well. The register file has
# a typical view only, which serves both corners.
set platform $::env(PLATFORM_DIR)
set libs $platform/lib/NLDM
define_corners slow fast
foreach {corner process} {slow SS fast FF} {
    foreach vt {LVT RVT SLVT} {
        read_liberty -corner $corner $libs/asap7sc7p5t_SIMPLE_${vt}_${process}_nldm_211120.lib.gz
        read_liberty -corner $corner $libs/asap7sc7p5t_AO_${vt}_${process}_nldm_211120.lib.gz
        read_liberty -corner $corner $libs/asap7sc7p5t_OA_${vt}_${process}_nldm_211120.lib.gz
        read_liberty -corner $corner $libs/asap7sc7p5t_INVBUF_${vt}_${process}_nldm_220122.lib.gz
        read_liberty -corner $corner $libs/asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib
    }
    read_liberty -corner $corner $libs/fakeregfile_128x64.lib
}

# WIRES
# The platform prices clock wires at 51 ohm/um, the average of thin layers. The tree is routed on
# M5 and above at 19 ohm/um or less, so its estimate takes M5's values.
source $platform/setRC.tcl
set_wire_rc -clock -layer M5

# CELLS
# The tiny xp and x1p cells crowd the pins, and DFFHQx4 has no scan twin. The HB delay cells are
# freed where hold is repaired.
set_dont_use {*x1p*_ASAP7_75t_* *xp*_ASAP7_75t_* DFFHQx4_* DFFLQx4_*}

source flow/settings.tcl
