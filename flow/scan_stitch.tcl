# Scan chains by location, after the first global placement

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDefUnits]
set scan_masters [dict values $::scan_flop_map]
set clock_chains [expr {$::scan_chains - 1}]

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            return $bterm
        }
    }
    return ""
}

# Clock of a flop: the port at the root, the first clock gate on the way and whether the clock is inverted
proc clock_source {iterm} {
    set net [$iterm getNet]
    set gate ""
    set inverted 0
    while {$net ne "NULL"} {
        set driver [driver_of $net]
        if {$driver eq ""} {
            break
        }
        if {[string match *dbBTerm $driver]} {
            if {$gate eq ""} {
                set gate [$driver getName]
            }
            return [list [$driver getName] $gate $inverted]
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match *gcp* $master]} {
            if {$gate eq ""} {
                set gate [$inst getName]
            }
            set net [[$inst findITerm CLK] getNet]
        } elseif {[string match *_inv_* $master]} {
            set inverted [expr {!$inverted}]
            set net [[$inst findITerm A] getNet]
        } elseif {[string match *_buf_* $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            break
        }
    }
    return [list "" $gate $inverted]
}

# Scan flops with their clocks
set flops {}
set root_of [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $scan_masters} {
        continue
    }
    lassign [clock_source [$inst findITerm CLK]] root gate inverted
    lassign [$inst getLocation] x y
    lappend flops [list $inst $root "$gate/$inverted" $inverted [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    dict set root_of $inst $root
}

# First stages of synchronizers
# A flop is one if its data comes straight from a register of the other clock, or if it holds a constant one
# behind a reset port. None of them may end a chain, where its output would reach a port.
proc first_stage {inst} {
    set data [[$inst findITerm D] getNet]
    if {$data eq "NULL"} {
        return 0
    }
    set driver [driver_of $data]
    if {$driver eq "" || [string match *dbBTerm $driver]} {
        return 0
    }
    set source [$driver getInst]
    if {[dict exists $::root_of $source] && [dict get $::root_of $source] ne [dict get $::root_of $inst]} {
        return 1
    }
    if {[string match *tiehi* [[$source getMaster] getName]]} {
        set reset [[$inst findITerm RESET_B] getNet]
        if {$reset ne "NULL" && [string match *dbBTerm [driver_of $reset]]} {
            return 1
        }
    }
    return 0
}

# Order along the die: clock gates one after another, each gate's flops in rows of 40 um
proc serpentine {records row_pitch} {
    set keyed {}
    foreach record $records {
        lassign $record inst root gate inverted x y
        set row [expr {int($y / $row_pitch)}]
        set along [expr {$row % 2 == 0 ? $x : -$x}]
        lappend keyed [list $row $along $record]
    }
    set ordered {}
    foreach entry [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {
        lappend ordered [lindex $entry 2]
    }
    return $ordered
}

proc order_by_gate {records} {
    set groups [dict create]
    foreach record $records {
        dict lappend groups [lindex $record 2] $record
    }
    set keyed {}
    set die_width [expr {[[$::block getDieArea] xMax] / double($::dbu)}]
    dict for {gate members} $groups {
        set sum_x 0.0
        set sum_y 0.0
        foreach record $members {
            set sum_x [expr {$sum_x + [lindex $record 4]}]
            set sum_y [expr {$sum_y + [lindex $record 5]}]
        }
        set x [expr {$sum_x / [llength $members]}]
        set y [expr {$sum_y / [llength $members]}]
        set column [expr {int(4.0 * $x / $die_width)}]
        lappend keyed [list $column [expr {$column % 2 == 0 ? -$y : $y}] $gate]
    }
    set ordered {}
    foreach entry [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {
        lappend ordered {*}[serpentine [dict get $groups [lindex $entry 2]] 40.0]
    }
    return $ordered
}

# Flops with a reset of their own
# A flop without one has its reset pin tied high. Only a reset flop may end a chain, so that scan_out is known
# after reset in functional mode.
proc has_reset {inst} {
    set reset [$inst findITerm RESET_B]
    if {$reset eq "NULL" || [$reset getNet] eq "NULL"} {
        return 0
    }
    set driver [driver_of [$reset getNet]]
    if {$driver eq ""} {
        return 0
    }
    if {[string match *dbBTerm $driver]} {
        return 1
    }
    return [expr {![string match *tiehi* [[[$driver getInst] getMaster] getName]]}]
}

# Inverted-clock flops at the head, then a rising-edge reset flop that is no synchronizer first stage at the tail
proc tail_index {chain rising_only} {
    for {set index [expr {[llength $chain] - 1}]} {$index >= 0} {incr index -1} {
        set record [lindex $chain $index]
        if {$rising_only && [lindex $record 3]} {
            continue
        }
        if {[has_reset [lindex $record 0]] && ![first_stage [lindex $record 0]]} {
            return $index
        }
    }
    return -1
}

proc arrange_chain {records} {
    set falling {}
    set rising {}
    foreach record $records {
        if {[lindex $record 3]} {
            lappend falling $record
        } else {
            lappend rising $record
        }
    }
    set chain [concat $falling $rising]
    set index [tail_index $chain 1]
    if {$index < 0} {
        set index [tail_index $chain 0]
    }
    if {$index < 0} {
        utl::warn FLW 11 "chain of [llength $chain] flops has no reset flop to end on"
        return $chain
    }
    if {$index < [llength $chain] - 1} {
        set tail [lindex $chain $index]
        set chain [linsert [lreplace $chain $index $index] end $tail]
    }
    return $chain
}

# No lockup latch behind a first stage
# A latch on a synchronizer's first stage would be a second load there besides the second stage, so a first stage
# that ends its gate's run within a chain swaps places with the nearest other flop of that run.
proc clear_latch_sources {records} {
    for {set index 0} {$index < [llength $records] - 1} {incr index} {
        set here [lindex $records $index]
        set next [lindex $records [expr {$index + 1}]]
        if {[lindex $here 2] eq [lindex $next 2] || [lindex $here 3] != [lindex $next 3]} {
            continue
        }
        if {![first_stage [lindex $here 0]]} {
            continue
        }
        for {set other [expr {$index - 1}]} {$other >= 0} {incr other -1} {
            set record [lindex $records $other]
            if {[lindex $record 2] ne [lindex $here 2]} {
                break
            }
            if {![first_stage [lindex $record 0]]} {
                set records [lreplace $records $other $other $here]
                set records [lreplace $records $index $index $record]
                break
            }
        }
        if {[first_stage [lindex [lindex $records $index] 0]]} {
            utl::warn FLW 12 "[[lindex $here 0] getName] ends a run of its gate and has no flop to swap with"
        }
    }
    return $records
}

# Split into chains
set core_flops {}
set ring_flops {}
set other_roots 0
foreach record $flops {
    switch -- [lindex $record 1] {
        ring_clk { lappend ring_flops $record }
        clk { lappend core_flops $record }
        default {
            lappend core_flops $record
            incr other_roots
        }
    }
}
if {$other_roots > 0} {
    utl::warn FLW 10 "$other_roots scan flops have no clock from clk or ring_clk; they join the clk chains"
}
set core_order [order_by_gate $core_flops]
set chains {}
set total [llength $core_order]
for {set chain 0} {$chain < $clock_chains} {incr chain} {
    set first [expr {$chain * $total / $clock_chains}]
    set last [expr {($chain + 1) * $total / $clock_chains - 1}]
    lappend chains [clear_latch_sources [arrange_chain [lrange $core_order $first $last]]]
}
lappend chains [clear_latch_sources [arrange_chain [order_by_gate $ring_flops]]]

set open_outputs 0
proc output_net {inst} {
    set output [$inst findITerm Q]
    if {[$output getNet] eq "NULL"} {
        $output connect [odb::dbNet_create $::block "scan_open_q_[incr ::open_outputs]"]
    }
    return [$output getNet]
}

proc place_near {inst record} {
    $inst setLocation [expr {round([lindex $record 4] * $::dbu)}] [expr {round([lindex $record 5] * $::dbu)}]
    $inst setPlacementStatus PLACED
}

# Lockup latch, open while the clock of the flop before it is low
set latch_master [$db findMaster $::lockup_latch]
set tie_master [$db findMaster sg13g2_tiehi]
proc lockup_latch {chain count previous} {
    set name "scan_lockup_${chain}_$count"
    set latch [odb::dbInst_create $::block $::latch_master $name]
    set tie [odb::dbInst_create $::block $::tie_master "${name}_tie"]
    set high [odb::dbNet_create $::block "${name}_high"]
    [$tie findITerm L_HI] connect $high
    [$latch findITerm RESET_B] connect $high
    [$latch findITerm D] connect [output_net [lindex $previous 0]]
    [$latch findITerm GATE_N] connect [[[lindex $previous 0] findITerm CLK] getNet]
    set out [odb::dbNet_create $::block "${name}_q"]
    [$latch findITerm Q] connect $out
    place_near $latch $previous
    place_near $tie $previous
    return $out
}

# Stitch
set report [open $::env(REPORT_DIR)/scan_chains.rpt w]
puts $report [format "%-6s %-9s %7s %6s %8s  %s" chain clock flops gates lockups "head ... tail"]
set chain 0
foreach records $chains {
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set net [$scan_in getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_in_$chain"]
        $scan_in connect $net
    }
    set previous ""
    set lockups 0
    set gates [dict create]
    foreach record $records {
        set flop [lindex $record 0]
        dict set gates [lindex $record 2] 1
        if {$previous ne "" && [lindex $previous 2] ne [lindex $record 2] && [lindex $previous 3] == [lindex $record 3]} {
            set net [lockup_latch $chain $lockups $previous]
            incr lockups
        }
        set data [$flop findITerm SCD]
        $data disconnect
        $data connect $net
        set net [output_net $flop]
        set previous $record
    }

    # The port was tied low in the RTL
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    set old [$scan_out getNet]
    $scan_out disconnect
    $scan_out connect $net
    if {$old ne "NULL" && [llength [$old getBTerms]] == 0} {
        foreach iterm [$old getITerms] {
            set inst [$iterm getInst]
            if {[string match *tie* [[$inst getMaster] getName]]} {
                odb::dbInst_destroy $inst
            }
        }
        if {[llength [$old getITerms]] == 0} {
            odb::dbNet_destroy $old
        }
    }

    puts $report [format "%-6d %-9s %7d %6d %8d  %s ... %s" $chain [lindex $records 0 1] [llength $records] \
        [dict size $gates] $lockups [[lindex $records 0 0] getName] [[lindex $records end 0] getName]]
    incr chain
}
close $report
puts "scan stitch: [llength $flops] flops in $chain chains"
