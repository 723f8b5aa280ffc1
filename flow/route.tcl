# Global route, antenna repair, fill and detailed route

set reports $::env(REPORT_DIR)
set_dont_use $::dont_use
set_routing_layers -signal $::min_signal_layer-$::max_signal_layer
foreach {layer adjustment} $::layer_adjustment {
    set_global_routing_layer_adjustment $layer $adjustment
}

# Global route
global_route -congestion_report_file $reports/congestion.rpt -verbose

# Timing on the global routes
proc slack_line {label} {
    return [format "%s: setup WNS %.3f ns, TNS %.2f ns, hold WNS %.3f ns" $label \
        [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
        [sta::time_sta_ui [sta::worst_slack_cmd min]]]
}
set summary [open $reports/route_summary.rpt w]
estimate_parasitics -global_routing
read_sdc $::env(SDC_FILE)
puts $summary [slack_line "global route"]

# Repair on the global routes
# The estimates take the slow sign-off corner's extraction rules, and the routed block is repaired again on extracted
# wires, so setup keeps only a small margin here. The 0.35 ns of the first routed run, whose estimates were nominal,
# had the repair work on 957 ends and left the routed block no more slack.
# Wires get no length limit. A limit of 400 um buffered 5,910 nets whatever their slack, and the setup repairs reach
# the same routed slack without those buffers.
set route_setup_margin 0.05
global_route -start_incremental
repair_design
repair_timing -setup -skip_pin_swap -setup_margin $route_setup_margin
repair_timing -hold -hold_margin $::hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion_repair.rpt
estimate_parasitics -global_routing
puts $summary [slack_line "after repair"]

# Antennas
# Diodes go in on the global routes, so that detailed routing sees them as ordinary cells.
repair_antennas sg13g2_antennanp -ratio_margin 10
check_placement

# Fill
# Plain fill cells only, since the kit's decap cells break M1.b next to some cells.
filler_placement $::fill_cells
global_connect
check_placement

# Detailed route
detailed_route -output_drc $reports/drc.rpt -droute_end_iter 64 -verbose 1
set antennas [check_antennas -report_file $reports/antennas.rpt]
puts $summary "antenna violations after detailed route: $antennas"
close $summary
puts [read [open $reports/route_summary.rpt]]

# Netlist before the routed repair, the middle link of the equivalence proof
write_verilog -remove_cells [concat $::fill_cells sg13g2_antennanp] $::env(OUTPUT).v
