# Floorplan: outline, SRAM columns, pins and region guides

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDefUnits]

proc microns {value} {
    return [expr {$value / double($::dbu)}]
}

# Unit of an instance and the indices of the generate blocks above it, such as {profile {3 0}} for
# "g_lane[3].g_channel[0].u_profile_stage.u_ram.u_sram". The first component that names a unit wins.
proc unit_of {name} {
    set indices {}
    foreach part [lrange [split [string map {\\ ""} $name] {/.}] 0 end-1] {
        if {[regexp {\[(\d+)\]$} $part -> index]} {
            lappend indices $index
            continue
        }
        foreach {unit pattern} $::unit_patterns {
            if {[regexp $pattern $part]} {
                return [list $unit $indices]
            }
        }
    }
    return {}
}

# Instance names of the units in the top level
set unit_patterns {
    profile {^u_(profile_stage|gate_profile)$}
    lane    {^u_(canceller_lane|gate_lane)$}
    rls     {^u_(rls_engine|reference_taps|gain_distribution|gate_rls|gate_taps|gate_distribution)$}
    input   {^u_(input_stage|gate_input)$}
    output  {^u_(output_stage|gate_output)$}
    reset   {^u_core_reset_sync$}
}

# Area of the netlist with scan flops
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[dict exists $::scan_flop_map [$master getName]]} {
        set master [$db findMaster [dict get $::scan_flop_map [$master getName]]]
    }
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# Core and die
foreach library [$db getLibs] {
    set row_site [$library findSite $::site]
    if {$row_site ne "NULL"} {
        set site_width [microns [$row_site getWidth]]
        set row_height [microns [$row_site getHeight]]
    }
}
if {[info exists ::core_size]} {
    lassign $::core_size core_width core_height
} else {
    set core_height [expr {sqrt(($cell_area + $macro_area) / $::core_utilization / $::core_aspect)}]
    set core_width [expr {$core_height * $::core_aspect}]
}
set core_width [expr {round($core_width / $site_width) * $site_width}]
set core_height [expr {round($core_height / $row_height) * $row_height}]
set margin_x [expr {ceil($::core_margin / $site_width) * $site_width}]
set margin_y [expr {ceil($::core_margin / $row_height) * $row_height}]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
initialize_floorplan -site $::site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
puts [format "floorplan: core %.2f x %.2f um, cells %.0f um2, SRAMs %.0f um2, utilisation %.1f %%" \
    $core_width $core_height $cell_area $macro_area \
    [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

# Routing tracks
# The cells sit on a 0.48 um site and 3.78 um rows, so the tracks follow that grid rather than the layers' pitches.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 3.28 -y_offset 1.64 -y_pitch 3.28
set_routing_layers -signal $::min_signal_layer-$::max_signal_layer

# Units by instance path
set unit_insts [dict create]
set profile_cells {}
set srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $::sram_master} {
        lappend srams $inst
        continue
    }
    lassign [unit_of [$inst getName]] unit indices
    switch -- $unit {
        "" {
            dict lappend unit_insts {other -1} $inst
        }
        profile {
            lappend profile_cells [list $inst $indices]
        }
        lane {
            dict lappend unit_insts [list lane [lindex $indices 0]] $inst
        }
        default {
            dict lappend unit_insts [list $unit -1] $inst
        }
    }
}

# Channel of a profile stage from its lane and member
set lane_count 0
foreach key [dict keys $unit_insts] {
    if {[lindex $key 0] eq "lane"} {
        set lane_count [expr {max($lane_count, [lindex $key 1] + 1)}]
    }
}
set channels_per_lane [expr {$lane_count > 0 ? 12 / $lane_count : 1}]
proc channel_of {indices} {
    lassign $indices lane member
    if {$member eq ""} {
        set member 0
    }
    return [expr {$::channels_per_lane * $lane + $member}]
}
foreach entry $profile_cells {
    dict lappend unit_insts [list profile [channel_of [lindex $entry 1]]] [lindex $entry 0]
}

proc unit_cells {key} {
    if {[dict exists $::unit_insts $key]} {
        return [dict get $::unit_insts $key]
    }
    return {}
}

proc unit_area {key} {
    set area 0.0
    foreach inst [unit_cells $key] {
        set master [$inst getMaster]
        set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
    return $area
}

proc units_area {unit} {
    set area 0.0
    foreach key [dict keys $::unit_insts] {
        if {[lindex $key 0] eq $unit} {
            set area [expr {$area + [unit_area $key]}]
        }
    }
    return $area
}

proc snap {value grid} {
    return [expr {round($value / $grid) * $grid}]
}

# Column widths, west to east
# Port bands and the RLS column are sized for the guide density, the lane strips take the rest.
set guide_density 0.62
set sram_cell [$db findMaster $::sram_master]
set sram_width [microns [$sram_cell getWidth]]
set sram_height [microns [$sram_cell getHeight]]
set sram_halo [expr {[info exists ::macro_halo] ? $::macro_halo : 10.0}]
if {[info exists ::column_widths]} {
    set input_width [dict get $::column_widths input]
    set output_width [dict get $::column_widths output]
    set rls_width [dict get $::column_widths rls]
} else {
    set input_width [expr {max(40.0, [snap [expr {[units_area input] / $core_height / $guide_density}] $site_width])}]
    set output_width [expr {max(40.0, [snap [expr {[units_area output] / $core_height / $guide_density}] $site_width])}]
    set rls_width [expr {max(300.0, [snap [expr {[units_area rls] / $core_height / $guide_density}] $site_width])}]
}
set column_x(0) [snap [expr {$input_width + $sram_halo}] $site_width]
set column_x(1) [snap [expr {$column_x(0) + $sram_width + 2 * $sram_halo}] $site_width]
set rls_x0 [snap [expr {$column_x(1) + $sram_width + $sram_halo}] $site_width]
set rls_x1 [expr {$rls_x0 + $rls_width}]
set lanes_x0 $rls_x1
set lanes_x1 [expr {$core_width - $output_width}]
if {$lanes_x1 - $lanes_x0 < 400.0} {
    utl::warn FLW 1 "lane strips are only [expr {$lanes_x1 - $lanes_x0}] um wide"
}

# SRAM rows, north to south
# Each column holds three back-to-back pairs: the upper SRAM is mirrored so that its pins face north, the lower one
# keeps R0 with its pins facing south. The 2.18 um between the two keeps each on the row grid.
set pair_gap [expr {32 * $row_height - $sram_height}]
set pair_height [expr {$sram_height + $pair_gap + $sram_height}]
set band_height [expr {($core_height - 3 * $pair_height) / 4.0}]
for {set pair 0} {$pair < 3} {incr pair} {
    set top [expr {$core_height - $band_height - $pair * ($pair_height + $band_height)}]
    set lower_y [expr {floor(($top - $pair_height) / $row_height) * $row_height}]
    set sram_y([expr {2 * $pair}]) [expr {$lower_y + $sram_height + $pair_gap}]
    set sram_y([expr {2 * $pair + 1}]) $lower_y
    set band_top([expr {$pair + 1}]) $lower_y
    set band_bottom($pair) [expr {$lower_y + $pair_height}]
}
set band_top(0) $core_height
set band_bottom(3) 0.0

# SRAMs by channel
# Channel c goes to row c/2 and column c%2, so channels 0 and 1 face the north bands and 10 and 11 the south ones.
set channels {}
foreach inst $srams {
    lappend channels [list [channel_of [lindex [unit_of [$inst getName]] 1]] $inst]
}
set channels [lsort -integer -index 0 $channels]
if {[llength $channels] != 12 || [lindex $channels 0 0] != 0 || [lindex $channels end 0] != 11} {
    utl::warn FLW 2 "SRAM channel numbers not 0 to 11 in the instance names; placed by name order"
    set channels {}
    set index 0
    foreach inst [lsort -dictionary -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $srams] {
        lappend channels [list $index $inst]
        incr index
    }
}
foreach entry $channels {
    lassign $entry channel inst
    set row [expr {$channel / 2}]
    set column [expr {$channel % 2}]
    set orientation [expr {$row % 2 == 0 ? "MX" : "R0"}]
    place_macro -macro_name [$inst getName] -orientation $orientation \
        -location [list [expr {$margin_x + $column_x($column)}] [expr {$margin_y + $sram_y($row)}]]
}

# Keep-outs
# Rows are cut one halo around every SRAM, which also empties the channel between the two columns.
cut_rows -halo_width_x $sram_halo -halo_width_y $sram_halo

# Bus corridor in the middle of the lane strips
set corridor_width 300.0
set corridor_x0 [snap [expr {($lanes_x0 + $lanes_x1 - $corridor_width) / 2.0}] $site_width]
set corridor_x1 [expr {$corridor_x0 + $corridor_width}]

# Pins
proc bit_list {pattern} {
    set bits {}
    foreach bterm [$::block getBTerms] {
        set name [$bterm getName]
        if {[regexp "^${pattern}\\\[(\\d+)\\\]\$" $name -> index]} {
            lappend bits [list $index $name]
        } elseif {$name eq $pattern} {
            lappend bits [list 0 $name]
        }
    }
    set names {}
    foreach bit [lsort -integer -index 0 $bits] {
        lappend names [lindex $bit 1]
    }
    return $names
}

# Spreads pins evenly over a stretch of one edge, in the order given.
proc spread_pins {names edge layer from to} {
    set count [llength $names]
    set step [expr {($to - $from) / double($count)}]
    set index 0
    foreach name $names {
        set along [expr {$from + ($index + 0.5) * $step}]
        switch $edge {
            west  { set location [list 0 $along] }
            east  { set location [list $::die_width $along] }
            north { set location [list $along $::die_height] }
            south { set location [list $along 0] }
        }
        place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
        incr index
    }
}

# West: channels north to south, reference and strobe in the middle
set west {}
for {set channel 0} {$channel < 12} {incr channel} {
    if {$channel == 6} {
        lappend west ref_valid {*}[bit_list ref_data] chirp_start chirp_cal
    }
    lappend west "rx_valid\[$channel\]"
    foreach bit [lrange [bit_list rx_data] [expr {32 * $channel}] [expr {32 * $channel + 31}]] {
        lappend west $bit
    }
}
spread_pins [lreverse $west] west Metal3 [expr {$margin_y + 5.0}] [expr {$margin_y + $core_height - 5.0}]

# East: outputs in lane order
set east {}
for {set channel 0} {$channel < 12} {incr channel} {
    lappend east "out_valid\[$channel\]" {*}[lrange [bit_list out_data] [expr {32 * $channel}] [expr {32 * $channel + 31}]]
}
spread_pins [lreverse $east] east Metal3 [expr {$margin_y + 5.0}] [expr {$margin_y + $core_height - 5.0}]

# North and south: the bus straight across the corridor, bit over bit
set bus_x0 [expr {$margin_x + $corridor_x0}]
set bus_x1 [expr {$margin_x + $corridor_x1}]
spread_pins [list bus_in_valid bus_in_last {*}[bit_list bus_in_data]] north Metal4 $bus_x0 $bus_x1
spread_pins [list bus_out_valid bus_out_last {*}[bit_list bus_out_data]] south Metal4 $bus_x0 $bus_x1

# North: ring, clocks and resets over the RLS column, scan pins spread over the rest of the edge
set control [list ring_clk ring_rst_n ring_in_valid ring_in_start {*}[bit_list ring_in_data] \
    ring_out_valid ring_out_start {*}[bit_list ring_out_data] clk rst_n scan_en scan_mode]
set control_x0 [expr {$margin_x + $rls_x0 + 40.0}]
set control_x1 [expr {$control_x0 + 2.0 * [llength $control]}]
spread_pins $control north Metal4 $control_x0 $control_x1
set scan_pins {}
foreach in [bit_list scan_in] out [bit_list scan_out] {
    lappend scan_pins $in $out
}
set west_share [expr {2 * ([llength $scan_pins] / 4)}]
spread_pins [lrange $scan_pins 0 [expr {$west_share - 1}]] north Metal4 [expr {$margin_x + 20.0}] [expr {$control_x0 - 20.0}]
spread_pins [lrange $scan_pins $west_share end] north Metal4 [expr {$bus_x1 + 20.0}] [expr {$margin_x + $core_width - 20.0}]

# Region guides
# The boxes tile the core and every cell belongs to one, since the placer closes a region to all cells outside its
# group. The place stage drops them after the first global placement, so they guide the units without fencing
# repair buffers or the clock tree.
proc guide {name insts boxes} {
    if {[llength $insts] == 0} {
        return
    }
    set region [odb::dbRegion_create $::block $name]
    $region setRegionType INCLUSIVE
    foreach box $boxes {
        lassign $box x0 y0 x1 y1
        odb::dbBox_create $region \
            [expr {round(($::margin_x + $x0) * $::dbu)}] [expr {round(($::margin_y + $y0) * $::dbu)}] \
            [expr {round(($::margin_x + $x1) * $::dbu)}] [expr {round(($::margin_y + $y1) * $::dbu)}]
    }
    set group [odb::dbGroup_create $region $name]
    foreach inst $insts {
        $group addInst $inst
    }
}

# Registers right behind a group of ports
proc port_registers {patterns side} {
    set found {}
    foreach bterm [$::block getBTerms] {
        set match 0
        foreach pattern $patterns {
            if {[string match $pattern [$bterm getName]]} {
                set match 1
            }
        }
        if {!$match} {
            continue
        }
        set net [$bterm getNet]
        if {$net eq "NULL"} {
            continue
        }
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            if {($side eq "D" && $pin eq "D") || ($side eq "Q" && $pin eq "Q")} {
                if {[[$inst getMaster] isSequential]} {
                    lappend found $inst
                }
            }
        }
    }
    return $found
}

guide input [unit_cells {input -1}] \
    [list [list 0 0 $input_width $core_height]]
guide output [unit_cells {output -1}] \
    [list [list [expr {$core_width - $output_width}] 0 $core_width $core_height]]

# RLS column, with the ring, crossings and top-level glue at its north end below the ring pins
# The core reset synchronizer sits at half height on the column's west side, so that its release reaches the
# inverted-clock launch registers of all twelve SRAMs within half a period. Its scan bypass goes with it.
set other_depth [expr {max(40.0, [unit_area {other -1}] / $rls_width / $guide_density)}]
set reset_cells [unit_cells {reset -1}]
foreach inst $reset_cells {
    set output [$inst findITerm Q]
    if {$output ne "NULL" && [$output getNet] ne "NULL"} {
        foreach iterm [[$output getNet] getITerms] {
            set load [$iterm getInst]
            if {[lindex [unit_of [$load getName]] 0] eq "" && ![[$load getMaster] isSequential]} {
                lappend reset_cells $load
            }
        }
    }
}
set reset_x1 [expr {$rls_x0 + 40.0}]
set reset_y0 [expr {$core_height / 2.0 - 20.0}]
set reset_y1 [expr {$core_height / 2.0 + 20.0}]
guide reset $reset_cells [list [list $rls_x0 $reset_y0 $reset_x1 $reset_y1]]
guide rls [unit_cells {rls -1}] [list [list $reset_x1 0 $rls_x1 [expr {$core_height - $other_depth}]] \
    [list $rls_x0 0 $reset_x1 $reset_y0] [list $rls_x0 $reset_y1 $reset_x1 [expr {$core_height - $other_depth}]]]

# Profile stages in the half band that their SRAM's pins face
# The registers on the SRAM's pins get a strip of their own along the halo, so that the read data, which leaves the
# SRAM with little of the period left, reaches its register within about 50 um.
proc sram_registers {sram} {
    set found {}
    foreach iterm [$sram getITerms] {
        set net [$iterm getNet]
        set pin [[$iterm getMTerm] getName]
        if {$net eq "NULL" || ![regexp {^A_(DOUT|ADDR|DIN|MEN|WEN|REN)} $pin]} {
            continue
        }
        foreach other [$net getITerms] {
            set inst [$other getInst]
            set other_pin [[$other getMTerm] getName]
            if {[[$inst getMaster] isSequential] && $other_pin in {D Q}} {
                lappend found $inst
            }
        }
    }
    return [lsort -unique $found]
}

set port_depth 25.0
set sram_of [dict create]
foreach entry $channels {
    dict set sram_of [lindex $entry 0] [lindex $entry 1]
}
for {set channel 0} {$channel < 12} {incr channel} {
    set row [expr {$channel / 2}]
    set column [expr {$channel % 2}]
    set x0 [expr {$column_x($column) - $sram_halo}]
    set x1 [expr {$column_x($column) + $sram_width + $sram_halo}]
    if {$row % 2 == 0} {
        set band [expr {$row / 2}]
        set y0 $band_bottom($band)
        set y1 $band_top($band)
        if {$band > 0} {
            set y1 [expr {($y0 + $y1) / 2.0}]
        }
        set strip [list $x0 $y0 $x1 [expr {$y0 + $sram_halo + $port_depth}]]
        set y0 [lindex $strip 3]
    } else {
        set band [expr {($row + 1) / 2}]
        set y0 $band_bottom($band)
        set y1 $band_top($band)
        if {$band < 3} {
            set y0 [expr {($y0 + $y1) / 2.0}]
        }
        set strip [list $x0 [expr {$y1 - $sram_halo - $port_depth}] $x1 $y1]
        set y1 [lindex $strip 1]
    }
    set port_cells [sram_registers [dict get $sram_of $channel]]
    set ported [dict create]
    foreach inst $port_cells {
        dict set ported $inst 1
    }
    set stage_cells {}
    foreach inst [unit_cells [list profile $channel]] {
        if {![dict exists $ported $inst]} {
            lappend stage_cells $inst
        }
    }
    guide sram_port_$channel $port_cells [list $strip]
    guide profile_$channel $stage_cells [list [list $x0 $y0 $x1 $y1]]
}

# Pass-through registers along the north and south edges of the corridor
set bus_first [port_registers {bus_in_*} D]
set bus_second [port_registers {bus_out_*} Q]
set bus_depth [expr {max(40.0, 258 * 70.0 / $corridor_width / $guide_density)}]
guide bus_north $bus_first [list [list $corridor_x0 [expr {$core_height - $bus_depth}] $corridor_x1 $core_height]]
guide bus_south $bus_second [list [list $corridor_x0 0 $corridor_x1 $bus_depth]]
set guided [dict create]
foreach inst [concat $bus_first $bus_second] {
    dict set guided $inst 1
}
foreach inst $reset_cells {
    dict set guided $inst 1
}
set other {}
foreach inst [unit_cells {other -1}] {
    if {![dict exists $guided $inst]} {
        lappend other $inst
    }
}
guide other $other [list [list $rls_x0 [expr {$core_height - $other_depth}] $rls_x1 $core_height]]

# Lane strips, lane 0 at the north, around the corridor's register boxes
for {set lane 0} {$lane < $lane_count} {incr lane} {
    set y1 [expr {$core_height - $lane * $core_height / $lane_count}]
    set y0 [expr {$core_height - ($lane + 1) * $core_height / $lane_count}]
    set boxes [list [list $lanes_x0 $y0 $lanes_x1 $y1]]
    if {$lane == 0} {
        set boxes [list [list $lanes_x0 $y0 $corridor_x0 $y1] [list $corridor_x1 $y0 $lanes_x1 $y1] \
            [list $corridor_x0 $y0 $corridor_x1 [expr {$core_height - $bus_depth}]]]
    } elseif {$lane == $lane_count - 1} {
        set boxes [list [list $lanes_x0 $y0 $corridor_x0 $y1] [list $corridor_x1 $y0 $lanes_x1 $y1] \
            [list $corridor_x0 $bus_depth $corridor_x1 $y1]]
    }
    guide lane_$lane [unit_cells [list lane $lane]] $boxes
}

# Areas kept with the database for the placement reports, in core coordinates
set areas [list input [list 0 0 $input_width $core_height] \
    rls [list $rls_x0 0 $rls_x1 $core_height] \
    lanes [list $lanes_x0 0 $lanes_x1 $core_height] \
    corridor [list $corridor_x0 0 $corridor_x1 $core_height] \
    output [list [expr {$core_width - $output_width}] 0 $core_width $core_height]]
for {set band 0} {$band < 4} {incr band} {
    foreach column {0 1} {
        lappend areas "band_${band}_$column" [list [expr {$column_x($column) - $sram_halo}] $band_bottom($band) \
            [expr {$column_x($column) + $sram_width + $sram_halo}] $band_top($band)]
    }
}
set origin_areas {}
foreach {name box} $areas {
    lassign $box x0 y0 x1 y1
    lappend origin_areas $name [list [expr {$margin_x + $x0}] [expr {$margin_y + $y0}] \
        [expr {$margin_x + $x1}] [expr {$margin_y + $y1}]]
}
odb::dbStringProperty_create $block floorplan_areas $origin_areas

puts [format "floorplan: input %.0f, SRAM columns at %.0f and %.0f, RLS %.0f to %.0f, lanes %.0f to %.0f, output %.0f um" \
    $input_width $column_x(0) $column_x(1) $rls_x0 $rls_x1 $lanes_x0 $lanes_x1 $output_width]
puts [format "floorplan: bands %.1f um high, corridor %.0f to %.0f um, %d lanes" \
    $band_height $corridor_x0 $corridor_x1 $lane_count]
