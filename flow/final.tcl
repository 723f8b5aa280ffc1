# Checks and netlist of the routed block

set reports $::env(REPORT_DIR)
check_placement
set antennas [check_antennas -report_file $reports/antennas.rpt]
puts "final: $antennas antenna violations"

# Netlist without fill, for simulation and the hand-off
write_verilog -remove_cells [concat $::fill_cells sg13g2_antennanp] $::env(OUTPUT).v
