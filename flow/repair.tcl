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

set summary [open $reports/repair_summary.rpt w]
extract_corners routed
puts $summary [timing_line routed]

# Fill comes out while cells move and goes back once routing is done.
if {![margins_met]} {
    remove_fillers
}
set cells_before [masters]
for {set round 1} {$round <= 3 && ![margins_met]} {incr round} {
    set nets_before [connections]
    set masters_before [masters]
    global_route -start_incremental
    source $::env(ROUTED_REPAIR_HOOK)

    # Changed cells and touched nets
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
        puts "repair: round $round changed nothing, the margins stay missed"
        global_route -end_incremental
        break
    }

    # Legal places for the changed cells alone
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

    # Routes of the touched nets
    # Their old wires no longer end on the right pins, so they go before the incremental global route.
    set destroyed 0
    foreach name [dict keys $touched] {
        set net [$block findNet $name]
        if {$net ne "NULL" && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr destroyed
        }
    }
    puts "repair: round $round changed [llength $changed] cells, wires of $destroyed of [dict size $touched]\
        touched nets destroyed"
    global_route -end_incremental -congestion_report_file $reports/congestion_$round.rpt
    detailed_route -output_drc $reports/drc_$round.rpt -droute_end_iter 64 -verbose 1
    extract_corners round_$round
    puts $summary [format "round %d: %d cells changed, %d nets routed again" $round [llength $changed] $destroyed]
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

# Cells added and resized by the rounds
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
