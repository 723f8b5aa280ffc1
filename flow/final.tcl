# Checks and netlist of the routed block

set reports $::env(REPORT_DIR)
check_placement
set antennas [check_antennas -report_file $reports/antennas.rpt]

# Router rules on the final wires, after the routed repair
drt::check_drc -output_file $reports/drc.rpt
puts "final: $antennas antenna violations"

# Nets without wires
# A signal net with two or more pins and no wire at all is open, whatever the router reported.
set unrouted {}
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2 && [$net getWire] eq "NULL"} {
        lappend unrouted [$net getName]
    }
}
set report [open $reports/unrouted.rpt w]
puts $report "unrouted nets: [llength $unrouted]"
foreach name $unrouted {
    puts $report $name
}
close $report
puts "final: [llength $unrouted] unrouted nets"

# Timing on sign-off's extraction
# The endpoint tables hold the twenty worst setup ends at slow and hold ends at fast of each path group, for the
# comparison with sign-off's timer.
source flow/parasitics.tcl
extract_corners extracted
set summary [open $reports/timing.rpt w]
puts $summary [timing_line extracted]
close $summary
set table [open $reports/endpoints.tsv w]
foreach {check delay corner} {setup max slow hold min fast} {
    foreach path [find_timing_paths -path_delay $delay -corner $corner -group_path_count 20 -endpoint_path_count 1 \
            -sort_by_slack] {
        puts $table [join [list $check [get_full_name [get_property $path endpoint]] \
            [format %.4f [get_property $path slack]]] "\t"]
    }
}
close $table
foreach {check delay corner} {setup max slow hold min fast} {
    report_checks -path_delay $delay -corner $corner -group_path_count 5 -format full_clock_expanded \
        > $reports/${check}_$corner.rpt
}

# Netlist without fill, for simulation and the hand-off
write_verilog -remove_cells [concat $::fill_cells sg13g2_antennanp] $::env(OUTPUT).v
