# Timing repair of the routed block on extracted wires
# Sign-off times setup on the extraction rules' capacitance times 1.12, which read up to 0.25 ns worse than the
# estimates that the earlier repairs saw, mostly on weak cells that drive long wires. The routed block is therefore
# repaired in rounds on sign-off's own extraction. Each round repairs hold and setup with the cells in place, then
# legalizes the changed cells with every other cell locked, routes again each net whose pins changed or that reaches
# a changed cell, and extracts again. Rounds go on while a slack is under its margin and the last round changed
# cells, three at most. The repair itself is the layout tool's own command, so it comes from a hook.

if {![info exists ::env(ROUTED_REPAIR_HOOK)] || ![file isfile $::env(ROUTED_REPAIR_HOOK)]} {
    error "repair: no routed repair hook given (ROUTED_REPAIR_HOOK)"
}
source flow/parasitics.tcl
set block [ord::get_db_block]
set reports $::env(REPORT_DIR)
set_dont_use $::dont_use
set_routing_layers -signal $::min_signal_layer-$::max_signal_layer
foreach {layer adjustment} $::layer_adjustment {
    set_global_routing_layer_adjustment $layer $adjustment
}

set ::routed_setup_margin 0.05
set ::routed_hold_margin 0.05

proc is_standard_cell {inst} {
    set type [[$inst getMaster] getType]
    return [expr {[string match CORE* $type] && $type ne "CORE_SPACER"}]
}

proc connections {} {
    set found [dict create]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND}} {
            continue
        }
        dict set found [$net getName] [lsort [lmap iterm [$net getITerms] {
            list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]]
    }
    return $found
}

proc masters {} {
    set found [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        if {[is_standard_cell $inst]} {
            dict set found [$inst getName] [[$inst getMaster] getName]
        }
    }
    return $found
}

proc margins_met {} {
    return [expr {[sta::time_sta_ui [sta::worst_slack_cmd max]] >= $::routed_setup_margin
        && [sta::time_sta_ui [sta::worst_slack_cmd min]] >= $::routed_hold_margin}]
}

# Legal places and routes for what changed since the snapshot
# Returns the number of changed cells and of nets routed again, or nothing when no cell changed.
proc settle_changes {label nets_before masters_before} {
    set block [ord::get_db_block]
    set changed {}
    set changed_names [dict create]
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[is_standard_cell $inst] && (![dict exists $masters_before $name]
                || [dict get $masters_before $name] ne [[$inst getMaster] getName])} {
            lappend changed $inst
            dict set changed_names $name 1
        }
    }
    set touched [dict create]
    dict for {name pins} [connections] {
        if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $pins} {
            dict set touched $name 1
        }
    }
    foreach inst $changed {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                dict set touched [$net getName] 1
            }
        }
    }
    if {![llength $changed] && ![dict size $touched]} {
        global_route -end_incremental
        return {}
    }

    # Every other cell is locked while the changed ones find room.
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $changed_names [$inst getName]]} {
            lappend locked $inst
            $inst setPlacementStatus LOCKED
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    global_connect
    check_placement

    # The old wires of the touched nets no longer end on the right pins, so they go before the incremental route.
    set destroyed 0
    foreach name [dict keys $touched] {
        set net [$block findNet $name]
        if {$net ne "NULL" && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr destroyed
        }
    }
    puts "repair: $label changed [llength $changed] cells, wires of $destroyed of [dict size $touched] touched nets\
        destroyed"
    global_route -end_incremental -congestion_report_file $::reports/congestion_$label.rpt
    detailed_route -output_drc $::reports/drc_$label.rpt -droute_end_iter 64 -verbose 1
    return [list [llength $changed] $destroyed]
}

# Port buffers
# Sign-off wants a buffer between every switching port and the logic, antenna diodes aside. Where placement's repair
# had already buffered a port, the clock tree stage adds no port buffer, and the repair on the global routes can
# then take that buffer out again (scan_in[2], once the estimates took the LEF's via resistance). Such a port gets a
# buffer here, placed at its first load and legalized with the other changes. Ports that the constraints hold
# constant (scan_mode) never switch and get none.
proc is_buffer {inst} {
    set master [[$inst getMaster] getName]
    return [expr {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]}]
}

proc logic_iterms {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {[[[$iterm getInst] getMaster] getName] ne "sg13g2_antennanp"} {
            lappend found $iterm
        }
    }
    return $found
}

proc unbuffered_ports {} {
    set clock_ports [lmap clock [all_clocks] {get_full_name [lindex [$clock sources] 0]}]
    set found {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        set net [$bterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [$bterm getName] in $clock_ports
                || [sta::pin_sim_logic_value [sta::get_port_pin [get_ports [$bterm getName]]]] in {0 1}} {
            continue
        }
        set iterms [logic_iterms $net]
        if {[llength $iterms] && !([llength $iterms] == 1 && [is_buffer [[lindex $iterms 0] getInst]])} {
            lappend found $bterm
        }
    }
    return $found
}

proc add_port_buffer {bterm} {
    set block [ord::get_db_block]
    set net [$bterm getNet]
    set iterms [logic_iterms $net]
    set name port_buffer_[string map {[ _ ] _} [$bterm getName]]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_2] $name]
    set inner [odb::dbNet_create $block ${name}_net]
    foreach iterm $iterms {
        $iterm disconnect
        $iterm connect $inner
    }
    if {[$bterm getIoType] eq "INPUT"} {
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $inner
    } else {
        [$buffer findITerm A] connect $inner
        [$buffer findITerm X] connect $net
    }
    $buffer setLocation {*}[[[lindex $iterms 0] getInst] getLocation]
    $buffer setPlacementStatus PLACED
    puts "repair: buffer $name on port [$bterm getName]"
}

set summary [open $reports/repair_summary.rpt w]
set cells_before [masters]
set fill_removed 0
set ports [unbuffered_ports]
if {[llength $ports]} {
    remove_fillers
    set fill_removed 1
    set nets_before [connections]
    global_route -start_incremental
    foreach bterm $ports {
        add_port_buffer $bterm
    }
    settle_changes ports $nets_before $cells_before
}
puts $summary "port buffers added: [llength $ports] ([lmap bterm $ports {$bterm getName}])"

extract_corners routed
puts $summary [timing_line routed]

# Clock tree tails
if {!$fill_removed} {
    remove_fillers
    set fill_removed 1
}
set nets_before [connections]
set masters_before [masters]
global_route -start_incremental
source flow/trim_clock.tcl
set settled [settle_changes clock $nets_before $masters_before]
if {[llength $settled]} {
    extract_corners clock
    puts $summary [format "clock tails: %d leaf buffers resized, %d nets routed again" {*}$settled]
    puts $summary [timing_line clock]
}
for {set round 1} {$round <= 3 && ![margins_met]} {incr round} {
    if {!$fill_removed} {
        remove_fillers
        set fill_removed 1
    }
    set nets_before [connections]
    set masters_before [masters]
    global_route -start_incremental
    source $::env(ROUTED_REPAIR_HOOK)
    set settled [settle_changes round_$round $nets_before $masters_before]
    if {![llength $settled]} {
        puts $summary "round $round: no cell changed, margins missed"
        break
    }
    extract_corners round_$round
    puts $summary [format "round %d: %d cells changed, %d nets routed again" $round {*}$settled]
    puts $summary [timing_line round_$round]
}

# Antennas of the new routes
set antennas [check_antennas -report_file $reports/antennas.rpt]
for {set round 1} {$antennas > 0 && $round <= 3} {incr round} {
    repair_antennas sg13g2_antennanp -ratio_margin 10
    detailed_route -output_drc $reports/drc_antennas.rpt -droute_end_iter 64 -verbose 1
    set antennas [check_antennas -report_file $reports/antennas.rpt]
}
puts $summary "antenna violations: $antennas"

# Cells added and resized by the repair
set added 0
set resized 0
dict for {name master} [masters] {
    if {![dict exists $cells_before $name]} {
        incr added
    } elseif {[dict get $cells_before $name] ne $master} {
        incr resized
    }
}
puts $summary "cells added: $added, resized: $resized"
close $summary
puts [read [open $reports/repair_summary.rpt]]

# Fill again where repair moved cells
filler_placement $::fill_cells
global_connect
check_placement
