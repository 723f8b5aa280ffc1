# Power grid

# Supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# TopMetal1 straps run north-south and are the block's supply pins. They land on every Metal1 rail through a via
# stack. Metal5 straps over the cell rows could reach the rails only through via rows along their whole length,
# which would close Metal2 to Metal4 to vertical wires, so Metal5 carries supply over the SRAMs only.
set row_height 3.78
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 4.0 -pitch 100.8 -offset 20.0
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# SRAM grid
# The SRAMs' VDD!, VDDARRAY! and VSS! pins run north-south on Metal4. Metal5 straps cross each SRAM every 7.56 um
# and reach up to the TopMetal1 straps above it.
define_pdn_grid -name sram -macro -cells $::sram_master -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -pitch [expr {4 * $row_height}] -offset 3.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen
