# Hand-off views of the routed block, one corner per session
# With several corners loaded, a timing model takes the slow corner's clock-to-output for the fast one too, so each
# corner runs alone.

source flow/config.tcl
set corner $::env(CORNER)
set views $::env(VIEW_DIR)
set reports $::env(REPORT_DIR)
set spef $views/$::env(DESIGN)_$corner.spef
set_thread_count $::threads

read_db $::env(INPUT_DB)
foreach file $::lib_files($corner) {
    read_liberty $file
}
set ::clock_tree_built 1

if {$::env(VIEW_STEP) eq "timing"} {
    # Parasitics and timing of the extracted layout, with the functional constraints
    # The constraints come after the parasitics, because their port delays count from the register nearest the mean
    # clock arrival.
    # Each corner takes the rules that sign-off times it with: the kit's capacitance times 1.12 at slow and 0.88 at
    # fast. The extraction reaches the timer only through the SPEF, so it is read back.
    extract_parasitics -ext_model_file $::env(VIEW_RULES)
    write_spef $spef
    read_spef $spef
    read_sdc $::env(SDC_FILE)

    report_checks -path_delay max -group_path_count 10 -format full_clock_expanded > $reports/setup_$corner.rpt
    report_checks -path_delay min -group_path_count 10 -format full_clock_expanded > $reports/hold_$corner.rpt
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical_$corner.rpt
    report_clock_skew > $reports/clock_skew_$corner.rpt
    set summary [open $reports/timing_$corner.rpt w]
    puts $summary [format "%s: setup WNS %.3f ns, TNS %.2f ns, hold WNS %.3f ns, TNS %.2f ns" $corner \
        [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
        [sta::time_sta_ui [sta::worst_slack_cmd min]] [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]
    close $summary
    puts [read [open $reports/timing_$corner.rpt]]
} else {
    # Timing model
    # Its constraints leave out the driving cells, which the model would otherwise count into every arc.
    read_spef $spef
    read_sdc $::env(VIEW_SDC)
    write_timing_model -library_name $::env(DESIGN)_$corner $views/$::env(DESIGN)_$corner.lib

    if {$corner eq "slow"} {
        write_abstract_lef -bloat_occupied_layers $views/$::env(DESIGN).lef
        write_verilog -remove_cells [concat $::fill_cells sg13g2_antennanp] $views/$::env(DESIGN).v
    }
}
