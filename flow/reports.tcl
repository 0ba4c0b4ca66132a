# STAGE REPORTS
# Timing in the functional mode with the worst paths, area and utilization, design rules and the
# SLVT share of the standard cells, in the stage's folder. Wires are estimated from the placement
# unless the stage names global routes or has extracted them. The share may not pass 28%.
proc write_stage_reports {out {parasitics -placement}} {
    if {$parasitics ne "extracted"} {
        estimate_parasitics $parasitics
    }
    report_design_area > $out/area.rpt
    report_worst_slack -max -digits 1 > $out/timing.rpt
    report_tns -digits 1 >> $out/timing.rpt
    report_checks -path_delay max -group_path_count 30 -sort_by_slack -format end -digits 1 >> $out/timing.rpt
    report_checks -path_delay max -group_path_count 5 -sort_by_slack -format full_clock_expanded \
        -fields {slew cap fanout} -digits 1 >> $out/timing.rpt
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/electrical.rpt

    set cells 0
    set slvt 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master getType] ne "CORE"} {
            continue
        }
        incr cells
        if {[string match *_ASAP7_75t_SL [$master getName]]} {
            incr slvt
        }
    }
    set report [open $out/vt.rpt w]
    puts $report [format "cells %d slvt %d share_pct %.2f limit_pct 28" $cells $slvt [expr {100.0 * $slvt / $cells}]]
    close $report
    if {100.0 * $slvt / $cells > 28.0} {
        error [format "SLVT is %.1f%% of %d cells, over the 28%% limit" [expr {100.0 * $slvt / $cells}] $cells]
    }
}

# EXTRACTED PARASITICS
# The routed wires are extracted with the platform's rules, which serve both corners, and read
# back for timing from a SPEF in the stage's folder.
proc read_extracted {out} {
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    write_spef $out/extracted.spef
    read_spef -corner slow $out/extracted.spef
    read_spef -corner fast $out/extracted.spef
}
