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
# They come from OpenROAD's extractor, the one that sign-off runs, because the router's own extraction reads 0.1 to
# 0.3 fF more on every short net. The sessions of one corner and one set of rules share the file, which the first
# of them writes, and the timer takes it through SPEF.
set spef $reports/${corner}_$rules.spef
if {![file exists $spef]} {
    set def $reports/$session.def
    write_def $def
    set ::env(DEF) $def
    set ::env(LEFS) [list $::tech_lef $::cell_lef $::sram_lef]
    set ::env(RULES) $::env(RULES_FILE)
    set ::env(SPEF) $spef.part
    if {[catch {exec $::env(EXTRACTOR) -no_splash -no_init -threads 1 -exit scripts/extract_spef.tcl \
            > $reports/${corner}_${rules}_extract.log 2>@1} message]} {
        error "late_kit_timing: extraction failed, see $reports/${corner}_${rules}_extract.log: $message"
    }
    file rename $spef.part $spef
    file delete $def
}
read_spef $spef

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

# Twenty worst endpoints of each check and path group, for comparison with sign-off's timer
set table [open $reports/${session}_endpoints.tsv w]
foreach {check delay} {setup max hold min} {
    foreach path [find_timing_paths -path_delay $delay -group_path_count 20 -endpoint_path_count 1 -sort_by_slack] {
        puts $table [join [list $check [get_full_name [get_property $path endpoint]] \
            [format %.4f [get_property $path slack]]] "\t"]
    }
}
close $table

# Summary line, written last so that a broken session leaves none
set line [format "%s %s %s: setup WNS %.3f ns, TNS %.2f ns, hold WNS %.3f ns, TNS %.2f ns" $corner $mode $rules \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
    [sta::time_sta_ui [sta::worst_slack_cmd min]] [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]
set summary [open $reports/$session.summary w]
puts $summary $line
close $summary
puts "late_kit_timing: $line"
