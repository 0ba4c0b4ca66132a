set so_dir $::env(SO_DIR)
set net $::env(NET)
set out $::env(OUT)

# The layer and via resistances are the ones that sign-off's own IR run set.
set script [open $so_dir/ir/$net.tcl]
set ohms ""
while {[gets $script line] >= 0} {
    regexp {^set ::so::ohms \[list (.*)\]$} $line -> ohms
}
close $script
if {[llength $ohms] == 0} { error "no layer resistances in $so_dir/ir/$net.tcl" }

read_db $so_dir/layout/final.odb
set tech [ord::get_db_tech]
foreach {layer value} $ohms { [$tech findLayer $layer] setResistance $value }
foreach other [[ord::get_db_block] getNets] {
    if {[$other getSigType] eq "POWER"} { set_pdnsim_net_voltage -net [$other getName] -voltage 0.7 }
    if {[$other getSigType] eq "GROUND"} { set_pdnsim_net_voltage -net [$other getName] -voltage 0 }
}

# The writer stops on the sinks, which need instance power, after the resistors are written.
catch {write_pg_spice -net $net $out}
if {![file exists $out]} { error "no netlist written for $net" }
