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

# Netlist without fill, for simulation and the hand-off
write_verilog -remove_cells [concat $::fill_cells sg13g2_antennanp] $::env(OUTPUT).v
