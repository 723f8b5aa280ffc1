# Capacity and demand of every global routing cell of the routed block, for the congestion map

source flow/config.tcl
set_thread_count $::env(THREADS)
read_db $::env(INPUT_DB)
read_libraries
read_sdc $::env(SDC_FILE)
source $::platform_dir/setRC.tcl

# Router settings of the route stage
set_routing_layers -signal $::min_signal_layer-$::max_signal_layer
foreach {layer adjustment} $::layer_adjustment {
    set_global_routing_layer_adjustment $layer $adjustment
}

# Signal wires off
# The router keeps the detailed wires of a routed net and routes only the others, so every signal wire goes and the
# whole netlist is routed again on the final placement. The database is never written back.
set block [ord::get_db_block]
set removed 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr removed
    }
}
puts "signal wires removed: $removed"

# Signal layers
set tech [ord::get_db_tech]
set lowest [[$tech findLayer $::min_signal_layer] getRoutingLevel]
set highest [[$tech findLayer $::max_signal_layer] getRoutingLevel]
set grid_layers {}
foreach layer [$tech getLayers] {
    set level [$layer getRoutingLevel]
    if {[$layer getType] eq "ROUTING" && $level >= $lowest && $level <= $highest} {
        lappend grid_layers $layer
    }
}

proc read_grid {} {
    set grid [[ord::get_db_block] getGCellGrid]
    set values {}
    set columns [llength [$grid getGridX]]
    set rows [llength [$grid getGridY]]
    foreach layer $::grid_layers {
        for {set x 0} {$x < $columns} {incr x} {
            for {set y 0} {$y < $rows} {incr y} {
                lappend values [$grid getCapacity $layer $x $y] [$grid getUsage $layer $x $y]
            }
        }
    }
    return $values
}

# Tracks lost
# The grid's usage counts the tracks lost to blockages and layer adjustments as well as the routes, and its
# capacity is the raw track count. A first route that skips every net gives the tracks lost alone.
global_route -allow_congestion -skip_large_fanout_nets 0
set blocked [read_grid]

# Full route, every net within the fanout limit
global_route -allow_congestion -skip_large_fanout_nets [llength [$block getInsts]] -verbose
set routed [read_grid]

# Dump
set grid [$block getGCellGrid]
set grid_x [$grid getGridX]
set grid_y [$grid getGridY]
set die [$block getDieArea]
set out [open $::env(OUTPUT) w]
puts $out "die [$die xMin] [$die yMin] [$die xMax] [$die yMax] dbu [$block getDefUnits]"
foreach layer $grid_layers {
    puts $out "layer [$layer getName] [string index [$layer getDirection] 0]"
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK"} {
        set box [$inst getBBox]
        puts $out "macro [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    }
}
set columns [llength $grid_x]
set rows [llength $grid_y]
for {set x 0} {$x < $columns} {incr x} {
    set x_low [lindex $grid_x $x]
    set x_high [expr {$x + 1 < $columns ? [lindex $grid_x [expr {$x + 1}]] : [$die xMax]}]
    for {set y 0} {$y < $rows} {incr y} {
        set y_low [lindex $grid_y $y]
        set y_high [expr {$y + 1 < $rows ? [lindex $grid_y [expr {$y + 1}]] : [$die yMax]}]
        set line "gcell $x_low $y_low $x_high $y_high"
        for {set index 0} {$index < [llength $grid_layers]} {incr index} {
            set offset [expr {2 * (($index * $columns + $x) * $rows + $y)}]
            set capacity [lindex $blocked $offset]
            set lost [lindex $blocked [expr {$offset + 1}]]
            set usage [lindex $routed [expr {$offset + 1}]]
            append line [format " %g %g" [expr {$capacity - $lost}] [expr {$usage - $lost}]]
        }
        puts $out $line
    }
}
close $out
puts "gcells dumped: [expr {$columns * $rows}] to $::env(OUTPUT)"
