# Placement

set block [ord::get_db_block]
set_dont_use $::dont_use
set_routing_layers -signal $::min_signal_layer-$::max_signal_layer
foreach {layer adjustment} $::layer_adjustment {
    set_global_routing_layer_adjustment $layer $adjustment
}

# First pass inside the region guides, then the scan chains
global_placement -density $::place_density
source $::env(PROJECT_DIR)/flow/scan_stitch.tcl
global_connect

# Guides dropped
# The strips of the SRAM port registers stay for the timing-driven pass, which would otherwise pull the read data
# registers towards their loads and away from the SRAM.
proc drop_guide {group} {
    set region [$group getRegion]
    foreach inst [$group getInsts] {
        $group removeInst $inst
    }
    odb::dbGroup_destroy $group
    odb::dbRegion_destroy $region
}
foreach group [$block getGroups] {
    if {![string match sram_port_* [$group getName]]} {
        drop_guide $group
    }
}
global_placement -incremental -timing_driven -density $::place_density
foreach group [$block getGroups] {
    drop_guide $group
}

# Electrical repair, legal places, setup repair
estimate_parasitics -placement
repair_tie_fanout -separation 5 [join $::tie_high /]
repair_tie_fanout -separation 5 [join $::tie_low /]
repair_design
detailed_placement
estimate_parasitics -placement
repair_timing -setup -skip_pin_swap
detailed_placement
improve_placement
global_connect
check_placement
