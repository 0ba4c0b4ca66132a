# INPUTS
foreach name {POWER_DEF PLATFORM_DIR} {
    if {![info exists ::env($name)] || ![file exists $::env($name)]} {
        puts "FAIL $name is not set or names nothing"
        exit 1
    }
}
if {![info exists ::env(POWER_SPEF)] || $::env(POWER_SPEF) eq ""} {
    puts "FAIL POWER_SPEF is not set"
    exit 1
}

# LAYOUT
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/fakeregfile_128x64.lef
read_def $::env(POWER_DEF)

# PARASITICS
# The hand-off's rules, in OpenROAD's extractor. On release 1.2 it gives 82.9 pF of wire, as sign-off's
# own extraction of the layout does, where the router's extraction for the hand-off gives 89.7 pF.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(POWER_SPEF)
