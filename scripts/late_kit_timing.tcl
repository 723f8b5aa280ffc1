# Routed slack under one corner, one mode and one set of extraction rules
# Each session takes a single corner, because with several loaded the delays of one corner leak into another.

source flow/config.tcl
set corner $::env(CORNER)
set mode $::env(MODE)
set rules $::env(RULES)
set reports $::env(REPORT_DIR)
set session ${corner}_${mode}_$rules
set_thread_count $::threads
file mkdir $reports

read_db $::env(INPUT_DB)
source scripts/cut_resistance.tcl
set_cut_resistance $::tech_lef
foreach file $::lib_files($corner) {
    read_liberty $file
}
set ::clock_tree_built 1

# Parasitics
# The timer is given the extraction through a SPEF file, because some tools keep a fresh extraction from timing
# until it is read back. The file is scratch and goes once it is read.
extract_parasitics -ext_model_file $::env(RULES_FILE)
set spef $reports/$session.spef
write_spef $spef
read_spef $spef
file delete $spef

# Constraints
# They come after the parasitics, because their port delays count from the register nearest the mean clock arrival.
read_sdc $::env(SDC_FILE)

# Worst paths
# Path groups are searched one by one, so the slack of the fifth worst path overall bounds the report.
foreach {check delay} {setup max hold min} {
    set ends [find_timing_paths -path_delay $delay -group_path_count 5 -sort_by_slack]
    set bound [get_property [lindex $ends [expr {min(4, [llength $ends] - 1)}]] slack]
    report_checks -path_delay $delay -group_path_count 5 -sort_by_slack -slack_max $bound \
        -format full_clock_expanded > $reports/${session}_$check.rpt
}

# Summary line, written last so that a broken session leaves none
set line [format "%s %s %s: setup WNS %.3f ns, TNS %.2f ns, hold WNS %.3f ns, TNS %.2f ns" $corner $mode $rules \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
    [sta::time_sta_ui [sta::worst_slack_cmd min]] [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]
set summary [open $reports/$session.summary w]
puts $summary $line
close $summary
puts "late_kit_timing: $line"
