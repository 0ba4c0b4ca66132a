# BUFFERS AHEAD OF THE MACRO INPUTS
# Walks back from each signal input of each register file through buffers and delay cells, and
# counts them. Hold repair puts its cells there, and the specification allows five an input.
foreach name {CELLS_DEF PLATFORM_DIR} {
    if {![info exists ::env($name)] || ![file exists $::env($name)]} {
        puts "FAIL $name is not set or names nothing"
        exit 1
    }
}
set limit 5
if {[info exists ::env(MACRO_INPUT_LIMIT)]} {
    set limit $::env(MACRO_INPUT_LIMIT)
}
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/fakeregfile_128x64.lef
read_def $::env(CELLS_DEF)

proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc input_of {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            return $iterm
        }
    }
    return ""
}

# WALK
set block [ord::get_db_block]
set inputs 0
set worst 0
set worst_pin ""
set counts [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] ne "SIGNAL"} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} {
            continue
        }
        set chain 0
        while {[set source [driver $net]] ne ""} {
            set cell [$source getInst]
            if {![regexp {^(BUF|HB|DLY)} [[$cell getMaster] getName]]} {
                break
            }
            set input [input_of $cell]
            if {$input eq ""} {
                break
            }
            incr chain
            set net [$input getNet]
        }
        incr inputs
        dict incr counts $chain
        if {$chain > $worst} {
            set worst $chain
            set worst_pin "[$inst getName]/[$mterm getName]"
        }
    }
}

# RESULT
if {$inputs == 0} {
    puts "FAIL no register file inputs in $::env(CELLS_DEF)"
    exit 1
}
foreach chain [lsort -integer [dict keys $counts]] {
    puts "buffers $chain inputs [dict get $counts $chain]"
}
puts "macro_inputs $inputs worst $worst at $worst_pin"
if {$worst > $limit} {
    puts "FAIL $worst_pin has $worst buffers or delay cells ahead of it, over $limit"
    exit 1
}
puts "PASS buffers ahead of the macro inputs"
